// ============================================================================
// fmi_rgmii_tx.v : byte stream to RGMII transmit pins
// ============================================================================
module fmi_rgmii_tx (
    input  wire       clk_tx,
    input  wire [7:0] tx_byte,
    input  wire       tx_en,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            ODDRX1F drive (
                .SCLK (clk_tx),
                .RST  (1'b0),
                .D0   (tx_byte[i]),
                .D1   (tx_byte[i+4]),
                .Q    (rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F drive_ctl (
        .SCLK (clk_tx),
        .RST  (1'b0),
        .D0   (tx_en),
        .D1   (tx_en),
        .Q    (rgmii_tx_ctl)
    );

    // TXC leaves edge-aligned with the data. The PHY adds the transmit
    // clock delay (RGMII internal-delay mode).
    ODDRX1F drive_clock (
        .SCLK (clk_tx),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );
endmodule
