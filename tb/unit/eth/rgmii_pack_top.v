// ============================================================================
// rgmii_pack_top.v : RGMII cells on real pins for a pack check
// ============================================================================
module rgmii_pack_top (
    input  wire       osc,
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);
    // RXC stands in for the rx PLL output and the oscillator for the tx PLL.
    wire [7:0] rx_byte;
    wire       rx_dv;
    wire       rx_er;
    reg  [7:0] loop_byte;
    reg        loop_en;

    fmi_rgmii_rx rx (
        .clk_rx       (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_byte      (rx_byte),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er)
    );

    always @(posedge osc) begin
        loop_byte <= rx_byte;
        loop_en   <= rx_dv && !rx_er;
    end

    fmi_rgmii_tx tx (
        .clk_tx       (osc),
        .tx_byte      (loop_byte),
        .tx_en        (loop_en),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );
endmodule
