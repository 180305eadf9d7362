// ============================================================================
// fmi_sram_io.v : I/O cells of one SRAM bank
// ============================================================================

module fmi_sram_io (
    input         clk_core,
    input         clk_sram,
    input         clk_capture,
    input         rst,

    // bit 0 first half of the core cycle, bit 1 second half
    input  [20:0] addr,
    input  [1:0]  ce_n,
    input  [1:0]  we_n,
    input  [1:0]  adv_ld_n,

    input  [71:0] write_data,
    input         write_drive,

    // capture clock domain
    output [71:0] read_first,
    output [71:0] read_second,

    output [20:0] sram_addr,
    output        sram_ce_n,
    output        sram_we_n,
    output        sram_adv_ld_n,
    output        sram_oe_n,
    output        sram_clk,
    inout  [71:0] sram_dq
);

    genvar i;

    // address and control
    generate
        for (i = 0; i < 21; i = i + 1) begin : address_cell
            ODDRX1F oddr (.SCLK(clk_core), .RST(1'b0), .D0(addr[i]), .D1(addr[i]), .Q(sram_addr[i]));
        end
    endgenerate

    ODDRX1F ce_cell     (.SCLK(clk_core), .RST(1'b0), .D0(ce_n[0]),     .D1(ce_n[1]),     .Q(sram_ce_n));
    ODDRX1F we_cell     (.SCLK(clk_core), .RST(1'b0), .D0(we_n[0]),     .D1(we_n[1]),     .Q(sram_we_n));
    ODDRX1F adv_ld_cell (.SCLK(clk_core), .RST(1'b0), .D0(adv_ld_n[0]), .D1(adv_ld_n[1]), .Q(sram_adv_ld_n));

    // Forward clk_sram inverted so that its rising edges fall in the middle
    // of each half core cycle, centred in the address and control eye.
    ODDRX1F clock_cell (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

    // Write data and its enable are fabric registers on clk_core because the
    // DQ cell already holds an IDDRX1F on clk_capture and has one clock only.
    reg [71:0] dq_out;
    reg        dq_drive;

    always @(posedge clk_core) begin
        dq_out <= write_data;

        if (rst) dq_drive <= 1'b0;
        else     dq_drive <= write_drive;
    end

    assign sram_oe_n = dq_drive;

    // data cells
    wire [71:0] dq_in;

    generate
        for (i = 0; i < 72; i = i + 1) begin : data_cell
            BB pad (.I(dq_out[i]), .T(~dq_drive), .O(dq_in[i]), .B(sram_dq[i]));

            IDDRX1F capture (.D(dq_in[i]), .SCLK(clk_capture), .RST(1'b0),
                             .Q0(read_first[i]), .Q1(read_second[i]));
        end
    endgenerate

endmodule
