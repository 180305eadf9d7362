// ============================================================================
// fmi_intake_bases.v : base store copy for one half
// ============================================================================
`include "fmi_defs.vh"

module fmi_intake_bases (
    input  wire        clk,

    input  wire        wr_en,
    input  wire [7:0]  wr_slot,
    input  wire [3:0]  wr_word,
    input  wire [31:0] wr_bases,

    input  wire        rd_en,
    input  wire [7:0]  rd_slot,
    input  wire [7:0]  rd_pos,
    output reg  [1:0]  rd_data
);

    // Positions 0..127 sit in the low array and 128..159 in the high array,
    // so a slot costs ten words instead of sixteen and a copy fits five EBRs.
    reg [31:0] low_mem  [0:2047];
    reg [31:0] high_mem [0:511];

    // write, sixteen bases a word
    always @(posedge clk) begin
        if (wr_en && !wr_word[3])
            low_mem[{wr_slot, wr_word[2:0]}] <= wr_bases;
        if (wr_en && wr_word[3])
            high_mem[{wr_slot, wr_word[0]}] <= wr_bases;
    end

    // request register
    reg       request_valid;
    reg [7:0] request_slot;
    reg [7:0] request_pos;

    always @(posedge clk) begin
        request_valid <= rd_en;
        request_slot  <= rd_slot;
        request_pos   <= rd_pos;
    end

    // array read
    reg [31:0] low_word;
    reg [31:0] high_word;
    reg        word_valid;
    reg        word_high;
    reg [3:0]  word_offset;

    always @(posedge clk) begin
        if (request_valid) begin
            low_word  <= low_mem[{request_slot, request_pos[6:4]}];
            high_word <= high_mem[{request_slot, request_pos[4]}];
        end
        word_valid  <= request_valid;
        word_high   <= request_pos[7];
        word_offset <= request_pos[3:0];
    end

    // base select
    wire [31:0] selected_word = word_high ? high_word : low_word;

    always @(posedge clk)
        if (word_valid)
            rd_data <= selected_word[{word_offset, 1'b0} +: 2];

endmodule
