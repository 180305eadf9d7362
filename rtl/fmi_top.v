// ============================================================================
// fmi_top.v : device top, pins, clocks and configuration clock
// ============================================================================

module fmi_top #(
    parameter IMAGE                = 0,
    // power-up timers, shortened only in simulation
    parameter PHY_RESET_CYCLES     = 524288,
    parameter MDIO_POLL_CYCLES     = 65536,
    parameter RXC_STABLE_CYCLES    = 131072,
    // capture calibration period in search mode, core cycles
    parameter RECALIBRATION_CYCLES = 67108864
) (
    input  wire        clk_25m,

    // SRAM bank A
    output wire [20:0] sram_a_addr,
    output wire        sram_a_ce_n,
    output wire        sram_a_we_n,
    output wire        sram_a_adv_ld_n,
    output wire        sram_a_oe_n,
    output wire        sram_a_clk,
    inout  wire [71:0] sram_a_dq,

    // SRAM bank B
    output wire [20:0] sram_b_addr,
    output wire        sram_b_ce_n,
    output wire        sram_b_we_n,
    output wire        sram_b_adv_ld_n,
    output wire        sram_b_oe_n,
    output wire        sram_b_clk,
    inout  wire [71:0] sram_b_dq,

    // RGMII and PHY management
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    inout  wire        phy_reset_n,

    // configuration flash, clock through USRMCLK
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,

    // reconfiguration and status
    inout  wire        programn_out,
    output wire [2:0]  status_led
);

    // ----------------------------------------------------------- clocks ----
    wire clk_core;
    wire clk_sram;
    wire clk_capture_a;
    wire clk_capture_b;
    wire clk_ctrl;
    wire clk_tx;
    wire clk_rx;
    wire lock_core;
    wire lock_ctrl;

    wire capture_step_a;
    wire capture_later_a;
    wire capture_step_b;
    wire capture_later_b;

    fmi_clocks clocks (
        .clk_25m         (clk_25m),
        .capture_step_a  (capture_step_a),
        .capture_later_a (capture_later_a),
        .capture_step_b  (capture_step_b),
        .capture_later_b (capture_later_b),
        .rxc_pin         (rgmii_rxc),
        .rx_pll_reset    (1'b0),
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture_a),
        .clk_capture_b   (clk_capture_b),
        .clk_ctrl        (clk_ctrl),
        .clk_tx          (clk_tx),
        .clk_rx          (clk_rx),
        .lock_core       (lock_core),
        .lock_ctrl       (lock_ctrl),
        .lock_rx         ()
    );

    // ------------------------------------------------------ open drains ----
    wire mdio_o;
    wire mdio_oe;
    wire phy_reset_drive;
    wire programn_drive;
    wire flash_clk;
    wire [3:0] flash_o;
    wire [3:0] flash_oe;

    assign phy_mdio     = mdio_oe ? mdio_o : 1'bz;
    assign phy_reset_n  = phy_reset_drive ? 1'b0 : 1'bz;
    assign programn_out = programn_drive ? 1'b0 : 1'bz;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : flash_pins
            assign flash_dq[lane] = flash_oe[lane] ? flash_o[lane] : 1'bz;
        end
    endgenerate

    // the configuration clock ball is reached only through USRMCLK
    USRMCLK config_clock (
        .USRMCLKI  (flash_clk),
        .USRMCLKTS (1'b0)
    );

    // ----------------------------------------------------------- engine ----
    fmi_engine #(
        .IMAGE                (IMAGE),
        .PHY_RESET_CYCLES     (PHY_RESET_CYCLES),
        .MDIO_POLL_CYCLES     (MDIO_POLL_CYCLES),
        .RXC_STABLE_CYCLES    (RXC_STABLE_CYCLES),
        .RECALIBRATION_CYCLES (RECALIBRATION_CYCLES)
    ) engine (
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture_a),
        .clk_capture_b   (clk_capture_b),
        .clk_ctrl        (clk_ctrl),
        .clk_tx          (clk_tx),
        .clk_rx          (clk_rx),
        .lock_core       (lock_core),
        .lock_ctrl       (lock_ctrl),
        .rxc_raw         (rgmii_rxc),

        .sram_a_addr     (sram_a_addr),
        .sram_a_ce_n     (sram_a_ce_n),
        .sram_a_we_n     (sram_a_we_n),
        .sram_a_adv_ld_n (sram_a_adv_ld_n),
        .sram_a_oe_n     (sram_a_oe_n),
        .sram_a_clk      (sram_a_clk),
        .sram_a_dq       (sram_a_dq),
        .sram_b_addr     (sram_b_addr),
        .sram_b_ce_n     (sram_b_ce_n),
        .sram_b_we_n     (sram_b_we_n),
        .sram_b_adv_ld_n (sram_b_adv_ld_n),
        .sram_b_oe_n     (sram_b_oe_n),
        .sram_b_clk      (sram_b_clk),
        .sram_b_dq       (sram_b_dq),
        .capture_step_a  (capture_step_a),
        .capture_later_a (capture_later_a),
        .capture_step_b  (capture_step_b),
        .capture_later_b (capture_later_b),

        .rgmii_rxc       (rgmii_rxc),
        .rgmii_rxd       (rgmii_rxd),
        .rgmii_rx_ctl    (rgmii_rx_ctl),
        .rgmii_txc       (rgmii_txc),
        .rgmii_txd       (rgmii_txd),
        .rgmii_tx_ctl    (rgmii_tx_ctl),
        .mdc             (phy_mdc),
        .mdio_i          (phy_mdio),
        .mdio_o          (mdio_o),
        .mdio_oe         (mdio_oe),
        .phy_reset_drive (phy_reset_drive),

        .flash_cs_n      (flash_cs_n),
        .flash_clk       (flash_clk),
        .flash_i         (flash_dq),
        .flash_o         (flash_o),
        .flash_oe        (flash_oe),

        .programn_drive  (programn_drive),
        .status_led      (status_led)
    );

endmodule
