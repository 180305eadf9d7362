// ============================================================================
// ecp5_dp16kd_sim.v : behavioural DP16KD block RAM for simulation
// ============================================================================
// Widths 9 and 18 on both ports, and the 36-bit mode with port A writing
// and port B reading, are modelled. Other widths stop the simulation.

`timescale 1ps/1ps

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    // ------------------------------------------------------------------
    // Pin groups
    // ------------------------------------------------------------------
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  select_a = {CSA2, CSA1, CSA0};
    wire [2:0]  select_b = {CSB2, CSB1, CSB0};

    localparam WIDE = DATA_WIDTH_A == 36;

    // Chip-select decode strings are "0bxyz", bits in the last three characters.
    function [2:0] decode;
        input [8*5-1:0] text;
        integer i;
        begin
            for (i = 0; i < 3; i = i + 1)
                decode[i] = text[8*i +: 8] == "1";
        end
    endfunction

    wire enable_a = CEA && select_a == decode(CSDECODE_A);
    wire enable_b = CEB && select_b == decode(CSDECODE_B);

    // 2,048 cells of 9 bits, parity bits included
    reg [8:0] cells [0:2047];

    initial begin
        if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && DATA_WIDTH_B == DATA_WIDTH_A)
            && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)) begin
            $display("ERROR %m: DP16KD model has no %0d/%0d-bit mode", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Array access
    // ------------------------------------------------------------------
    task write_cells;
        input [13:0] address;
        input [35:0] data;
        input integer width;
        input        write_enable;
        begin
            if (width == 9) begin
                if (write_enable)
                    cells[address[13:3]] = data[8:0];
            end else if (width == 18) begin
                if (write_enable && address[0]) cells[{address[13:4], 1'b0}] = data[8:0];
                if (write_enable && address[1]) cells[{address[13:4], 1'b1}] = data[17:9];
            end else begin
                if (address[0]) cells[{address[13:5], 2'd0}] = data[8:0];
                if (address[1]) cells[{address[13:5], 2'd1}] = data[17:9];
                if (address[2]) cells[{address[13:5], 2'd2}] = data[26:18];
                if (address[3]) cells[{address[13:5], 2'd3}] = data[35:27];
            end
        end
    endtask

    function [35:0] read_cells;
        input [13:0] address;
        input integer width;
        begin
            if (width == 9)
                read_cells = {27'd0, cells[address[13:3]]};
            else if (width == 18)
                read_cells = {18'd0, cells[{address[13:4], 1'b1}], cells[{address[13:4], 1'b0}]};
            else
                read_cells = {cells[{address[13:5], 2'd3}], cells[{address[13:5], 2'd2}],
                              cells[{address[13:5], 2'd1}], cells[{address[13:5], 2'd0}]};
        end
    endfunction

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------
    // A port that writes keeps its output (NORMAL write mode). In the 36-bit
    // mode WEA stays high and the byte enables on ADA3..ADA0 pick the bytes.
    reg [35:0] latch_a;
    reg [35:0] latch_b;

    always @(posedge CLKA)
        if (enable_a) begin
            if (WIDE)
                write_cells(address_a, {data_b, data_a}, 36, WEA);
            else if (WEA)
                write_cells(address_a, {18'd0, data_a}, DATA_WIDTH_A, 1'b1);
            else
                latch_a <= read_cells(address_a, DATA_WIDTH_A);
        end

    always @(posedge CLKB)
        if (enable_b) begin
            if (WEB && !WIDE)
                write_cells(address_b, {18'd0, data_b}, DATA_WIDTH_B, 1'b1);
            else
                latch_b <= read_cells(address_b, DATA_WIDTH_B);
        end

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------
    // The read word of the 36-bit mode leaves on both output groups, timed
    // by port B. RSTA and RSTB clear the output registers only.
    reg  [35:0] held_a;
    reg  [35:0] held_b;

    always @(posedge CLKA)
        if (RSTA)      held_a <= 36'd0;
        else if (OCEA) held_a <= latch_a;

    always @(posedge CLKB)
        if (RSTB)      held_b <= 36'd0;
        else if (OCEB) held_b <= latch_b;

    wire [35:0] out_a  = WIDE ? (REGMODE_A == "OUTREG" ? held_b : latch_b)
                              : (REGMODE_A == "OUTREG" ? held_a : latch_a);
    wire [35:0] out_b  = REGMODE_B == "OUTREG" ? held_b : latch_b;
    wire [17:0] pins_a = out_a[17:0];
    wire [17:0] pins_b = WIDE ? out_b[35:18] : out_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;
endmodule
