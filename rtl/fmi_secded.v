// ============================================================================
// fmi_secded.v : SECDED encoder and decoder for index words
// ============================================================================

// Two modules share this file, named after their job.
/* verilator lint_off DECLFILENAME */

// ------------------------------------------------------------- encoder ------
module fmi_secded_encode (
    input  [63:0] data,
    input  [4:0]  addr,
    output [7:0]  check
);

    // data columns, bit i in 8i+7..8i
    function [511:0] column_table;
        input [63:0] upper_columns;
        integer value, weight, seen, b;
        begin
            column_table = {upper_columns, 448'd0};
            seen = 0;
            for (value = 0; value < 256; value = value + 1) begin
                weight = 0;
                for (b = 0; b < 8; b = b + 1)
                    weight = weight + ((value >> b) & 1);
                if (weight == 3) begin
                    column_table[8 * seen +: 8] = value[7:0];
                    seen = seen + 1;
                end
            end
        end
    endfunction

    function [4:0] address_column_row;
        input [2:0] row;
        reg [39:0] columns;
        reg [7:0]  column;
        integer a;
        begin
            columns = {8'h55, 8'hC0, 8'h30, 8'h0C, 8'h03};
            for (a = 0; a < 5; a = a + 1) begin
                column = columns[8 * a +: 8];
                address_column_row[a] = column[row];
            end
        end
    endfunction

    function [63:0] data_column_row;
        input [511:0] columns;
        input [2:0]   row;
        reg   [7:0]   column;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1) begin
                column = columns[8 * i +: 8];
                data_column_row[i] = column[row];
            end
        end
    endfunction

    localparam [63:0]  UPPER_COLUMNS = {8'h57, 8'h4F, 8'h3E, 8'h3D, 8'h3B, 8'h37, 8'h2F, 8'h1F};
    localparam [511:0] COLUMNS = column_table(UPPER_COLUMNS);

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : row
            localparam [63:0] DATA_MASK    = data_column_row(COLUMNS, r);
            localparam [4:0]  ADDRESS_MASK = address_column_row(r);

            assign check[r] = ^(data & DATA_MASK) ^ ^(addr & ADDRESS_MASK);
        end
    endgenerate

endmodule

// ------------------------------------------------------------- decoder ------
// One register stage holds the word and its syndrome, and the correction
// after it is combinational, so a caller registers data and flags itself.
module fmi_secded_decode (
    input             clk,
    input      [71:0] word,
    input      [4:0]  addr,
    output     [63:0] data,
    output            corrected,
    output            uncorrectable
);

    // data columns, bit i in 8i+7..8i
    function [511:0] column_table;
        input [63:0] upper_columns;
        integer value, weight, seen, b;
        begin
            column_table = {upper_columns, 448'd0};
            seen = 0;
            for (value = 0; value < 256; value = value + 1) begin
                weight = 0;
                for (b = 0; b < 8; b = b + 1)
                    weight = weight + ((value >> b) & 1);
                if (weight == 3) begin
                    column_table[8 * seen +: 8] = value[7:0];
                    seen = seen + 1;
                end
            end
        end
    endfunction

    localparam [63:0]  UPPER_COLUMNS = {8'h57, 8'h4F, 8'h3E, 8'h3D, 8'h3B, 8'h37, 8'h2F, 8'h1F};
    localparam [511:0] COLUMNS = column_table(UPPER_COLUMNS);

    // syndrome stage
    wire [7:0] recomputed;
    reg  [7:0] syndrome;
    reg  [63:0] data_held;

    fmi_secded_encode recompute (
        .data  (word[63:0]),
        .addr  (addr),
        .check (recomputed)
    );

    always @(posedge clk) begin
        syndrome  <= word[71:64] ^ recomputed;
        data_held <= word[63:0];
    end

    // correction
    function [255:0] single_table;
        input [511:0] columns;
        integer c;
        begin
            single_table = 256'd0;
            for (c = 0; c < 64; c = c + 1)
                single_table[columns[8 * c +: 8]] = 1'b1;
            for (c = 0; c < 8; c = c + 1)
                single_table[1 << c] = 1'b1;
        end
    endfunction

    localparam [255:0] SINGLE = single_table(COLUMNS);

    wire [63:0] flip;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : bit_fix
            localparam [7:0] COLUMN = COLUMNS[8 * i +: 8];

            assign flip[i] = (syndrome == COLUMN);
        end
    endgenerate

    assign data          = data_held ^ flip;
    assign corrected     = SINGLE[syndrome];
    assign uncorrectable = (syndrome != 8'h00) & ~SINGLE[syndrome];

endmodule
