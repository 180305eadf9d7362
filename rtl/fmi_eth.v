// ============================================================================
// fmi_eth.v : Gigabit Ethernet MAC with UDP framing and ARP
// ============================================================================
module fmi_eth #(
    parameter RX_CORE_ADDR_W = 11,
    parameter RX_CTRL_ADDR_W = 9,
    parameter TX_CORE_ADDR_W = 10,
    parameter TX_CTRL_ADDR_W = 9
) (
    // clocks and resets
    input  wire        clk_rx,
    input  wire        clk_tx,
    input  wire        clk_core,
    input  wire        clk_ctrl,
    input  wire        rst_rx,
    input  wire        rst_tx,
    input  wire        rst_core,
    input  wire        rst_ctrl,
    input  wire        rst_global,

    // RGMII
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    // core streams
    output wire [31:0] core_rx_data,
    output wire        core_rx_last,
    output wire        core_rx_valid,
    input  wire        core_rx_ready,
    input  wire [31:0] core_tx_data,
    input  wire        core_tx_last,
    input  wire        core_tx_valid,
    output wire        core_tx_ready,

    // ctrl streams
    output wire [31:0] ctrl_rx_data,
    output wire        ctrl_rx_last,
    output wire        ctrl_rx_valid,
    input  wire        ctrl_rx_ready,
    input  wire [31:0] ctrl_tx_data,
    input  wire        ctrl_tx_last,
    input  wire        ctrl_tx_valid,
    output wire        ctrl_tx_ready,
    output wire        ctrl_tx_drained,

    // configuration and link, ctrl domain
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_port,
    input  wire        link_up,

    // receive delay training, rx domain
    output wire [20:0] rx_training,
    output wire        rx_ready,

    // event strobes, ctrl domain
    output wire        ev_rx_frame,
    output wire        ev_rx_crc_error,
    output wire        ev_rx_drop_fifo,
    output wire        ev_rx_drop_other,
    output wire        ev_tx_frame,
    output wire        ev_tx_discard_reset,
    output wire        ev_tx_drop_link
);
    // RXC reaches this unit only as clk_rx, through the rx clock buffer.
    wire unused_rxc = rgmii_rxc;

    // ======================================================================
    // Global reset
    // ======================================================================
    // Both sides of every crossing are zeroed together. The ctrl side holds
    // the request until every domain has taken it, so a domain whose clock
    // is stopped delays the release instead of keeping stale pointers.
    localparam [1:0] GLOBAL_IDLE    = 2'd0,
                     GLOBAL_REQUEST = 2'd1,
                     GLOBAL_RELEASE = 2'd2;

    reg  [1:0] global_state;
    reg        global_again;
    wire [2:0] global_taken;
    wire       global_rx;
    wire       global_tx;
    wire       global_core;
    wire       global_ctrl = rst_global || global_state == GLOBAL_REQUEST || global_again;

    always @(posedge clk_ctrl)
        case (global_state)
            GLOBAL_IDLE:
                if (rst_global) global_state <= GLOBAL_REQUEST;
            GLOBAL_REQUEST:
                if (!rst_global && &global_taken) global_state <= GLOBAL_RELEASE;
            GLOBAL_RELEASE: begin
                if (rst_global)
                    global_again <= 1'b1;
                if (global_taken == 3'b000) begin
                    global_state <= (global_again || rst_global) ? GLOBAL_REQUEST : GLOBAL_IDLE;
                    global_again <= 1'b0;
                end
            end
            default: begin
                global_state <= GLOBAL_REQUEST;
                global_again <= 1'b0;
            end
        endcase

    // The request leaves the ctrl domain from a register, because the decode
    // of global_state can glitch while the state changes.
    reg global_request;

    always @(posedge clk_ctrl)
        global_request <= global_state == GLOBAL_REQUEST;

    fmi_cdc_sync sync_global_rx   (.clk(clk_rx),   .rst(1'b0), .async_in(global_request), .sync_out(global_rx));
    fmi_cdc_sync sync_global_tx   (.clk(clk_tx),   .rst(1'b0), .async_in(global_request), .sync_out(global_tx));
    fmi_cdc_sync sync_global_core (.clk(clk_core), .rst(1'b0), .async_in(global_request), .sync_out(global_core));

    fmi_cdc_sync #(.WIDTH(3)) sync_global_taken (
        .clk      (clk_ctrl),
        .rst      (1'b0),
        .async_in ({global_core, global_tx, global_rx}),
        .sync_out (global_taken)
    );

    // ======================================================================
    // Configuration and status crossings
    // ======================================================================
    wire [47:0] rx_cfg_mac;
    wire [31:0] rx_cfg_ip;
    wire [15:0] rx_cfg_port;
    wire [47:0] tx_cfg_mac;
    wire [31:0] tx_cfg_ip;
    wire [15:0] tx_cfg_port;
    wire        tx_link_up;

    fmi_cdc_handshake #(.WIDTH(96)) cross_cfg_rx (
        .clk_src (clk_ctrl), .rst_src (global_ctrl),
        .src_valid (1'b1), .src_ready (), .src_data ({cfg_mac, cfg_ip, cfg_port}),
        .clk_dst (clk_rx), .rst_dst (global_rx),
        .dst_ready (1'b1), .dst_valid (), .dst_data ({rx_cfg_mac, rx_cfg_ip, rx_cfg_port})
    );

    fmi_cdc_handshake #(.WIDTH(96)) cross_cfg_tx (
        .clk_src (clk_ctrl), .rst_src (global_ctrl),
        .src_valid (1'b1), .src_ready (), .src_data ({cfg_mac, cfg_ip, cfg_port}),
        .clk_dst (clk_tx), .rst_dst (global_tx),
        .dst_ready (1'b1), .dst_valid (), .dst_data ({tx_cfg_mac, tx_cfg_ip, tx_cfg_port})
    );

    fmi_cdc_sync sync_link (.clk(clk_tx), .rst(global_tx), .async_in(link_up), .sync_out(tx_link_up));

    // tx reset seen by the queue writers
    reg  tx_held;
    wire tx_held_core;
    wire tx_held_ctrl;

    always @(posedge clk_tx)
        tx_held <= rst_tx || global_tx;

    fmi_cdc_sync sync_held_core (.clk(clk_core), .rst(1'b0), .async_in(tx_held), .sync_out(tx_held_core));
    fmi_cdc_sync sync_held_ctrl (.clk(clk_ctrl), .rst(1'b0), .async_in(tx_held), .sync_out(tx_held_ctrl));

    // ======================================================================
    // Receive
    // ======================================================================
    wire [7:0]  rx_byte;
    wire        rx_dv;
    wire        rx_er;
    wire [32:0] rx_wr_data;
    wire        rx_core_wr_en;
    wire        rx_ctrl_wr_en;
    wire        rx_core_space;
    wire        rx_ctrl_space;
    wire        rx_core_commit;
    wire        rx_ctrl_commit;
    wire        rx_abort;
    wire [47:0] rx_peer_mac;
    wire [31:0] rx_peer_ip;
    wire [15:0] rx_peer_port;
    wire        rx_peer_valid;
    wire        rx_arp_valid;
    wire        rx_arp_ready;
    wire [79:0] rx_arp_data;
    wire        rx_ev_frame;
    wire        rx_ev_crc_error;
    wire        rx_ev_drop_fifo;
    wire        rx_ev_drop_other;

    fmi_rgmii_rx rgmii_rx (
        .clk_rx       (clk_rx),
        .rst_rx       (rst_rx),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_byte      (rx_byte),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er),
        .training     (rx_training),
        .ready        (rx_ready)
    );

    fmi_eth_rx receiver (
        .clk_rx        (clk_rx),
        .rst_rx        (rst_rx),
        .global_rx     (global_rx),
        .rx_byte       (rx_byte),
        .rx_dv         (rx_dv),
        .rx_er         (rx_er),
        .cfg_mac       (rx_cfg_mac),
        .cfg_ip        (rx_cfg_ip),
        .cfg_port      (rx_cfg_port),
        .wr_data       (rx_wr_data),
        .core_wr_en    (rx_core_wr_en),
        .ctrl_wr_en    (rx_ctrl_wr_en),
        .core_space    (rx_core_space),
        .ctrl_space    (rx_ctrl_space),
        .core_commit   (rx_core_commit),
        .ctrl_commit   (rx_ctrl_commit),
        .wr_abort      (rx_abort),
        .peer_mac      (rx_peer_mac),
        .peer_ip       (rx_peer_ip),
        .peer_port     (rx_peer_port),
        .peer_valid    (rx_peer_valid),
        .arp_valid     (rx_arp_valid),
        .arp_ready     (rx_arp_ready),
        .arp_data      (rx_arp_data),
        .ev_frame      (rx_ev_frame),
        .ev_crc_error  (rx_ev_crc_error),
        .ev_drop_fifo  (rx_ev_drop_fifo),
        .ev_drop_other (rx_ev_drop_other)
    );

    // rx to core
    wire [32:0] core_rx_word;

    fmi_frame_fifo #(.ADDR_W(RX_CORE_ADDR_W), .FRAME_W(RX_CORE_ADDR_W)) rx_core_fifo (
        .clk_wr (clk_rx), .rst_wr (rst_rx), .global_wr (global_rx),
        .wr_en (rx_core_wr_en), .wr_reserve (1'b0), .wr_data (rx_wr_data),
        .wr_head_en (1'b0), .wr_head_data (33'd0),
        .wr_commit (rx_core_commit), .wr_abort (rx_abort), .wr_space (rx_core_space), .wr_drained (),
        .clk_rd (clk_core), .rst_rd (rst_core), .global_rd (global_core),
        .rd_data (core_rx_word), .rd_valid (core_rx_valid), .rd_ready (core_rx_ready),
        .rd_frame_done (1'b0), .rd_discard (), .rd_discard_frames ()
    );

    assign core_rx_data = core_rx_word[31:0];
    assign core_rx_last = core_rx_word[32];

    // rx to ctrl
    wire [32:0] ctrl_rx_word;

    fmi_frame_fifo #(.ADDR_W(RX_CTRL_ADDR_W), .FRAME_W(RX_CTRL_ADDR_W)) rx_ctrl_fifo (
        .clk_wr (clk_rx), .rst_wr (rst_rx), .global_wr (global_rx),
        .wr_en (rx_ctrl_wr_en), .wr_reserve (1'b0), .wr_data (rx_wr_data),
        .wr_head_en (1'b0), .wr_head_data (33'd0),
        .wr_commit (rx_ctrl_commit), .wr_abort (rx_abort), .wr_space (rx_ctrl_space), .wr_drained (),
        .clk_rd (clk_ctrl), .rst_rd (rst_ctrl), .global_rd (global_ctrl),
        .rd_data (ctrl_rx_word), .rd_valid (ctrl_rx_valid), .rd_ready (ctrl_rx_ready),
        .rd_frame_done (1'b0), .rd_discard (), .rd_discard_frames ()
    );

    assign ctrl_rx_data = ctrl_rx_word[31:0];
    assign ctrl_rx_last = ctrl_rx_word[32];

    // ======================================================================
    // rx to tx crossings
    // ======================================================================
    wire [47:0] tx_peer_mac;
    wire [31:0] tx_peer_ip;
    wire [15:0] tx_peer_port;
    wire        tx_peer_valid;
    wire        tx_arp_valid;
    wire        tx_arp_ready;
    wire [79:0] tx_arp_data;

    fmi_cdc_handshake #(.WIDTH(97)) cross_peer (
        .clk_src (clk_rx), .rst_src (global_rx),
        .src_valid (1'b1), .src_ready (),
        .src_data ({rx_peer_valid, rx_peer_mac, rx_peer_ip, rx_peer_port}),
        .clk_dst (clk_tx), .rst_dst (global_tx),
        .dst_ready (1'b1), .dst_valid (),
        .dst_data ({tx_peer_valid, tx_peer_mac, tx_peer_ip, tx_peer_port})
    );

    fmi_cdc_handshake #(.WIDTH(80)) cross_arp (
        .clk_src (clk_rx), .rst_src (global_rx),
        .src_valid (rx_arp_valid), .src_ready (rx_arp_ready), .src_data (rx_arp_data),
        .clk_dst (clk_tx), .rst_dst (global_tx),
        .dst_ready (tx_arp_ready && !rst_tx), .dst_valid (tx_arp_valid), .dst_data (tx_arp_data)
    );

    // ======================================================================
    // Transmit
    // ======================================================================
    wire [32:0] tx_core_word;
    wire        tx_core_valid;
    wire        tx_core_ready;
    wire [32:0] tx_ctrl_word;
    wire        tx_ctrl_valid;
    wire        tx_ctrl_ready;
    wire        tx_core_done;
    wire        tx_ctrl_done;
    wire        tx_core_discard;
    wire        tx_ctrl_discard;
    wire [TX_CORE_ADDR_W-1:0] tx_core_discard_frames;
    wire [TX_CTRL_ADDR_W-1:0] tx_ctrl_discard_frames;

    fmi_eth_txq #(.ADDR_W(TX_CORE_ADDR_W)) core_queue (
        .clk_wr (clk_core), .rst_wr (rst_core), .global_wr (global_core), .tx_held (tx_held_core),
        .s_data (core_tx_data), .s_last (core_tx_last), .s_valid (core_tx_valid), .s_ready (core_tx_ready), .s_drained (),
        .clk_rd (clk_tx), .rst_rd (rst_tx), .global_rd (global_tx),
        .rd_data (tx_core_word), .rd_valid (tx_core_valid), .rd_ready (tx_core_ready),
        .rd_frame_done (tx_core_done),
        .rd_discard (tx_core_discard), .rd_discard_frames (tx_core_discard_frames)
    );

    fmi_eth_txq #(.ADDR_W(TX_CTRL_ADDR_W)) ctrl_queue (
        .clk_wr (clk_ctrl), .rst_wr (rst_ctrl), .global_wr (global_ctrl), .tx_held (tx_held_ctrl),
        .s_data (ctrl_tx_data), .s_last (ctrl_tx_last), .s_valid (ctrl_tx_valid), .s_ready (ctrl_tx_ready), .s_drained (ctrl_tx_drained),
        .clk_rd (clk_tx), .rst_rd (rst_tx), .global_rd (global_tx),
        .rd_data (tx_ctrl_word), .rd_valid (tx_ctrl_valid), .rd_ready (tx_ctrl_ready),
        .rd_frame_done (tx_ctrl_done),
        .rd_discard (tx_ctrl_discard), .rd_discard_frames (tx_ctrl_discard_frames)
    );

    wire [7:0] tx_byte;
    wire       tx_en;
    wire       tx_ev_frame;
    wire       tx_ev_drop_link;

    fmi_eth_tx transmitter (
        .clk_tx       (clk_tx),
        .rst_tx       (rst_tx || global_tx),
        .core_data    (tx_core_word),
        .core_valid   (tx_core_valid),
        .core_ready   (tx_core_ready),
        .core_done    (tx_core_done),
        .ctrl_data    (tx_ctrl_word),
        .ctrl_valid   (tx_ctrl_valid),
        .ctrl_ready   (tx_ctrl_ready),
        .ctrl_done    (tx_ctrl_done),
        .arp_valid    (tx_arp_valid),
        .arp_ready    (tx_arp_ready),
        .arp_data     (tx_arp_data),
        .cfg_mac      (tx_cfg_mac),
        .cfg_ip       (tx_cfg_ip),
        .cfg_port     (tx_cfg_port),
        .peer_mac     (tx_peer_mac),
        .peer_ip      (tx_peer_ip),
        .peer_port    (tx_peer_port),
        .peer_valid   (tx_peer_valid),
        .link_up      (tx_link_up),
        .tx_byte      (tx_byte),
        .tx_en        (tx_en),
        .ev_frame     (tx_ev_frame),
        .ev_drop_link (tx_ev_drop_link)
    );

    fmi_rgmii_tx rgmii_tx (
        .clk_tx       (clk_tx),
        .tx_byte      (tx_byte),
        .tx_en        (tx_en),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl)
    );

    // ======================================================================
    // Event strobes
    // ======================================================================
    fmi_cdc_event ev_rx_frame_cross (
        .clk_src (clk_rx), .rst_src (global_rx), .add_en (rx_ev_frame), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_rx_frame));

    fmi_cdc_event ev_rx_crc_cross (
        .clk_src (clk_rx), .rst_src (global_rx), .add_en (rx_ev_crc_error), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_rx_crc_error));

    fmi_cdc_event ev_rx_fifo_cross (
        .clk_src (clk_rx), .rst_src (global_rx), .add_en (rx_ev_drop_fifo), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_rx_drop_fifo));

    fmi_cdc_event ev_rx_other_cross (
        .clk_src (clk_rx), .rst_src (global_rx), .add_en (rx_ev_drop_other), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_rx_drop_other));

    fmi_cdc_event ev_tx_frame_cross (
        .clk_src (clk_tx), .rst_src (global_tx), .add_en (tx_ev_frame), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_tx_frame));

    fmi_cdc_event ev_tx_link_cross (
        .clk_src (clk_tx), .rst_src (global_tx), .add_en (tx_ev_drop_link), .add (1'b1),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_tx_drop_link));

    // frames discarded by a tx reset, both queues
    localparam DISCARD_W = (TX_CORE_ADDR_W > TX_CTRL_ADDR_W ? TX_CORE_ADDR_W : TX_CTRL_ADDR_W) + 1;

    // Each queue's discard is registered before the two are summed, and the
    // sum has a register of its own, to keep the queue's compare and the sum
    // out of the event counter's adder. A queue reports zero frames outside
    // a discard.
    reg                      core_discard;
    reg                      ctrl_discard;
    reg [TX_CORE_ADDR_W-1:0] core_discard_frames;
    reg [TX_CTRL_ADDR_W-1:0] ctrl_discard_frames;
    reg                      discard_any;
    reg [DISCARD_W-1:0]      discard_frames;

    always @(posedge clk_tx) begin
        core_discard        <= tx_core_discard;
        ctrl_discard        <= tx_ctrl_discard;
        core_discard_frames <= tx_core_discard_frames;
        ctrl_discard_frames <= tx_ctrl_discard_frames;
        discard_any         <= core_discard || ctrl_discard;
        discard_frames      <= {{(DISCARD_W-TX_CORE_ADDR_W){1'b0}}, core_discard_frames}
                             + {{(DISCARD_W-TX_CTRL_ADDR_W){1'b0}}, ctrl_discard_frames};
    end

    fmi_cdc_event #(.ADD_W(DISCARD_W)) ev_tx_discard_cross (
        .clk_src (clk_tx), .rst_src (global_tx),
        .add_en (discard_any), .add (discard_frames),
        .clk_dst (clk_ctrl), .rst_dst (global_ctrl), .strobe (ev_tx_discard_reset));
endmodule
