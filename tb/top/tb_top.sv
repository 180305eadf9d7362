// ============================================================================
// tb_top.sv : engine through RGMII with host, PHY, SRAMs and flash
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

`ifndef CAPTURE_PHASE_A
`define CAPTURE_PHASE_A 234
`endif
`ifndef CAPTURE_PHASE_B
`define CAPTURE_PHASE_B 234
`endif
`ifndef ENGINE_PARAMETERS
`define ENGINE_PARAMETERS
`endif
`ifndef RX_PPM
`define RX_PPM 100
`endif
`ifndef PHY_LAUNCH
`define PHY_LAUNCH -1000
`endif
`ifndef ENGINE_IMAGE
`define ENGINE_IMAGE 0
`endif
`ifndef FLASH_BOOT_LOG
`define FLASH_BOOT_LOG {96{1'b1}}
`endif

module tb_top;

    localparam REFERENCE_PERIOD = 40000;
    localparam CTRL_PERIOD      = 20000;
    localparam TX_PERIOD        = 8000;
    localparam HOST_PERIOD      = 8000;

    localparam [47:0] CARD_MAC  = 48'h02_46_4D_49_00_01;
    localparam [31:0] CARD_IP   = 32'hC0A8_010A;
    localparam [15:0] CARD_PORT = 16'd7400;
    localparam [47:0] HOST_MAC  = 48'h02_00_5E_10_00_02;
    localparam [31:0] HOST_IP   = 32'hC0A8_0102;
    localparam [15:0] HOST_PORT = 16'd5400;

    // ----------------------------------------------------------- clocks ----
    // Core, sram and both capture clocks come from fmi_clocks itself, so the
    // capture steps that the banks ask for reach the core PLL model through
    // the same queue and phase ports as on the device. ctrl and tx come from
    // a second PLL, modelled here.
    reg clk_25m  = 1'b0;
    reg clk_ctrl = 1'b1;
    reg clk_tx   = 1'b1;
    reg clk_host = 1'b1;

    always #(CTRL_PERIOD / 2) clk_ctrl = !clk_ctrl;
    always #(TX_PERIOD / 2)   clk_tx   = !clk_tx;

    // The PLL starts its outputs on the third reference edge, so a first
    // edge at 2.5 ns puts the core edges on multiples of 15 ns.
    initial begin
        #(2500);
        forever begin
            clk_25m = 1'b1;
            #(REFERENCE_PERIOD / 2);
            clk_25m = 1'b0;
            #(REFERENCE_PERIOD / 2);
        end
    end

    wire clk_core;
    wire clk_sram;
    wire clk_capture_a;
    wire clk_capture_b;
    wire capture_step_a;
    wire capture_later_a;
    wire capture_step_b;
    wire capture_later_b;

    fmi_clocks clocks (
        .clk_25m         (clk_25m),
        .rxc_pin         (1'b0),
        .rx_pll_reset    (1'b0),
        .capture_step_a  (capture_step_a),
        .capture_later_a (capture_later_a),
        .capture_step_b  (capture_step_b),
        .capture_later_b (capture_later_b),
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture_a),
        .clk_capture_b   (clk_capture_b),
        .clk_ctrl        (),
        .clk_tx          (),
        .clk_rx          (),
        .lock_core       (),
        .lock_ctrl       (),
        .lock_rx         ()
    );

    // The ctrl PLL of fmi_clocks gets no reference in Verilator, because its
    // clocks are made here or not needed and its edges double the run time.
    // Icarus merges the port with clk_25m, so there it runs on.
`ifdef VERILATOR
    initial force clocks.ctrl_pll.CLKI = 1'b0;
`endif

    // RXC and the host clock wander against the 25 MHz reference, and so
    // against every PLL clock, each by up to drift_ppm on a sine of its own
    // period. RXC wanders about its own offset, which EV_PPM sets.
    real drift_ppm;
    real rx_period;
    real host_period;
    real rx_offset_ppm;

    initial begin
        if (!$value$plusargs("drift_ppm=%f", drift_ppm)) drift_ppm = 100.0;
        rx_period     = 1500.0e6;
        host_period   = 1100.0e6;
        rx_offset_ppm = `RX_PPM;
    end

    function automatic real wander(input real at, input real period);
        wander = drift_ppm * $sin(6.283185307 * at / period);
    endfunction

    initial begin
        #(1000);
        forever begin
            phy.set_ppm($rtoi(rx_offset_ppm + wander($realtime, rx_period)));
            #(5000000);
        end
    end

    // Host edges are placed at the wandered time of their ideal time.
    initial begin : host_clock
        real    ideal;
        real    shift;
        longint next;
        ideal = HOST_PERIOD / 2 + 1;
        forever begin
            shift = drift_ppm * 1.0e-6 * host_period / 6.283185307
                  * (1.0 - $cos(6.283185307 * ideal / host_period));
            next  = longint'(ideal + shift);
            if (next > $time)
                #(next - $time);
            clk_host = !clk_host;
            ideal = ideal + HOST_PERIOD / 2 + 1;
        end
    end

    reg [63:0] core_cycle = 64'd0;
    always @(posedge clk_core) core_cycle <= core_cycle + 64'd1;

    // PLL locks, an rx PLL following RXC
    reg lock_core = 1'b0;
    reg lock_ctrl = 1'b0;

    initial begin
        #(2000000);
        lock_core = 1'b1;
        lock_ctrl = 1'b1;
    end

    wire rgmii_rxc;

`ifdef ENGINE_LOCK_RX
    reg     lock_rx   = 1'b0;
    time    rxc_seen  = 0;
    integer rxc_edges = 0;

    always @(posedge rgmii_rxc) begin
        rxc_seen  = $time;
        rxc_edges = rxc_edges < 1000 ? rxc_edges + 1 : rxc_edges;
        if (rxc_edges >= 200) lock_rx = 1'b1;
    end

    initial forever begin
        #(100000);
        if ($time - rxc_seen > 50000) begin
            lock_rx   = 1'b0;
            rxc_edges = 0;
        end
    end
`endif

    `include "rgmii_rx_clock.vh"

    // ------------------------------------------------------------- pins ----
    wire [20:0] sram_a_addr, sram_b_addr;
    wire        sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk;
    wire        sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk;
    wire [71:0] sram_a_dq, sram_b_dq;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire        mdc, mdio_o, mdio_oe, phy_reset_drive;
    wire        flash_cs_n, flash_clk;
    wire [3:0]  flash_o, flash_oe;
    wire        programn_drive;
    wire [2:0]  status_led;

    wire        mdio;
    wire [3:0]  flash_dq;

    assign mdio = mdio_oe ? mdio_o : 1'bz;
    pullup (mdio);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : flash_pins
            assign flash_dq[lane] = flash_oe[lane] ? flash_o[lane] : 1'bz;
            pullup (flash_dq[lane]);
        end
    endgenerate

    wire phy_reset_n = !phy_reset_drive;

    fmi_engine #(
        .IMAGE (`ENGINE_IMAGE)
        `ENGINE_PARAMETERS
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
`ifdef ENGINE_LOCK_RX
        .lock_rx         (lock_rx),
`endif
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
        .mdc             (mdc),
        .mdio_i          (mdio),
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

    // ----------------------------------------------------------- models ----
    wire [71:0] sram_a_far, sram_b_far;

    sram_model #(
        .NAME          ("sram_a"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP + `SRAM_LOOP_SHIFT_A),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN + `SRAM_LOOP_SHIFT_A),
        .WRITE_EARLY   (`SRAM_WRITE_EARLY),
        .WRITE_LATE    (`SRAM_WRITE_LATE),
        .CAPTURE_SU    (`CAPTURE_SETUP),
        .CAPTURE_HD    (`CAPTURE_HOLD),
        .SEED          (1)
    ) bank_a (
        .clk      (sram_a_clk),
        .addr     (sram_a_addr),
        .ce_n     (sram_a_ce_n),
        .we_n     (sram_a_we_n),
        .adv_ld_n (sram_a_adv_ld_n),
        .oe_n     (sram_a_oe_n),
        .dq       (sram_a_far)
    );

    sram_model #(
        .NAME          ("sram_b"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP + `SRAM_LOOP_SHIFT_B),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN + `SRAM_LOOP_SHIFT_B),
        .WRITE_EARLY   (`SRAM_WRITE_EARLY),
        .WRITE_LATE    (`SRAM_WRITE_LATE),
        .CAPTURE_SU    (`CAPTURE_SETUP),
        .CAPTURE_HD    (`CAPTURE_HOLD),
        .SEED          (2)
    ) bank_b (
        .clk      (sram_b_clk),
        .addr     (sram_b_addr),
        .ce_n     (sram_b_ce_n),
        .we_n     (sram_b_we_n),
        .adv_ld_n (sram_b_adv_ld_n),
        .oe_n     (sram_b_oe_n),
        .dq       (sram_b_far)
    );

`define CAPTURE_BANKS engine.core
`include "sram_loop.vh"

    wire [3:0] phy_rxd;
    wire       phy_rx_ctl;

    rgmii_phy phy (
        .rxc    (rgmii_rxc),
        .rxd    (phy_rxd),
        .rx_ctl (phy_rx_ctl),
        .txc    (rgmii_txc),
        .txd    (rgmii_txd),
        .tx_ctl (rgmii_tx_ctl)
    );

    mdio_phy management (
        .mdc     (mdc),
        .mdio    (mdio),
        .reset_n (phy_reset_n)
    );

    qspi_flash #(
        .BOOT_LOG (`FLASH_BOOT_LOG)
    ) flash (
        .cs_n (flash_cs_n),
        .sck  (flash_clk),
        .dq   (flash_dq)
    );

    // ----------------------------------------------------- PHY behaviour ----
    // The PHY starts RXC a little after its reset ends and reports the link
    // once auto-negotiation would have finished. The cable can be pulled.
    reg  cable     = 1'b1;
    reg  rxc_held  = 1'b0;
    reg  phy_link  = 1'b0;
    time phy_up_at = 0;

    initial forever begin
        #(1000000);
        if (!phy_reset_n || !cable) begin
            if (phy.clock_on) phy.stop_clock;
            management.set_link(1'b0);
            phy_link  = 1'b0;
            phy_up_at = 0;
        end else if (phy_up_at == 0) begin
            phy_up_at = $time;
        end else if ($time - phy_up_at >= 10000000 && !phy_link) begin
            if (!phy.clock_on && !rxc_held)
                phy.start_clock;
            management.set_link(1'b1);
            phy_link = 1'b1;
        end
    end

    always @(negedge phy_reset_n)
        $display("NOTE phy_reset_n fell %0d", host.cycle);


    // ------------------------------------------------------------- host ----
    wire [31:0] host_out_data;
    wire        host_out_last;
    wire        host_out_valid;
    reg         host_out_ready;
    reg  [31:0] host_in_data;
    reg         host_in_last;
    reg         host_in_valid;
    wire        host_in_ready;
    wire        event_toggle;
    wire [7:0]  event_code;
    wire [31:0] event_arg0, event_arg1, event_arg2;
    wire        host_done;
    wire        host_failed;

    fmi_host host (
        .clk          (clk_host),
        .out_data     (host_out_data),
        .out_last     (host_out_last),
        .out_valid    (host_out_valid),
        .out_ready    (host_out_ready),
        .in_data      (host_in_data),
        .in_last      (host_in_last),
        .in_valid     (host_in_valid),
        .in_ready     (host_in_ready),
        .event_toggle (event_toggle),
        .event_code   (event_code),
        .event_arg0   (event_arg0),
        .event_arg1   (event_arg1),
        .event_arg2   (event_arg2),
        .done         (host_done),
        .failed       (host_failed)
    );

    // ------------------------------------------------- host to the wire ----
    integer errors = 0;
    reg [31:0] payload [0:511];
    integer    payload_words = 0;
    integer    crc_errors_left = 0;
    reg [15:0] ip_ident = 16'd0;
    reg [7:0]  frame [0:1599];
    integer    frame_length;

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer b;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (b = 0; b < 8; b = b + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    task put16;
        input integer at;
        input [15:0] value;
        begin
            frame[at]     = value[15:8];
            frame[at + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer at;
        input [31:0] value;
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task put48;
        input integer at;
        input [47:0] value;
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    task ip_checksum;
        integer i;
        reg [31:0] sum;
        begin
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
        end
    endtask

    // ------------------------------------------------------- wire faults ----
    // The next host frames can be sent short, truncated with a good FCS,
    // with RX_ER in one byte or with a bad FCS, and one frame can be held
    // back for the first rx cycle after the next rx reset.
    localparam FLAG_OK     = 0;
    localparam FLAG_FCS    = 1;
    localparam FLAG_RUNT   = 2;
    localparam FLAG_TRUNC  = 3;
    localparam FLAG_RXER   = 4;
    localparam FLAG_CABLE  = 5;
    localparam FLAG_INJECT = 6;

    integer fault_kind    = 0;
    integer fault_arg     = 0;
    integer fault_frames  = 0;
    reg     inject_armed  = 1'b0;
    reg     inject_ready  = 1'b0;
    reg     inject_hold   = 1'b0;
    reg     inject_active = 1'b0;

    reg [7:0]  inject_bytes [0:1599];
    integer    inject_length;
    reg [7:0]  inject_type;
    reg [15:0] inject_seq;

    integer    wire_flag  [0:1023];
    integer    wire_byte  [0:1023];
    reg [7:0]  wire_type  [0:1023];
    reg [15:0] wire_seq   [0:1023];

    function [7:0] frame_type_of;
        input integer dummy;
        frame_type_of = {frame[12], frame[13]} == 16'h0806 ? 8'hFF : frame[42];
    endfunction

    function [15:0] frame_seq_of;
        input integer dummy;
        frame_seq_of = {frame[12], frame[13]} == 16'h0806 ? 16'd0 : {frame[44], frame[45]};
    endfunction

    // Pad to 60 bytes, append the FCS and queue the frame at the PHY.
    task send_frame;
        integer i;
        integer first;
        integer flag;
        reg [31:0] crc;
        begin
            flag = FLAG_OK;
            if (fault_frames > 0 && fault_kind == FLAG_RUNT && frame_length < 60)
                flag = FLAG_RUNT;
            else
                while (frame_length < 60) begin
                    frame[frame_length] = 8'd0;
                    frame_length = frame_length + 1;
                end
            if (fault_frames > 0 && fault_kind == FLAG_TRUNC && frame_length > fault_arg) begin
                flag = FLAG_TRUNC;
                frame_length = fault_arg;
            end
            if (fault_frames > 0 && fault_kind == FLAG_RXER)
                flag = FLAG_RXER;
            if (flag != FLAG_OK)
                fault_frames = fault_frames - 1;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < frame_length; i = i + 1)
                crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            if (crc_errors_left > 0) begin
                crc = crc ^ 32'h0001_0000;
                crc_errors_left = crc_errors_left - 1;
                flag = FLAG_FCS;
                $display("NOTE %0d frame sent with a bad FCS", core_cycle);
            end
            frame[frame_length]     = crc[7:0];
            frame[frame_length + 1] = crc[15:8];
            frame[frame_length + 2] = crc[23:16];
            frame[frame_length + 3] = crc[31:24];
            frame_length = frame_length + 4;

            if (inject_armed) begin
                for (i = 0; i < frame_length; i = i + 1)
                    inject_bytes[i] = frame[i];
                inject_length = frame_length;
                inject_type   = frame_type_of(0);
                inject_seq    = frame_seq_of(0);
                inject_armed  = 1'b0;
                inject_ready  = 1'b1;
            end else if (!phy_link) begin
                $display("NOTE wire %0d %0d %0d %0d %0d", frame_type_of(0), frame_seq_of(0),
                         host.cycle, host.cycle, FLAG_CABLE);
            end else begin
                wire_flag[phy.rx_tail % 1024] = flag;
                wire_byte[phy.rx_tail % 1024] = fault_arg;
                wire_type[phy.rx_tail % 1024] = frame_type_of(0);
                wire_seq[phy.rx_tail % 1024]  = frame_seq_of(0);
                first = phy.rx_byte_top;
                for (i = 0; i < frame_length; i = i + 1)
                    phy.queue_byte(frame[i]);
                phy.queue_frame(first, frame_length);
            end
        end
    endtask

    task send_udp;
        integer i;
        begin
            put48(0, CARD_MAC);
            put48(6, HOST_MAC);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 20 + 8 + 4 * payload_words);
            put16(18, ip_ident);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, CARD_IP);
            ip_checksum;
            put16(34, HOST_PORT);
            put16(36, CARD_PORT);
            put16(38, 8 + 4 * payload_words);
            put16(40, 16'h0000);
            for (i = 0; i < payload_words; i = i + 1)
                put32(42 + 4 * i, payload[i]);
            frame_length = 42 + 4 * payload_words;
            ip_ident = ip_ident + 16'd1;
            send_frame;
        end
    endtask

    task send_arp_request;
        begin
            put48(0, 48'hFFFF_FFFF_FFFF);
            put48(6, HOST_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            put16(18, 16'h0604);
            put16(20, 16'h0001);
            put48(22, HOST_MAC);
            put32(28, HOST_IP);
            put48(32, 48'd0);
            put32(38, CARD_IP);
            frame_length = 42;
            send_frame;
        end
    endtask

    initial host_out_ready = 1'b0;

    always @(posedge clk_host) begin
        host_out_ready <= phy.queue_room(1600) && !inject_hold && !inject_active;
        if (host_out_valid && host_out_ready) begin
            if (payload_words < 512)
                payload[payload_words] = host_out_data;
            payload_words = payload_words + 1;
            if (host_out_last) begin
                send_udp;
                payload_words = 0;
            end
        end
    end

    // ------------------------------------------------- wire to the host ----
    localparam INBOUND = 1 << 16;

    reg [32:0] inbound [0:INBOUND-1];
    integer    inbound_head = 0;
    integer    inbound_tail = 0;
    integer    arp_replies = 0;
    reg [7:0]  seen [0:1599];
    integer    seen_length;

    function [15:0] seen16;
        input integer at;
        seen16 = {seen[at], seen[at + 1]};
    endfunction

    function [31:0] seen32;
        input integer at;
        seen32 = {seen16(at), seen16(at + 2)};
    endfunction

    function [47:0] seen48;
        input integer at;
        seen48 = {seen16(at), seen32(at + 2)};
    endfunction

    task take_card_frame;
        integer i;
        integer words;
        reg [31:0] sum;
        begin
            if (seen16(12) == 16'h0806) begin
                if (seen16(20) == 16'h0002 && seen48(22) == CARD_MAC && seen32(28) == CARD_IP &&
                    seen48(32) == HOST_MAC && seen32(38) == HOST_IP && seen48(0) == HOST_MAC) begin
                    arp_replies = arp_replies + 1;
                    $display("NOTE %0d ARP reply", core_cycle);
                end else begin
                    $display("ERROR %0d malformed ARP frame from the card", core_cycle);
                    errors = errors + 1;
                end
            end else begin
                sum = 32'd0;
                for (i = 14; i < 34; i = i + 2)
                    sum = sum + seen16(i);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                words = (seen16(38) - 8) / 4;
                if (seen48(0) != HOST_MAC || seen48(6) != CARD_MAC || seen16(12) != 16'h0800 ||
                    seen[14] != 8'h45 || seen[23] != 8'h11 || sum[15:0] != 16'hFFFF ||
                    seen32(26) != CARD_IP || seen32(30) != HOST_IP ||
                    seen16(34) != CARD_PORT || seen16(36) != HOST_PORT ||
                    seen16(16) != seen16(38) + 20 || seen16(38) < 16 || seen16(38) % 4 != 0 ||
                    42 + 4 * words > seen_length) begin
                    $display("ERROR %0d malformed frame from the card, %0d bytes", core_cycle,
                             seen_length);
                    errors = errors + 1;
                end else begin
                    for (i = 0; i < words; i = i + 1) begin
                        inbound[inbound_tail % INBOUND] = {i == words - 1, seen32(42 + 4 * i)};
                        inbound_tail = inbound_tail + 1;
                    end
                end
            end
        end
    endtask

    localparam PHY_FRAMES = 1024;
    localparam PHY_BYTES  = 1 << 18;

    integer seen_index;

    always @(posedge clk_host) begin
        if (phy.out_head != phy.out_tail) begin
            seen_length = phy.out_length[phy.out_head % PHY_FRAMES];
            for (seen_index = 0; seen_index < seen_length && seen_index < 1600;
                 seen_index = seen_index + 1)
                seen[seen_index] = phy.out_bytes[(phy.out_start[phy.out_head % PHY_FRAMES] +
                                                  seen_index) % PHY_BYTES];
            phy.out_head = phy.out_head + 1;
            if (phy_link)
                take_card_frame;
            else if (seen16(12) == 16'h0806)
                $display("NOTE cable 255 0 %0d", host.cycle);
            else
                $display("NOTE cable %0d %0d %0d", seen[42], seen16(44), host.cycle);
        end

        host_in_valid <= 1'b0;
        host_in_last  <= 1'b0;
        if (inbound_head != inbound_tail) begin
            host_in_valid <= 1'b1;
            host_in_data  <= inbound[inbound_head % INBOUND][31:0];
            host_in_last  <= inbound[inbound_head % INBOUND][32];
            inbound_head = inbound_head + 1;
        end
    end

    // ------------------------------------------------- receive pins ----
    // The engine sees the PHY unless the bench drives a frame of its own.
    // RX_ER is raised by inverting RX_CTL in the falling half of one byte.
    reg  [3:0] inject_rxd  = 4'd0;
    reg        inject_ctl  = 1'b0;
    reg        error_gate  = 1'b0;

    assign rgmii_rxd    = inject_active ? inject_rxd : phy_rxd;
    assign rgmii_rx_ctl = (inject_active ? inject_ctl : phy_rx_ctl) ^ error_gate;

    // one line per frame that left the PHY, in host cycles
    reg     wire_busy  = 1'b0;
    integer wire_index = 0;
    integer wire_cuts  = 0;
    reg [63:0] wire_start;

    always @(posedge clk_host) begin
        if (!wire_busy && phy.state != 0) begin
            wire_busy  = 1'b1;
            wire_index = phy.rx_head;
            wire_cuts  = phy.rx_frames_cut;
            wire_start = host.cycle;
        end
        if (wire_busy && phy.rx_head != wire_index) begin
            $display("NOTE wire %0d %0d %0d %0d %0d", wire_type[wire_index % 1024],
                     wire_seq[wire_index % 1024], wire_start, host.cycle,
                     phy.rx_frames_cut != wire_cuts ? 7 : wire_flag[wire_index % 1024]);
            wire_busy = 1'b0;
        end
    end

    always @(posedge rgmii_rxc) begin
        if (phy.state == 2 && wire_flag[phy.rx_head % 1024] == FLAG_RXER &&
            phy.position == wire_byte[phy.rx_head % 1024] + 1) begin
            #1000;
            error_gate = 1'b1;
            @(negedge rgmii_rxc);
            #1000;
            error_gate = 1'b0;
        end
    end

    // The held frame starts with its SFD, without preamble, so that the SFD
    // is carried by the first rising RXC edge after the rx reset ends. Each
    // nibble is launched as the PHY model launches its own, PHY_LAUNCH after
    // the edge that carries it.
    localparam RX_HALF = 4000;

    integer    inject_index;
    reg [63:0] inject_start;
    reg [3:0]  inject_nibbles [0:3199];
    reg        inject_valid   [0:3199];

    task inject_nibble;
        input integer k;
        begin
            if (`PHY_LAUNCH < 0) begin
                #(RX_HALF + `PHY_LAUNCH);
                inject_rxd = inject_nibbles[k];
                inject_ctl = inject_valid[k];
                @(rgmii_rxc);
            end else begin
                @(rgmii_rxc);
                #(`PHY_LAUNCH);
                inject_rxd = inject_nibbles[k];
                inject_ctl = inject_valid[k];
            end
        end
    endtask

    always @(posedge engine.rst_rx)
        if (inject_ready)
            inject_hold = 1'b1;

    initial forever begin
        wait (inject_ready);
        inject_nibbles[0] = 4'h5;
        inject_nibbles[1] = 4'hD;
        inject_valid[0]   = 1'b1;
        inject_valid[1]   = 1'b1;
        for (inject_index = 0; inject_index < inject_length; inject_index = inject_index + 1) begin
            inject_nibbles[2 * inject_index + 2] = inject_bytes[inject_index][3:0];
            inject_nibbles[2 * inject_index + 3] = inject_bytes[inject_index][7:4];
            inject_valid[2 * inject_index + 2]   = 1'b1;
            inject_valid[2 * inject_index + 3]   = 1'b1;
        end
        for (inject_index = 2 * inject_length + 2; inject_index < 2 * inject_length + 4;
             inject_index = inject_index + 1) begin
            inject_nibbles[inject_index] = 4'h0;
            inject_valid[inject_index]   = 1'b0;
        end

        @(negedge engine.rst_rx);
        if (phy.state != 0 || phy.rx_head != phy.rx_tail) begin
            $display("ERROR %0d PHY busy when the held frame is due", core_cycle);
            errors = errors + 1;
        end
        inject_start = host.cycle;
        @(negedge rgmii_rxc);
        inject_active = 1'b1;
        inject_rxd    = phy_rxd;
        inject_ctl    = phy_rx_ctl;
        for (inject_index = 0; inject_index < 2 * inject_length + 4; inject_index = inject_index + 1)
            inject_nibble(inject_index);
        repeat (12) @(posedge rgmii_rxc);
        inject_active = 1'b0;
        inject_ready  = 1'b0;
        inject_hold   = 1'b0;
        $display("NOTE wire %0d %0d %0d %0d %0d", inject_type, inject_seq, inject_start, host.cycle,
                 FLAG_INJECT);
    end

    // PLL lock drops for a while, the clocks running on
    reg     unlock_request = 1'b0;
    integer unlock_which   = 0;
    integer unlock_ns      = 0;

    initial forever begin
        wait (unlock_request);
        unlock_request = 1'b0;
        // a relocked core PLL starts again from its static phases
        if (unlock_which & 1) begin
            lock_core = 1'b0;
            clocks.core_pll.restore_static_phase;
        end
        if (unlock_which & 2) lock_ctrl = 1'b0;
        #(unlock_ns * 1000);
        lock_core = 1'b1;
        lock_ctrl = 1'b1;
    end

    // ------------------------------------------------------------ events ----
    function [71:0] bit_pair;
        input [31:0] pair;
        begin
            bit_pair = 72'd0;
            if (pair[7:0] < 72)  bit_pair[pair[7:0]]  = 1'b1;
            if (pair[15:8] < 72) bit_pair[pair[15:8]] = 1'b1;
        end
    endfunction

    always @(event_toggle) begin
        case (event_code)
            8'd0: ;
            8'd3, 8'd4: $display("NOTE result back-pressure has no meaning at the pins");
            8'd5: begin
                if (event_arg0[0]) bank_a.add_data_fault(event_arg1[20:0], bit_pair(event_arg2));
                if (event_arg0[1]) bank_b.add_data_fault(event_arg1[20:0], bit_pair(event_arg2));
            end
            8'd6: begin
                if (event_arg0[0]) bank_a.set_stuck(event_arg1[20:0], event_arg2[20:0]);
                if (event_arg0[1]) bank_b.set_stuck(event_arg1[20:0], event_arg2[20:0]);
            end
            8'd7: begin
                if (event_arg0[0]) bank_a.set_bridge(event_arg1[4:0], event_arg2[4:0]);
                if (event_arg0[1]) bank_b.set_bridge(event_arg1[4:0], event_arg2[4:0]);
            end
            8'd8: begin
                if (event_arg0[0])
                    bank_a.set_corruption(event_arg1[20:0],
                                          event_arg2[31] ? 21'h1FFFFF : 21'd0,
                                          event_arg2[31] ? event_arg2[20:0] : 21'd0);
                if (event_arg0[1])
                    bank_b.set_corruption(event_arg1[20:0],
                                          event_arg2[31] ? 21'h1FFFFF : 21'd0,
                                          event_arg2[31] ? event_arg2[20:0] : 21'd0);
            end
            8'd9: begin
                if (event_arg0[0]) bank_a.clear_faults;
                if (event_arg0[1]) bank_b.clear_faults;
            end
            8'd12: begin
                rxc_held = 1'b1;
                phy.stop_clock;
            end
            8'd13: begin
                rxc_held = 1'b0;
                phy.start_clock;
            end
            8'd14: cable = event_arg0 != 0;
            8'd15: crc_errors_left = event_arg0;
            8'd17: send_arp_request;
            8'd18: rx_offset_ppm = $itor($signed(event_arg0));
            8'd19: begin
                unlock_which   = event_arg0;
                unlock_ns      = event_arg1;
                unlock_request = 1'b1;
            end
            8'd20: begin
                fault_kind   = event_arg0;
                fault_arg    = event_arg1;
                fault_frames = event_arg2;
            end
            8'd21: inject_armed = 1'b1;
            8'd22: begin
                drift_banks   = event_arg0;
                drift_ps      = event_arg1;
                drift_step_ns = event_arg2;
                drift_request = 1'b1;
            end
            default: begin
                $display("ERROR unknown event %0d", event_code);
                errors = errors + 1;
            end
        endcase
    end

    // ---------------------------------------------------------- checks ----
    wire [31:0] in_flight;

    core_hold_monitor holds (
        .clk           (clk_core),
        .rst           (engine.rst_core),
        .stamp         (host.cycle),
        .rx_ready      (engine.core_rx_ready),
        .lane_in_ready ({engine.core.half_b.seed_lane.in_ready, engine.core.half_b.whole_lane.in_ready,
                         engine.core.half_a.seed_lane.in_ready, engine.core.half_a.whole_lane.in_ready}),
        .res_ready     (engine.core.res_ready),
        .reply_ready   (engine.core.reply_ready),
        .reply_valid   (engine.core.reply_valid),
        .tx_valid      (engine.core_tx_valid),
        .ld_ready      (engine.core.ld_ready),
        .mnt_valid     ({engine.core.mnt_valid_b, engine.core.mnt_valid_a}),
        .tbl_valid     (engine.core.tbl_valid),
        .creg_ack      (engine.creg_ack),
        .req_ready     ({engine.core.half_b.req_ready, engine.core.half_a.req_ready}),
        .admitted      (engine.core.ev_read_admitted),
        .released      (engine.core.release_pulse),
        .in_flight     (in_flight)
    );

    reset_window #(.NAME("core")) core_window (
        .rst (engine.rst_core), .stamp (host.cycle), .in_flight (in_flight));
    reset_window #(.NAME("core_global")) core_global_window (
        .rst (engine.rst_core_global), .stamp (host.cycle), .in_flight (in_flight));
    reset_window #(.NAME("ctrl")) ctrl_window (
        .rst (engine.rst_ctrl), .stamp (host.cycle), .in_flight (in_flight));
    reset_window #(.NAME("rx")) rx_window (
        .rst (engine.rst_rx), .stamp (host.cycle), .in_flight (in_flight));
    reset_window #(.NAME("tx")) tx_window (
        .rst (engine.rst_tx), .stamp (host.cycle), .in_flight (in_flight));

    frame_log #(.NAME("core_in")) core_in_log (
        .clk (clk_core), .rst (engine.rst_core), .stamp (host.cycle),
        .data (engine.core_rx_data), .last (engine.core_rx_last),
        .valid (engine.core_rx_valid), .ready (engine.core_rx_ready));

    frame_log #(.NAME("core_out")) core_out_log (
        .clk (clk_core), .rst (engine.rst_core), .stamp (host.cycle),
        .data (engine.core_tx_data), .last (engine.core_tx_last),
        .valid (engine.core_tx_valid), .ready (engine.core_tx_ready));

    frame_log #(.NAME("ctrl_out")) ctrl_out_log (
        .clk (clk_ctrl), .rst (engine.rst_ctrl), .stamp (host.cycle),
        .data (engine.ctrl_tx_data), .last (engine.ctrl_tx_last),
        .valid (engine.ctrl_tx_valid), .ready (engine.ctrl_tx_ready));

    // ctrl ports, held in the ctrl reset and open in the first cycle after it
    reg ctrl_before = 1'b1;

    always @(posedge clk_ctrl) begin
        if (engine.rst_ctrl && (engine.ctrl_rx_ready || engine.ctrl_tx_valid)) begin
            $display("ERROR %0d cmd_ready or rep_valid high in ctrl reset", core_cycle);
            errors = errors + 1;
        end
        if (ctrl_before && !engine.rst_ctrl && !engine.ctrl_rx_ready) begin
            $display("ERROR %0d cmd_ready low in the first cycle after the ctrl reset", core_cycle);
            errors = errors + 1;
        end
        ctrl_before <= engine.rst_ctrl;
    end

    // Nothing is committed to the receive FIFOs after the first rx reset
    // cycle, in which a commit already issued still completes.
    integer rx_reset_edges = 0;

    always @(posedge clk_rx) begin
        if (rx_reset_edges >= 2 && (engine.eth.rx_core_commit || engine.eth.rx_ctrl_commit)) begin
            $display("ERROR %0d receive FIFO commit in rx reset", core_cycle);
            errors = errors + 1;
        end
        rx_reset_edges = engine.rst_rx ? rx_reset_edges + 1 : 0;
    end

    // The transmit pins go idle in a tx reset, and the queue writers see the
    // reset two of their cycles late, so each gets a margin for its
    // synchronizer. A frame offered across the end of the reset must be
    // taken within that margin.
    localparam TX_MARGIN = 5;

    integer tx_reset_edges = 0;

    always @(posedge clk_tx) begin
        if (tx_reset_edges >= 4 && rgmii_tx_ctl) begin
            $display("ERROR %0d TX_CTL high in tx reset", core_cycle);
            errors = errors + 1;
        end
        tx_reset_edges = engine.rst_tx ? tx_reset_edges + 1 : 0;
    end

    // A tx reset may cut a frame in its preamble, which the PHY model takes
    // for a malformed frame. Such cuts are counted here, and the checker lets
    // the PHY's report of each one pass.
    integer tx_enable_bytes = 0;
    integer preamble_cuts   = 0;

    always @(posedge rgmii_txc) begin
        #(2000);
        if (rgmii_tx_ctl) begin
            tx_enable_bytes = tx_enable_bytes + 1;
        end else begin
            if (tx_enable_bytes > 0 && tx_enable_bytes < 8 && tx_reset_edges > 0) begin
                preamble_cuts = preamble_cuts + 1;
                $display("NOTE tx frame cut in the preamble at %0d", host.cycle);
            end
            tx_enable_bytes = 0;
        end
    end

    integer core_writer_held  = 0;
    integer core_writer_after = -1;
    integer ctrl_writer_held  = 0;
    integer ctrl_writer_after = -1;

    always @(posedge clk_core) begin
        if (core_writer_held >= TX_MARGIN && engine.core_tx_ready) begin
            $display("ERROR %0d core_tx_ready high in tx reset", core_cycle);
            errors = errors + 1;
        end
        if (core_writer_after >= 0) begin
            if (!engine.core_tx_valid || engine.rst_core) begin
                core_writer_after = -1;
            end else if (engine.core_tx_ready) begin
                $display("NOTE first tx core %0d %0d", host.cycle, core_writer_after);
                core_writer_after = -1;
            end else if (core_writer_after >= TX_MARGIN) begin
                $display("ERROR %0d core_tx_ready still low after the tx reset", core_cycle);
                errors = errors + 1;
                core_writer_after = -1;
            end else begin
                core_writer_after = core_writer_after + 1;
            end
        end
        if (engine.rst_tx)
            core_writer_held = core_writer_held + 1;
        else if (core_writer_held > 0) begin
            core_writer_held  = 0;
            core_writer_after = engine.core_tx_valid && !engine.core_tx_ready ? 0 : -1;
        end
    end

    always @(posedge clk_ctrl) begin
        if (ctrl_writer_held >= TX_MARGIN && engine.ctrl_tx_ready) begin
            $display("ERROR %0d ctrl_tx_ready high in tx reset", core_cycle);
            errors = errors + 1;
        end
        if (ctrl_writer_after >= 0) begin
            if (!engine.ctrl_tx_valid || engine.rst_ctrl) begin
                ctrl_writer_after = -1;
            end else if (engine.ctrl_tx_ready) begin
                $display("NOTE first tx ctrl %0d %0d", host.cycle, ctrl_writer_after);
                ctrl_writer_after = -1;
            end else if (ctrl_writer_after >= TX_MARGIN) begin
                $display("ERROR %0d ctrl_tx_ready still low after the tx reset", core_cycle);
                errors = errors + 1;
                ctrl_writer_after = -1;
            end else begin
                ctrl_writer_after = ctrl_writer_after + 1;
            end
        end
        if (engine.rst_tx)
            ctrl_writer_held = ctrl_writer_held + 1;
        else if (ctrl_writer_held > 0) begin
            ctrl_writer_held  = 0;
            ctrl_writer_after = engine.ctrl_tx_valid && !engine.ctrl_tx_ready ? 0 : -1;
        end
    end

    always @(posedge clk_core)
        if (core_cycle == 24) begin
            bank_a.armed = 1'b1;
            bank_b.armed = 1'b1;
        end

    always @(posedge programn_drive)
        $display("NOTE %0d PROGRAMN driven low", core_cycle);

    // ------------------------------------------------------------ boot log ----
    // Every change of the log is reported with whether the control unit has
    // sent a reply since its last reset, so the checker can place the
    // confirmation of the update image after its first reply.
    localparam [23:0] LOG_BASE = 24'h7FE100;

    reg [95:0] log_seen;
    reg [95:0] log_now;
    reg        log_ready   = 1'b0;
    reg        reply_taken = 1'b0;
    integer    log_byte;

    task read_log;
        begin
            for (log_byte = 0; log_byte < 12; log_byte = log_byte + 1)
                log_now[95 - 8 * log_byte -: 8] = flash.mem[LOG_BASE + log_byte];
        end
    endtask

    always @(posedge clk_ctrl)
        if (engine.rst_ctrl)
            reply_taken <= 1'b0;
        else if (engine.ctrl_tx_valid && engine.ctrl_tx_ready && engine.ctrl_tx_last)
            reply_taken <= 1'b1;

    // The select rises at time zero, before the model and any preload have
    // filled the array, so the first reading waits for both.
    initial begin
        #2;
        read_log;
        log_seen  = log_now;
        log_ready = 1'b1;
    end

    // The model executes a command on the rising select, so the log is read
    // just after it.
    always @(posedge flash_cs_n) begin
        #1;
        read_log;
        if (log_ready && log_now != log_seen) begin
            $display("NOTE flash log %0d %0d %024x %024x", host.cycle, reply_taken, log_seen,
                     log_now);
            log_seen = log_now;
        end
    end

    // link LED before the first link
    reg phy_link_seen = 1'b0;
    reg led_reported  = 1'b0;

    always @(posedge clk_core) begin
        if (phy_link)
            phy_link_seen <= 1'b1;
        else if (!phy_link_seen && !led_reported && status_led[0] === 1'b1) begin
            $display("ERROR %0d link LED lit before the PHY reported a link", core_cycle);
            errors = errors + 1;
            led_reported <= 1'b1;
        end
    end

    // -------------------------------------------------------------- end ----
    reg [63:0] max_cycles;
    reg [8*256-1:0] image;

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd4000000;
    end

    // Backdoor images of the index for the cases that do not test its load;
    // the scan of a real LOAD_CLOSE still sets INDEX_VALID.
    initial begin
        #1;
        if ($value$plusargs("sram_image=%s", image)) begin
            bank_a.preload(image);
            bank_b.preload(image);
        end
        if ($value$plusargs("jump_image=%s", image))
            $readmemh(image, engine.core.tables.jump_table);
        if ($value$plusargs("super_image=%s", image))
            $readmemh(image, engine.core.tables.super_table);
        if ($value$plusargs("flash_image=%s", image))
            flash.preload(image);
    end

    always @(posedge clk_core) begin
        if (host_done || core_cycle >= max_cycles) begin
            if (!host_done) begin
                $display("ERROR %0d simulation cycle limit", core_cycle);
                errors = errors + 1;
            end
            capture_a.finish;
            capture_b.finish;
            errors = errors + bank_a.errors + bank_b.errors + phy.errors - preamble_cuts +
                     management.errors + flash.errors + holds.errors + capture_a.errors +
                     capture_b.errors;
            if (inject_ready || inject_armed) begin
                $display("ERROR held frame never sent");
                errors = errors + 1;
            end
            $display("NOTE sram_a reads %0d writes %0d faulted %0d before reset %0d",
                     bank_a.reads_done, bank_a.writes_done, bank_a.faulted_loads,
                     bank_a.early_errors);
            $display("NOTE sram_b reads %0d writes %0d faulted %0d before reset %0d",
                     bank_b.reads_done, bank_b.writes_done, bank_b.faulted_loads,
                     bank_b.early_errors);
            $display("NOTE phy frames in %0d cut %0d out %0d bad %0d, mdio reads %0d",
                     phy.rx_frames_sent, phy.rx_frames_cut, phy.tx_frames, phy.tx_fcs_errors,
                     management.reads);
            $display("NOTE ARP replies %0d", arp_replies);
            $display("NOTE flash programs %0d erases %0d refused %0d", flash.programs,
                     flash.erases, flash.refused);
            $display("DONE cycles %0d errors %0d host_failed %0d", core_cycle, errors,
                     host_failed);
            $finish;
        end
    end

endmodule
