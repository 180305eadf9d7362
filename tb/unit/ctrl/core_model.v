// ============================================================================
// core_model.v : core register file stand-in for bridge tests
// ============================================================================
`timescale 1ns/1ps

module core_model (
    input  wire        clk,
    input  wire        rst,
    input  wire        creg_valid,
    input  wire        creg_write,
    input  wire [7:0]  creg_addr,
    input  wire [31:0] creg_wdata,
    output reg         creg_ack,
    output reg  [31:0] creg_rdata,
    output reg  [1:0]  creg_status
);

    localparam [7:0] CLEAR_ADDRESS = 8'h40;

    reg  [31:0] regs [0:63];
    integer     ack_delay;
    integer     countdown;
    reg         pending;
    reg  [31:0] pending_data;
    reg  [1:0]  pending_status;

    // bookkeeping kept outside the modelled reset
    integer     executed;
    integer     clears;
    integer     valid_in_reset;
    reg         last_write;
    reg  [7:0]  last_addr;

    integer i;
    initial begin
        for (i = 0; i < 64; i = i + 1)
            regs[i] = 32'h1000_0000 + i;
        ack_delay      = 2;
        countdown      = 0;
        pending        = 1'b0;
        executed       = 0;
        clears         = 0;
        valid_in_reset = 0;
        creg_ack       = 1'b0;
        creg_rdata     = 32'd0;
        creg_status    = 2'd0;
    end

    always @(posedge clk) begin
        creg_ack <= 1'b0;
        if (creg_valid && rst)
            valid_in_reset = valid_in_reset + 1;

        if (rst) begin
            pending   <= 1'b0;
            countdown <= 0;
        end else if (creg_valid) begin
            executed   = executed + 1;
            last_write = creg_write;
            last_addr  = creg_addr;
            if (creg_write && creg_addr == CLEAR_ADDRESS)
                clears = clears + 1;
            if (creg_write && creg_addr < 8'hF0)
                regs[creg_addr[7:2]] <= creg_wdata;
            pending        <= 1'b1;
            countdown      <= ack_delay;
            pending_data   <= creg_write ? 32'd0 : regs[creg_addr[7:2]];
            pending_status <= creg_addr >= 8'hF0 ? 2'd2 : 2'd0;
        end else if (pending) begin
            if (countdown == 0) begin
                creg_ack    <= 1'b1;
                creg_rdata  <= pending_data;
                creg_status <= pending_status;
                pending     <= 1'b0;
            end else begin
                countdown <= countdown - 1;
            end
        end
    end

endmodule
