// ============================================================================
// phy_model.v : clause 22 MDIO PHY model for unit tests
// ============================================================================
`timescale 1ns/1ps

module phy_model #(
    parameter [4:0] ADDRESS      = 5'd1,
    parameter       OUTPUT_DELAY = 290
) (
    input  wire mdc,
    input  wire mdio,
    output reg  drive_enable,
    output reg  drive_value,
    input  wire link,
    input  wire gigabit
);

    reg  [15:0] regs [0:31];

    integer ones;
    integer frame_bit;
    reg     in_frame;
    reg [13:0] head;
    reg [17:0] write_bits;
    reg [15:0] read_value;
    integer reads_served;
    integer writes_served;

    integer i;
    initial begin
        for (i = 0; i < 32; i = i + 1)
            regs[i] = 16'h0000;
        regs[2] = 16'h001C;
        regs[3] = 16'hC916;
        regs[9] = 16'h0200;
        drive_enable  = 1'b0;
        drive_value   = 1'b1;
        ones          = 0;
        in_frame      = 1'b0;
        frame_bit     = 0;
        reads_served  = 0;
        writes_served = 0;
    end

    // live status bits
    function [15:0] read_register(input [4:0] number);
        case (number)
            5'd1:    read_register = 16'h7949 | (link ? 16'h0024 : 16'h0000);
            5'd10:   read_register = {4'b0000, gigabit, 11'd0};
            default: read_register = regs[number];
        endcase
    endfunction

    // The PHY drives after a rising edge and holds until the next one.
    task drive_after(input value, input enable);
        fork
            begin
                #(OUTPUT_DELAY);
                drive_value  = value;
                drive_enable = enable;
            end
        join_none
    endtask

    always @(posedge mdc) begin
        if (!in_frame) begin
            if (mdio === 1'b1) begin
                ones = ones + 1;
            end else begin
                if (ones >= 32) begin
                    in_frame  = 1'b1;
                    frame_bit = 1;
                    head      = 14'd0;
                end
                ones = 0;
            end
        end else begin
            if (frame_bit < 14) begin
                head = {head[12:0], mdio === 1'b1};
            end

            // head holds the ST low bit, OP, PHYAD and REGAD after frame bit 13
            if (frame_bit == 13) begin
                if (head[11:10] == 2'b10 && head[9:5] == ADDRESS) begin
                    read_value = read_register(head[4:0]);
                    reads_served = reads_served + 1;
                end
            end

            if (head[11:10] == 2'b10 && head[9:5] == ADDRESS) begin
                // turnaround low after bit 46, data after bits 47 to 62
                if (frame_bit == 14)
                    drive_after(1'b0, 1'b1);
                else if (frame_bit >= 15 && frame_bit < 31)
                    drive_after(read_value[30 - frame_bit], 1'b1);
                else if (frame_bit == 31)
                    drive_after(1'b1, 1'b0);
            end

            if (head[11:10] == 2'b01 && frame_bit >= 14 && frame_bit < 32)
                write_bits = {write_bits[16:0], mdio === 1'b1};

            frame_bit = frame_bit + 1;
            if (frame_bit == 32) begin
                if (head[11:10] == 2'b01 && head[9:5] == ADDRESS) begin
                    regs[head[4:0]] = write_bits[15:0];
                    writes_served = writes_served + 1;
                end
                in_frame = 1'b0;
                ones     = 0;
            end
        end
    end

endmodule
