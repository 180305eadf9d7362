// ============================================================================
// fmi_engine.v : all device logic below the clock generators
// ============================================================================

`include "fmi_defs.vh"

module fmi_engine #(
    parameter IMAGE                = 0,
    // power-up timers, shortened only in simulation
    parameter PHY_RESET_CYCLES     = 524288,
    parameter MDIO_POLL_CYCLES     = 65536,
    parameter RXC_STABLE_CYCLES    = 131072,
    parameter LINK_WATCH_CYCLES    = 268435456,
    parameter SELFTEST_WORD_BITS   = 21,
    // capture calibration period in search mode, core cycles
    parameter RECALIBRATION_CYCLES = 67108864
) (
    input  wire         clk_core,
    input  wire         clk_sram,
    input  wire         clk_capture_a,
    input  wire         clk_capture_b,
    input  wire         clk_ctrl,
    input  wire         clk_tx,
    input  wire         clk_rx,
    input  wire         lock_core,
    input  wire         lock_ctrl,
    input  wire         rxc_raw,

    // SRAM bank A
    output wire [20:0]  sram_a_addr,
    output wire         sram_a_ce_n,
    output wire         sram_a_we_n,
    output wire         sram_a_adv_ld_n,
    output wire         sram_a_oe_n,
    output wire         sram_a_clk,
    inout  wire [71:0]  sram_a_dq,

    // SRAM bank B
    output wire [20:0]  sram_b_addr,
    output wire         sram_b_ce_n,
    output wire         sram_b_we_n,
    output wire         sram_b_adv_ld_n,
    output wire         sram_b_oe_n,
    output wire         sram_b_clk,
    inout  wire [71:0]  sram_b_dq,
    output wire         capture_step_a,
    output wire         capture_later_a,
    output wire         capture_step_b,
    output wire         capture_later_b,

    // RGMII and PHY management
    input  wire         rgmii_rxc,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire         rgmii_txc,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         mdc,
    input  wire         mdio_i,
    output wire         mdio_o,
    output wire         mdio_oe,
    output wire         phy_reset_drive,

    // configuration flash
    output wire         flash_cs_n,
    output wire         flash_clk,
    input  wire [3:0]   flash_i,
    output wire [3:0]   flash_o,
    output wire [3:0]   flash_oe,

    // reconfiguration and status
    output wire         programn_drive,
    output wire [2:0]   status_led
);

    // The RXC activity counter runs on the buffered rx clock. The ball net
    // must drive the rx clock buffer alone, or placement promotes it to a
    // second global ahead of that buffer.
    wire unused_rxc_raw = rxc_raw;

    // ----------------------------------------------------------- resets ----
    wire        rst_ctrl;
    wire        rst_core;
    wire        rst_core_global;
    wire        rst_rx;
    wire        rst_tx;
    wire        rx_enable;
    wire [3:0]  reset_request;

    fmi_reset resets (
        .clk_ctrl        (clk_ctrl),
        .clk_core        (clk_core),
        .clk_rx          (clk_rx),
        .clk_tx          (clk_tx),
        .pll_lock_ctrl   (lock_ctrl),
        .pll_lock_core   (lock_core),
        .pll_lock_tx     (lock_ctrl),
        .rx_enable       (rx_enable),
        .reset_request   (reset_request),
        .rst_ctrl        (rst_ctrl),
        .rst_core        (rst_core),
        .rst_core_global (rst_core_global),
        .rst_rx          (rst_rx),
        .rst_tx          (rst_tx)
    );

    // ---------------------------------------------------------- streams ----
    wire [31:0] core_rx_data,  core_tx_data,  ctrl_rx_data,  ctrl_tx_data;
    wire        core_rx_last,  core_tx_last,  ctrl_rx_last,  ctrl_tx_last;
    wire        core_rx_valid, core_tx_valid, ctrl_rx_valid, ctrl_tx_valid;
    wire        core_rx_ready, core_tx_ready, ctrl_rx_ready, ctrl_tx_ready;
    wire        ctrl_tx_drained;

    wire [47:0] cfg_mac;
    wire [31:0] cfg_ip;
    wire [15:0] cfg_port;
    wire        link_up;
    wire        ev_rx_frame, ev_rx_crc_error, ev_rx_drop_fifo, ev_rx_drop_other;
    wire        ev_tx_frame, ev_tx_discard_reset, ev_tx_drop_link;
    wire [20:0] rx_training;
    wire        rx_ready;

    // --------------------------------------------------------- Ethernet ----
    fmi_eth eth (
        .clk_rx              (clk_rx),
        .clk_tx              (clk_tx),
        .clk_core            (clk_core),
        .clk_ctrl            (clk_ctrl),
        .rst_rx              (rst_rx),
        .rst_tx              (rst_tx),
        .rst_core            (rst_core),
        .rst_ctrl            (rst_ctrl),
        .rst_global          (rst_ctrl),
        .rgmii_rxc           (rgmii_rxc),
        .rgmii_rxd           (rgmii_rxd),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_txc           (rgmii_txc),
        .rgmii_txd           (rgmii_txd),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .core_rx_data        (core_rx_data),
        .core_rx_last        (core_rx_last),
        .core_rx_valid       (core_rx_valid),
        .core_rx_ready       (core_rx_ready),
        .core_tx_data        (core_tx_data),
        .core_tx_last        (core_tx_last),
        .core_tx_valid       (core_tx_valid),
        .core_tx_ready       (core_tx_ready),
        .ctrl_rx_data        (ctrl_rx_data),
        .ctrl_rx_last        (ctrl_rx_last),
        .ctrl_rx_valid       (ctrl_rx_valid),
        .ctrl_rx_ready       (ctrl_rx_ready),
        .ctrl_tx_data        (ctrl_tx_data),
        .ctrl_tx_last        (ctrl_tx_last),
        .ctrl_tx_valid       (ctrl_tx_valid),
        .ctrl_tx_ready       (ctrl_tx_ready),
        .ctrl_tx_drained     (ctrl_tx_drained),
        .cfg_mac             (cfg_mac),
        .cfg_ip              (cfg_ip),
        .cfg_port            (cfg_port),
        .link_up             (link_up),
        .rx_training         (rx_training),
        .rx_ready            (rx_ready),
        .ev_rx_frame         (ev_rx_frame),
        .ev_rx_crc_error     (ev_rx_crc_error),
        .ev_rx_drop_fifo     (ev_rx_drop_fifo),
        .ev_rx_drop_other    (ev_rx_drop_other),
        .ev_tx_frame         (ev_tx_frame),
        .ev_tx_discard_reset (ev_tx_discard_reset),
        .ev_tx_drop_link     (ev_tx_drop_link)
    );

    // --------------------------------------------------- training result ----
    // Reads reach the control unit only through a trained receiver, so a
    // read always finds the handshake up to date.
    wire [20:0] rx_training_ctrl;

    fmi_cdc_handshake #(.WIDTH(21)) cross_training (
        .clk_src   (clk_rx),
        .rst_src   (rst_rx),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  (rx_training),
        .clk_dst   (clk_ctrl),
        .rst_dst   (rst_ctrl),
        .dst_ready (1'b1),
        .dst_valid (),
        .dst_data  (rx_training_ctrl)
    );

    // ----------------------------------------------------------- control ----
    wire        creg_valid;
    wire        creg_write;
    wire [7:0]  creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    wire [1:0]  creg_status;
    wire        index_valid;
    wire        load_mode;
    wire        programn_n;
    wire        led_link, led_index, led_error;

    fmi_ctrl #(
        .IMAGE             (IMAGE),
        .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
        .MDIO_POLL_CYCLES  (MDIO_POLL_CYCLES),
        .LINK_WATCH_CYCLES (LINK_WATCH_CYCLES),
        .RXC_STABLE_CYCLES (RXC_STABLE_CYCLES)
    ) ctrl (
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .cmd_data            (ctrl_rx_data),
        .cmd_last            (ctrl_rx_last),
        .cmd_valid           (ctrl_rx_valid),
        .cmd_ready           (ctrl_rx_ready),
        .rep_data            (ctrl_tx_data),
        .rep_last            (ctrl_tx_last),
        .rep_valid           (ctrl_tx_valid),
        .rep_ready           (ctrl_tx_ready),
        .rep_drained         (ctrl_tx_drained),
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .rst_core_global     (rst_core_global),
        .creg_valid          (creg_valid),
        .creg_write          (creg_write),
        .creg_addr           (creg_addr),
        .creg_wdata          (creg_wdata),
        .creg_ack            (creg_ack),
        .creg_rdata          (creg_rdata),
        .creg_status         (creg_status),
        .mdc                 (mdc),
        .mdio_i              (mdio_i),
        .mdio_o              (mdio_o),
        .mdio_oe             (mdio_oe),
        .phy_rst_oe          (phy_reset_drive),
        .flash_cs_n          (flash_cs_n),
        .flash_clk           (flash_clk),
        .flash_dq_i          (flash_i),
        .flash_dq_o          (flash_o),
        .flash_dq_oe         (flash_oe),
        .programn_n          (programn_n),
        .rxc_raw             (clk_rx),
        .pll_lock_core       (lock_core),
        .pll_lock_ctrl       (lock_ctrl),
        .pll_lock_tx         (lock_ctrl),
        // STATUS bit 6 and the fault light
        .pll_lock_rx         (rx_ready),
        .rx_training         (rx_training_ctrl),
        .link_up             (link_up),
        .rx_enable           (rx_enable),
        .reset_request       (reset_request),
        .ev_rx_frame         (ev_rx_frame),
        .ev_rx_crc_error     (ev_rx_crc_error),
        .ev_rx_drop_fifo     (ev_rx_drop_fifo),
        .ev_rx_drop_other    (ev_rx_drop_other),
        .ev_tx_frame         (ev_tx_frame),
        .ev_tx_discard_reset (ev_tx_discard_reset),
        .ev_tx_drop_link     (ev_tx_drop_link),
        .cfg_mac             (cfg_mac),
        .cfg_ip              (cfg_ip),
        .cfg_port            (cfg_port),
        .index_valid         (index_valid),
        .load_mode           (load_mode),
        .led_link            (led_link),
        .led_index           (led_index),
        .led_mode            (),
        .led_error           (led_error)
    );

    assign programn_drive = ~programn_n;

    // mode is read through CORE_STATUS, so three balls carry the rest
    assign status_led = {led_error, led_index, led_link};

    // ------------------------------------------------------------- core ----
    // reseeding is built into the update image only
    fmi_core #(
        .SELFTEST_WORD_BITS   (SELFTEST_WORD_BITS),
        .RECALIBRATION_CYCLES (RECALIBRATION_CYCLES),
        .RESEED               (IMAGE != 0)
    ) core (
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture_a),
        .clk_capture_b   (clk_capture_b),
        .rst             (rst_core),
        .rst_global      (rst_core_global),
        .rx_data         (core_rx_data),
        .rx_last         (core_rx_last),
        .rx_valid        (core_rx_valid),
        .rx_ready        (core_rx_ready),
        .tx_data         (core_tx_data),
        .tx_last         (core_tx_last),
        .tx_valid        (core_tx_valid),
        .tx_ready        (core_tx_ready),
        .creg_valid      (creg_valid),
        .creg_write      (creg_write),
        .creg_addr       (creg_addr),
        .creg_wdata      (creg_wdata),
        .creg_ack        (creg_ack),
        .creg_rdata      (creg_rdata),
        .creg_status     (creg_status),
        .load_mode       (load_mode),
        .index_valid     (index_valid),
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
        .capture_later_b (capture_later_b)
    );

endmodule
