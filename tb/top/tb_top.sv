// ============================================================================
// tb_top.sv : engine through RGMII with host, PHY, SRAMs and flash
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

`ifndef CAPTURE_PHASE_A
`define CAPTURE_PHASE_A 1641
`endif
`ifndef CAPTURE_PHASE_B
`define CAPTURE_PHASE_B 1641
`endif
`ifndef ENGINE_PARAMETERS
`define ENGINE_PARAMETERS
`endif
`ifndef RX_PPM
`define RX_PPM 100
`endif

module tb_top;

    localparam CORE_PERIOD = 15000;
    localparam CTRL_PERIOD = 20000;
    localparam TX_PERIOD   = 8000;
    localparam HOST_PERIOD = 8000;

    localparam [47:0] CARD_MAC  = 48'h02_46_4D_49_00_01;
    localparam [31:0] CARD_IP   = 32'hC0A8_010A;
    localparam [15:0] CARD_PORT = 16'd7400;
    localparam [47:0] HOST_MAC  = 48'h02_00_5E_10_00_02;
    localparam [31:0] HOST_IP   = 32'hC0A8_0102;
    localparam [15:0] HOST_PORT = 16'd5400;

    // ----------------------------------------------------------- clocks ----
    // core, sram and capture come from one PLL, ctrl and tx from another
    reg clk_core      = 1'b1;
    reg clk_sram      = 1'b1;
    reg clk_capture_a = 1'b0;
    reg clk_capture_b = 1'b0;
    reg clk_ctrl      = 1'b1;
    reg clk_tx        = 1'b1;
    reg clk_host      = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = !clk_core;
    always #(CORE_PERIOD / 4) clk_sram = !clk_sram;
    always #(CTRL_PERIOD / 2) clk_ctrl = !clk_ctrl;
    always #(TX_PERIOD / 2)   clk_tx   = !clk_tx;
    always #(HOST_PERIOD / 2 + 1) clk_host = !clk_host;

    initial begin
        #(`CAPTURE_PHASE_A % CORE_PERIOD);
        forever begin
            clk_capture_a = 1'b1;
            #(CORE_PERIOD / 2);
            clk_capture_a = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    initial begin
        #(`CAPTURE_PHASE_B % CORE_PERIOD);
        forever begin
            clk_capture_b = 1'b1;
            #(CORE_PERIOD / 2);
            clk_capture_b = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    reg [63:0] core_cycle = 64'd0;
    always @(posedge clk_core) core_cycle <= core_cycle + 64'd1;

    // PLL locks, the rx PLL following RXC
    reg lock_core = 1'b0;
    reg lock_ctrl = 1'b0;
    reg lock_rx   = 1'b0;

    initial begin
        #(2000000);
        lock_core = 1'b1;
        lock_ctrl = 1'b1;
    end

    wire rgmii_rxc;
    time rxc_seen = 0;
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

    // The rx PLL output stands in phase with RXC, as the PLL phase makes
    // the sampling point a whole number of periods after the RXC edge.
    wire clk_rx = rgmii_rxc;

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
        .IMAGE (0)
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
        .lock_rx         (lock_rx),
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
    sram_model #(
        .NAME          ("sram_a"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN),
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
        .dq       (sram_a_dq)
    );

    sram_model #(
        .NAME          ("sram_b"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN),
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
        .dq       (sram_b_dq)
    );

    rgmii_phy phy (
        .rxc    (rgmii_rxc),
        .rxd    (rgmii_rxd),
        .rx_ctl (rgmii_rx_ctl),
        .txc    (rgmii_txc),
        .txd    (rgmii_txd),
        .tx_ctl (rgmii_tx_ctl)
    );

    mdio_phy management (
        .mdc     (mdc),
        .mdio    (mdio),
        .reset_n (phy_reset_n)
    );

    qspi_flash flash (
        .cs_n (flash_cs_n),
        .sck  (flash_clk),
        .dq   (flash_dq)
    );

    // ----------------------------------------------------- PHY behaviour ----
    // The PHY starts RXC a little after its reset ends and reports the link
    // once auto-negotiation would have finished. The cable can be pulled.
    reg  cable     = 1'b1;
    reg  rxc_held  = 1'b0;
    time phy_up_at = 0;

    initial forever begin
        #(1000000);
        if (!phy_reset_n || !cable) begin
            if (phy.clock_on) phy.stop_clock;
            management.set_link(1'b0);
            phy_up_at = 0;
        end else if (phy_up_at == 0) begin
            phy_up_at = $time;
        end else if ($time - phy_up_at >= 10000000 && !phy.clock_on && !rxc_held) begin
            phy.start_clock;
            management.set_link(1'b1);
        end
    end

    initial phy.set_ppm(`RX_PPM);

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

    // Pad to 60 bytes, append the FCS and queue the frame at the PHY.
    task send_frame;
        integer i;
        integer first;
        reg [31:0] crc;
        begin
            while (frame_length < 60) begin
                frame[frame_length] = 8'd0;
                frame_length = frame_length + 1;
            end
            crc = 32'hFFFFFFFF;
            for (i = 0; i < frame_length; i = i + 1)
                crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            if (crc_errors_left > 0) begin
                crc = crc ^ 32'h0001_0000;
                crc_errors_left = crc_errors_left - 1;
                $display("NOTE %0d frame sent with a bad FCS", core_cycle);
            end
            frame[frame_length]     = crc[7:0];
            frame[frame_length + 1] = crc[15:8];
            frame[frame_length + 2] = crc[23:16];
            frame[frame_length + 3] = crc[31:24];
            frame_length = frame_length + 4;
            first = phy.rx_byte_top;
            for (i = 0; i < frame_length; i = i + 1)
                phy.queue_byte(frame[i]);
            phy.queue_frame(first, frame_length);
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
        host_out_ready <= phy.queue_room(1600);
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
            take_card_frame;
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
            8'd18: phy.set_ppm(event_arg0);
            default: begin
                $display("ERROR unknown event %0d", event_code);
                errors = errors + 1;
            end
        endcase
    end

    // ---------------------------------------------------------- checks ----
    always @(posedge clk_core)
        if (core_cycle == 24) begin
            bank_a.armed = 1'b1;
            bank_b.armed = 1'b1;
        end

    always @(posedge programn_drive)
        $display("NOTE %0d PROGRAMN driven low", core_cycle);

    // -------------------------------------------------------------- end ----
    reg [63:0] max_cycles;
    reg [8*256-1:0] image;

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd4000000;
    end

    initial begin
        #1;
        if ($value$plusargs("sram_image=%s", image)) begin
            bank_a.preload(image);
            bank_b.preload(image);
        end
        if ($value$plusargs("flash_image=%s", image))
            flash.preload(image);
    end

    always @(posedge clk_core) begin
        if (host_done || core_cycle >= max_cycles) begin
            if (!host_done) begin
                $display("ERROR %0d simulation cycle limit", core_cycle);
                errors = errors + 1;
            end
            errors = errors + bank_a.errors + bank_b.errors + phy.errors + management.errors +
                     flash.errors;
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
            $display("DONE cycles %0d errors %0d host_failed %0d", core_cycle, errors,
                     host_failed);
            $finish;
        end
    end

endmodule
