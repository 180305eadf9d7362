// ============================================================================
// tb_fmi_eth.sv : unit testbench for the Ethernet MAC
// ============================================================================
`timescale 1ps/1ps

module tb_fmi_eth;
`include "rx_cases.svh"

    // ==================================================================
    // Clocks and resets
    // ==================================================================
    // clk_rx runs 100 ppm slow against the other clocks. Every delay is
    // rounded to the 1 ps precision, so the edges are placed on an
    // accumulated time and the half periods alternate between 4000 and
    // 4001 ps.
    localparam realtime RX_HALF = 4000.4;

    logic    clk_rx = 0, clk_tx = 0, clk_core = 0, clk_ctrl = 0;
    bit      rx_running = 1;
    realtime rx_edge = 0;

    always begin
        rx_edge = rx_edge + RX_HALF;
        #(rx_edge - $realtime);
        if (rx_running) clk_rx = ~clk_rx;
    end
    always #4000  clk_tx   = ~clk_tx;
    always #7500  clk_core = ~clk_core;
    always #10000 clk_ctrl = ~clk_ctrl;

    logic rst_rx = 1, rst_tx = 1, rst_core = 1, rst_ctrl = 1, rst_global = 1;

    // ==================================================================
    // Device under test
    // ==================================================================
    localparam [47:0] CARD_MAC  = 48'h02_00_00_00_74_00;
    localparam [31:0] CARD_IP   = {8'd10, 8'd0, 8'd0, 8'd2};
    localparam [15:0] CARD_PORT = 16'd7400;
    localparam [47:0] HOST_MAC  = 48'h02_00_00_00_00_01;
    localparam [31:0] HOST_IP   = {8'd10, 8'd0, 8'd0, 8'd1};
    localparam [15:0] HOST_PORT = 16'd5555;
    localparam [47:0] OTHER_MAC  = 48'h02_00_00_00_00_09;
    localparam [31:0] OTHER_IP   = {8'd10, 8'd0, 8'd0, 8'd9};
    localparam [15:0] OTHER_PORT = 16'd6000;

    logic [3:0]  rgmii_rxd = 0;
    logic        rgmii_rx_ctl = 0;
    wire         rgmii_txc;
    wire  [3:0]  rgmii_txd;
    wire         rgmii_tx_ctl;
    wire  [31:0] core_rx_data;
    wire         core_rx_last, core_rx_valid;
    logic        core_rx_ready = 0;
    logic [31:0] core_tx_data = 0;
    logic        core_tx_last = 0, core_tx_valid = 0;
    wire         core_tx_ready;
    wire  [31:0] ctrl_rx_data;
    wire         ctrl_rx_last, ctrl_rx_valid;
    logic        ctrl_rx_ready = 0;
    logic [31:0] ctrl_tx_data = 0;
    logic        ctrl_tx_last = 0, ctrl_tx_valid = 0;
    wire         ctrl_tx_ready;
    wire         ctrl_tx_drained;
    logic        link_up = 1;
    wire ev_rx_frame, ev_rx_crc_error, ev_rx_drop_fifo, ev_rx_drop_other;
    wire ev_tx_frame, ev_tx_discard_reset, ev_tx_drop_link;

    wire clk_rx_buffered;
    DCCA rx_buffer (.CLKI (clk_rx), .CE (1'b1), .CLKO (clk_rx_buffered));

    fmi_eth dut (
        .clk_rx (clk_rx_buffered), .clk_tx (clk_tx), .clk_core (clk_core), .clk_ctrl (clk_ctrl),
        .rst_rx (rst_rx), .rst_tx (rst_tx), .rst_core (rst_core), .rst_ctrl (rst_ctrl),
        .rst_global (rst_global),
        .rgmii_rxc (clk_rx), .rgmii_rxd (rgmii_rxd), .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc (rgmii_txc), .rgmii_txd (rgmii_txd), .rgmii_tx_ctl (rgmii_tx_ctl),
        .core_rx_data (core_rx_data), .core_rx_last (core_rx_last),
        .core_rx_valid (core_rx_valid), .core_rx_ready (core_rx_ready),
        .core_tx_data (core_tx_data), .core_tx_last (core_tx_last),
        .core_tx_valid (core_tx_valid), .core_tx_ready (core_tx_ready),
        .ctrl_rx_data (ctrl_rx_data), .ctrl_rx_last (ctrl_rx_last),
        .ctrl_rx_valid (ctrl_rx_valid), .ctrl_rx_ready (ctrl_rx_ready),
        .ctrl_tx_data (ctrl_tx_data), .ctrl_tx_last (ctrl_tx_last),
        .ctrl_tx_valid (ctrl_tx_valid), .ctrl_tx_ready (ctrl_tx_ready), .ctrl_tx_drained (ctrl_tx_drained),
        .cfg_mac (CARD_MAC), .cfg_ip (CARD_IP), .cfg_port (CARD_PORT), .link_up (link_up),
        .ev_rx_frame (ev_rx_frame), .ev_rx_crc_error (ev_rx_crc_error),
        .ev_rx_drop_fifo (ev_rx_drop_fifo), .ev_rx_drop_other (ev_rx_drop_other),
        .ev_tx_frame (ev_tx_frame), .ev_tx_discard_reset (ev_tx_discard_reset),
        .ev_tx_drop_link (ev_tx_drop_link)
    );

    // ==================================================================
    // Case data
    // ==================================================================
    logic [7:0]  rx_bytes [0:RX_BYTES-1];
    logic [31:0] rx_words [0:RX_WORDS-1];
    logic [31:0] rx_table [0:FRAME_CASES*5-1];
    string       case_dir;
    string       capture_path;
    integer      capture_file;
    int          errors = 0;

    function automatic int case_offset(int c); return rx_table[c*5];     endfunction
    function automatic int case_length(int c); return rx_table[c*5 + 1]; endfunction
    function automatic int case_words(int c);  return rx_table[c*5 + 3]; endfunction
    function automatic int case_kind(int c);   return rx_table[c*5 + 4]; endfunction
    function automatic logic [31:0] case_word(int c, int i); return rx_words[rx_table[c*5 + 2] + i]; endfunction

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // ==================================================================
    // Reference CRC and checksum
    // ==================================================================
    function automatic logic [31:0] crc_reference(input logic [7:0] data [], input int length);
        logic [31:0] crc = 32'hFFFFFFFF;
        logic [7:0]  value;
        for (int i = 0; i < length; i++) begin
            value = data[i];
            for (int b = 0; b < 8; b++)
                crc = (crc >> 1) ^ (((crc[0] ^ value[b]) != 0) ? 32'hEDB88320 : 32'h0);
        end
        return ~crc;
    endfunction

    // ==================================================================
    // Event counters
    // ==================================================================
    int n_rx_frame = 0, n_rx_crc = 0, n_rx_fifo = 0, n_rx_other = 0;
    int n_tx_frame = 0, n_tx_discard = 0, n_tx_link = 0;

    always @(posedge clk_ctrl) begin
        n_rx_frame   += ev_rx_frame;
        n_rx_crc     += ev_rx_crc_error;
        n_rx_fifo    += ev_rx_drop_fifo;
        n_rx_other   += ev_rx_drop_other;
        n_tx_frame   += ev_tx_frame;
        n_tx_discard += ev_tx_discard_reset;
        n_tx_link    += ev_tx_drop_link;
    end

    // ==================================================================
    // PHY side: receive driver
    // ==================================================================
    task automatic phy_byte(input logic [7:0] value, input bit dv, input bit er);
        @(posedge clk_rx); #600;
        rgmii_rxd = value[3:0]; rgmii_rx_ctl = dv;
        @(negedge clk_rx); #600;
        rgmii_rxd = value[7:4]; rgmii_rx_ctl = dv ^ er;
    endtask

    // error_at and cut_at are byte indices after the SFD, -1 for none
    task automatic phy_send(input int c, input int error_at = -1, input int cut_at = -1);
        for (int i = 0; i < 7; i++) phy_byte(8'h55, 1, 0);
        phy_byte(8'hD5, 1, 0);
        for (int i = 0; i < case_length(c); i++) begin
            if (i == cut_at) break;
            phy_byte(rx_bytes[case_offset(c) + i], 1, i == error_at);
        end
        for (int i = 0; i < 12; i++) phy_byte(8'h00, 0, 0);
    endtask

    // ==================================================================
    // Core and ctrl receive sinks
    // ==================================================================
    int  core_expect[$];
    int  ctrl_expect[$];
    int  core_ready_mode = 0;
    int  ctrl_ready_mode = 0;
    // 1 allows frames to go missing up to the next match, 2 until cleared
    int  core_skip_ok = 0;
    int  ctrl_skip_ok = 0;
    int  core_skipped = 0, ctrl_skipped = 0;
    int  core_received = 0, ctrl_received = 0;
    logic [31:0] core_frame[$];
    logic [31:0] ctrl_frame[$];

    function automatic bit frame_matches(int c, bit ctrl);
        int size = ctrl ? ctrl_frame.size() : core_frame.size();
        if (size != case_words(c)) return 0;
        for (int i = 0; i < size; i++)
            if ((ctrl ? ctrl_frame[i] : core_frame[i]) !== case_word(c, i)) return 0;
        return 1;
    endfunction

    task automatic match_core();
        core_received++;
        while (core_expect.size() > 0 && !frame_matches(core_expect[0], 0) && core_skip_ok) begin
            void'(core_expect.pop_front());
            core_skipped++;
        end
        if (core_expect.size() == 0)
            fail($sformatf("core stream delivered an unexpected frame of %0d words", core_frame.size()));
        else if (!frame_matches(core_expect[0], 0))
            fail($sformatf("core stream frame differs from case %0d", core_expect[0]));
        else begin
            void'(core_expect.pop_front());
            if (core_skip_ok == 1) core_skip_ok = 0;
        end
        core_frame.delete();
    endtask

    task automatic match_ctrl();
        ctrl_received++;
        while (ctrl_expect.size() > 0 && !frame_matches(ctrl_expect[0], 1) && ctrl_skip_ok) begin
            void'(ctrl_expect.pop_front());
            ctrl_skipped++;
        end
        if (ctrl_expect.size() == 0)
            fail($sformatf("ctrl stream delivered an unexpected frame of %0d words", ctrl_frame.size()));
        else if (!frame_matches(ctrl_expect[0], 1))
            fail($sformatf("ctrl stream frame differs from case %0d", ctrl_expect[0]));
        else begin
            void'(ctrl_expect.pop_front());
            if (ctrl_skip_ok == 1) ctrl_skip_ok = 0;
        end
        ctrl_frame.delete();
    endtask

    function automatic bit ready_draw(int mode);
        case (mode)
            0: return 1;
            1: return ($urandom % 4) != 0;
            default: return 0;
        endcase
    endfunction

    always @(posedge clk_core) begin
        if (rst_core) begin
            if (core_frame.size() > 0) core_skip_ok = 1;
            core_frame.delete();
        end else if (core_rx_valid && core_rx_ready) begin
            core_frame.push_back(core_rx_data);
            if (core_rx_last)
                match_core();
        end
        core_rx_ready <= ready_draw(core_ready_mode);
    end

    always @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            if (ctrl_frame.size() > 0) ctrl_skip_ok = 1;
            ctrl_frame.delete();
        end else if (ctrl_rx_valid && ctrl_rx_ready) begin
            ctrl_frame.push_back(ctrl_rx_data);
            if (ctrl_rx_last)
                match_ctrl();
        end
        ctrl_rx_ready <= ready_draw(ctrl_ready_mode);
    end

    // ==================================================================
    // Core and ctrl transmit sources
    // ==================================================================
    // Payload word i of a frame is {tag, i}. Core tags start at 16'h1000,
    // ctrl tags at 16'h2000.
    int  tx_core_tags[$], tx_core_sizes[$];
    int  tx_ctrl_tags[$], tx_ctrl_sizes[$];
    int  core_tag = 16'h1000, ctrl_tag = 16'h2000;
    bit  source_gaps = 0;

    // Handshakes and resets as the DUT saw them at the edge. The senders read
    // these and change valid 1 ps after the edge, never at it, so the outcome
    // does not depend on the order in which a simulator resumes them. A send
    // started at an edge, after a reset ends or a wait on another clock,
    // offers its first word at the next edge.
    bit  core_tx_taken, core_reset_seen;
    bit  ctrl_tx_taken, ctrl_reset_seen;

    always @(posedge clk_core) begin
        core_tx_taken   <= core_tx_valid && core_tx_ready;
        core_reset_seen <= rst_core;
    end

    always @(posedge clk_ctrl) begin
        ctrl_tx_taken   <= ctrl_tx_valid && ctrl_tx_ready;
        ctrl_reset_seen <= rst_ctrl;
    end

    task automatic core_send(input int words);
        int tag = core_tag++;
        int i = 0;
        #1;
        while (i < words) begin
            core_tx_valid = 1;
            core_tx_data  = {tag[15:0], i[15:0]};
            core_tx_last  = i == words - 1;
            @(posedge clk_core);
            #1;
            if (core_reset_seen) begin
                core_tx_valid = 0;
                return;
            end
            if (core_tx_taken) begin
                i++;
                if (source_gaps && ($urandom % 3) == 0) begin
                    core_tx_valid = 0;
                    @(posedge clk_core);
                    #1;
                end
            end
        end
        core_tx_valid = 0;
        core_tx_last  = 0;
        if (words <= 368) begin
            tx_core_tags.push_back(tag);
            tx_core_sizes.push_back(words);
        end
    endtask

    task automatic ctrl_send(input int words);
        int tag = ctrl_tag++;
        int i = 0;
        #1;
        while (i < words) begin
            ctrl_tx_valid = 1;
            ctrl_tx_data  = {tag[15:0], i[15:0]};
            ctrl_tx_last  = i == words - 1;
            @(posedge clk_ctrl);
            #1;
            if (ctrl_reset_seen) begin
                ctrl_tx_valid = 0;
                return;
            end
            if (ctrl_tx_taken) begin
                i++;
                if (source_gaps && ($urandom % 3) == 0) begin
                    ctrl_tx_valid = 0;
                    @(posedge clk_ctrl);
                    #1;
                end
            end
        end
        ctrl_tx_valid = 0;
        ctrl_tx_last  = 0;
        tx_ctrl_tags.push_back(tag);
        tx_ctrl_sizes.push_back(words);
    endtask

    // ==================================================================
    // ctrl queue drained flag
    // ==================================================================
    // While watched, each ctrl frame is kept from the edge that takes its
    // first word to its end on the wire, and the flag at every ctrl edge.
    bit     drain_watch = 0;
    bit     ctrl_word_first = 1;
    longint drain_taken[$];
    longint drain_sent[$];
    longint drain_sample_time[$];
    int     drain_sample_value[$];

    always @(posedge clk_ctrl) begin
        if (drain_watch) begin
            drain_sample_time.push_back($time);
            drain_sample_value.push_back(ctrl_tx_drained);
            if (ctrl_tx_valid && ctrl_tx_ready && ctrl_word_first)
                drain_taken.push_back($time);
        end
        if (rst_ctrl)
            ctrl_word_first = 1;
        else if (ctrl_tx_valid && ctrl_tx_ready)
            ctrl_word_first = ctrl_tx_last;
    end

    task automatic expect_flag(input string step, input bit want);
        if (ctrl_tx_drained !== want)
            fail($sformatf("%s: ctrl_tx_drained %b, expected %b", step, ctrl_tx_drained, want));
        else
            $display("  %-28s drained %b", step, want);
    endtask

    // The flag must be low at every edge after a frame was taken until the
    // wire monitor has seen the frame end, and high again within DRAIN_LATE
    // of the last end. The return crosses from tx to ctrl in a handshake,
    // which takes up to about 10 ctrl cycles.
    localparam longint DRAIN_LATE = 600000;

    task automatic check_drain_windows(input string step);
        longint last_end = 0, risen = -1;
        int low_edges = 0;
        if (drain_taken.size() != drain_sent.size() || drain_taken.size() == 0)
            fail($sformatf("%s: %0d ctrl frames taken, %0d seen on the wire", step,
                           drain_taken.size(), drain_sent.size()));
        for (int f = 0; f < drain_sent.size(); f++)
            if (drain_sent[f] > last_end) last_end = drain_sent[f];
        for (int s = 0; s < drain_sample_time.size(); s++) begin
            longint at = drain_sample_time[s];
            bit busy = 0;
            for (int f = 0; f < drain_taken.size() && f < drain_sent.size(); f++)
                if (drain_taken[f] < at && at < drain_sent[f]) busy = 1;
            if (busy) begin
                low_edges++;
                if (drain_sample_value[s] != 0)
                    fail($sformatf("%s: ctrl_tx_drained high at %0t with a ctrl frame unsent",
                                   step, at));
            end
            if (at > last_end && risen < 0 && drain_sample_value[s] == 1) risen = at;
        end
        if (risen < 0 || risen > last_end + DRAIN_LATE)
            fail($sformatf("%s: ctrl_tx_drained not high within %0d ns of the last frame",
                           step, DRAIN_LATE / 1000));
        else
            $display("  %-28s %0d edges low, high %0d ns after the last frame", "drained flag",
                     low_edges, (risen - last_end) / 1000);
        drain_taken.delete(); drain_sent.delete();
        drain_sample_time.delete(); drain_sample_value.delete();
    endtask

    // ==================================================================
    // PHY side: transmit receiver and checks
    // ==================================================================
    logic [7:0]  wire_bytes[$];
    logic [3:0]  low_nibble;
    logic        low_ctl;
    int          idle_bytes = 100;
    int          arp_expected = 0;
    int          wire_udp = 0, wire_arp = 0;
    int          tx_skipped = 0;
    int          wire_cut = 0;
    bit          wire_cut_ok = 0;
    bit          tx_skip_ok = 0;
    logic [47:0] expect_peer_mac = HOST_MAC;
    logic [31:0] expect_peer_ip = HOST_IP;
    logic [15:0] expect_peer_port = HOST_PORT;

    always @(posedge rgmii_txc) begin
        #1000;
        low_nibble = rgmii_txd;
        low_ctl    = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #1000;
        if (low_ctl !== rgmii_tx_ctl)
            fail("TX_CTL differs between the two halves of a byte");
        if (low_ctl === 1'b1) begin
            if (wire_bytes.size() == 0 && idle_bytes < 12)
                fail($sformatf("inter-frame gap of %0d bytes", idle_bytes));
            wire_bytes.push_back({rgmii_txd, low_nibble});
            idle_bytes = 0;
        end else begin
            if (wire_bytes.size() > 0)
                wire_frame();
            idle_bytes++;
        end
    end

    function automatic int field16(int offset);
        return {wire_bytes[offset], wire_bytes[offset + 1]};
    endfunction

    task automatic wire_frame();
        logic [7:0] frame [];
        int         length = wire_bytes.size() - 8;
        logic [31:0] fcs;
        string      text = "";
        for (int i = 0; i < 7; i++)
            if (wire_bytes[i] !== 8'h55) fail("bad preamble byte");
        if (wire_bytes[7] !== 8'hD5) fail("bad SFD");
        frame = new[length];
        for (int i = 0; i < length; i++) frame[i] = wire_bytes[i + 8];
        if (length < 64 && !wire_cut_ok) fail($sformatf("transmitted frame of %0d bytes", length));
        fcs = crc_reference(frame, length - 4);
        if ({frame[length-1], frame[length-2], frame[length-3], frame[length-4]} !== fcs) begin
            if (wire_cut_ok) begin
                wire_cut++;
                wire_bytes.delete();
                return;
            end
            fail("transmitted FCS is wrong");
        end
        for (int i = 0; i < length; i++) text = {text, $sformatf("%02x", frame[i])};

        if ({frame[12], frame[13]} == 16'h0806) begin
            wire_arp++;
            if (arp_expected == 0) fail("ARP reply that was not requested");
            else arp_expected--;
            $fdisplay(capture_file, "ARP %012x %08x %0d %s", HOST_MAC, HOST_IP, HOST_PORT, text);
        end else begin
            int sum = 0;
            int tag = {frame[42], frame[43]};
            int words = ({frame[38], frame[39]} - 8) / 4;
            bit matched = 0;
            wire_udp++;
            for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
            sum = (sum & 16'hFFFF) + (sum >> 16);
            sum = (sum & 16'hFFFF) + (sum >> 16);
            if (sum != 16'hFFFF) fail("IPv4 header checksum is wrong");
            if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} !== expect_peer_mac
                || {frame[30], frame[31], frame[32], frame[33]} !== expect_peer_ip
                || {frame[36], frame[37]} !== expect_peer_port)
                fail("frame not addressed to the learned peer");
            for (int i = 0; i < words; i++)
                if ({frame[42 + 4*i], frame[43 + 4*i], frame[44 + 4*i], frame[45 + 4*i]} !== {tag[15:0], i[15:0]})
                    fail($sformatf("payload word %0d of tag %04x is wrong", i, tag));
            if (tag >= 16'h2000) matched = take_ctrl_tx(tag, words);
            else                 matched = take_core_tx(tag, words);
            if (matched && tag >= 16'h2000 && drain_watch) drain_sent.push_back($time);
            if (!matched) fail($sformatf("unexpected frame tag %04x, %0d words", tag, words));
            $fdisplay(capture_file, "UDP %012x %08x %0d %s", expect_peer_mac, expect_peer_ip,
                      expect_peer_port, text);
        end
        wire_bytes.delete();
    endtask

    function automatic bit take_core_tx(input int tag, input int words);
        while (tx_core_tags.size() > 0 && tx_core_tags[0] != tag && tx_skip_ok) begin
            void'(tx_core_tags.pop_front());
            void'(tx_core_sizes.pop_front());
            tx_skipped++;
        end
        if (tx_core_tags.size() == 0 || tx_core_tags[0] != tag || tx_core_sizes[0] != words) return 0;
        void'(tx_core_tags.pop_front());
        void'(tx_core_sizes.pop_front());
        return 1;
    endfunction

    function automatic bit take_ctrl_tx(input int tag, input int words);
        while (tx_ctrl_tags.size() > 0 && tx_ctrl_tags[0] != tag && tx_skip_ok) begin
            void'(tx_ctrl_tags.pop_front());
            void'(tx_ctrl_sizes.pop_front());
            tx_skipped++;
        end
        if (tx_ctrl_tags.size() == 0 || tx_ctrl_tags[0] != tag || tx_ctrl_sizes[0] != words) return 0;
        void'(tx_ctrl_tags.pop_front());
        void'(tx_ctrl_sizes.pop_front());
        return 1;
    endfunction

    // ==================================================================
    // Helpers
    // ==================================================================
    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk_ctrl);
    endtask

    task automatic expect_count(input string name, input int got, input int want);
        if (got != want) fail($sformatf("%s: %0d, expected %0d", name, got, want));
        else $display("  %-28s %0d", name, got);
    endtask

    task automatic play(input int c);
        case (case_kind(c))
            K_CORE: core_expect.push_back(c);
            K_CTRL: ctrl_expect.push_back(c);
            K_ARP:  arp_expected++;
            default: ;
        endcase
        phy_send(c);
        if (c == F_CTRL_OTHER_PEER) begin
            expect_peer_mac = OTHER_MAC; expect_peer_ip = OTHER_IP; expect_peer_port = OTHER_PORT;
        end else if (case_kind(c) == K_CORE || case_kind(c) == K_CTRL) begin
            expect_peer_mac = HOST_MAC; expect_peer_ip = HOST_IP; expect_peer_port = HOST_PORT;
        end
    endtask

    // quiet once no stream word and no wire byte has moved for 20 us
    realtime last_activity = 0;

    always @(posedge clk_core) if (core_rx_valid && core_rx_ready) last_activity = $realtime;
    always @(posedge clk_ctrl) if (ctrl_rx_valid && ctrl_rx_ready) last_activity = $realtime;
    always @(posedge clk_tx)   if (rgmii_tx_ctl) last_activity = $realtime;

    task automatic settle();
        wait_cycles(400);
        while (core_tx_valid || ctrl_tx_valid || $realtime - last_activity < 20_000_000.0)
            wait_cycles(50);
    endtask

    // Resets change 1 ps after an edge of their own clock. A change at the
    // edge races the design's sampling of it, and simulators resolve that
    // race differently.
    task automatic pulse_rx_reset(input int cycles);
        @(posedge clk_rx); #1 rst_rx = 1;
        repeat (cycles) @(posedge clk_rx);
        #1 rst_rx = 0;
    endtask

    task automatic pulse_tx_reset(input int cycles);
        @(posedge clk_tx); #1 rst_tx = 1;
        repeat (cycles) @(posedge clk_tx);
        #1 rst_tx = 0;
    endtask

    task automatic pulse_core_reset(input int cycles);
        @(posedge clk_core); #1 rst_core = 1;
        repeat (cycles) @(posedge clk_core);
        #1 rst_core = 0;
    endtask

    task automatic pulse_ctrl_reset(input int cycles);
        @(posedge clk_ctrl); #1 rst_ctrl = 1;
        repeat (cycles) @(posedge clk_ctrl);
        #1 rst_ctrl = 0;
    endtask

    task automatic global_reset();
        fork
            begin @(posedge clk_ctrl); #1 rst_global = 1; rst_ctrl = 1; end
            begin @(posedge clk_rx);   #1 rst_rx = 1;   end
            begin @(posedge clk_tx);   #1 rst_tx = 1;   end
            begin @(posedge clk_core); #1 rst_core = 1; end
        join
        wait_cycles(20);
        fork
            begin @(posedge clk_ctrl); #1 rst_global = 0; rst_ctrl = 0; end
            begin @(posedge clk_rx);   #1 rst_rx = 0;   end
            begin @(posedge clk_tx);   #1 rst_tx = 0;   end
            begin @(posedge clk_core); #1 rst_core = 0; end
        join
    endtask

    // ==================================================================
    // Scenario
    // ==================================================================
    int  base_rx_frame, base_rx_crc, base_rx_fifo, base_rx_other;
    int  base_tx_frame, base_tx_discard, base_tx_link, base_core_received;
    task automatic snapshot();
        base_rx_frame = n_rx_frame;     base_rx_crc = n_rx_crc;
        base_rx_fifo = n_rx_fifo;       base_rx_other = n_rx_other;
        base_tx_frame = n_tx_frame;     base_tx_discard = n_tx_discard;
        base_tx_link = n_tx_link;       base_core_received = core_received;
        core_skip_ok = 0; ctrl_skip_ok = 0; tx_skip_ok = 0;
        core_skipped = 0; ctrl_skipped = 0; tx_skipped = 0;
    endtask

    task automatic expect_drained(input string step);
        if (core_expect.size() != 0) fail($sformatf("%s: %0d core frames missing", step, core_expect.size()));
        if (ctrl_expect.size() != 0) fail($sformatf("%s: %0d ctrl frames missing", step, ctrl_expect.size()));
        if (arp_expected != 0)       fail($sformatf("%s: %0d ARP replies missing", step, arp_expected));
        if (tx_core_tags.size() != 0) fail($sformatf("%s: %0d core tx frames missing", step, tx_core_tags.size()));
        if (tx_ctrl_tags.size() != 0) fail($sformatf("%s: %0d ctrl tx frames missing", step, tx_ctrl_tags.size()));
    endtask

    initial begin : scenario
        int want_frame, want_crc, want_other, sent_before, delivered;

        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "build/eth/cases";
        if (!$value$plusargs("capture=%s", capture_path)) capture_path = "build/eth/tx_capture.txt";
        $readmemh({case_dir, "/rx_bytes.mem"}, rx_bytes);
        $readmemh({case_dir, "/rx_words.mem"}, rx_words);
        $readmemh({case_dir, "/rx_table.mem"}, rx_table);
        capture_file = $fopen(capture_path, "w");

        global_reset();
        wait_cycles(50);

        // ------------------------------------------------------------
        $display("-- every receive case, random back-pressure");
        snapshot();
        core_ready_mode = 1; ctrl_ready_mode = 1;
        want_frame = 0; want_crc = 0; want_other = 0;
        for (int c = 0; c < FRAME_CASES; c++) begin
            play(c);
            case (case_kind(c))
                K_CRC:   want_crc++;
                K_OTHER: want_other++;
                default: want_frame++;
            endcase
        end
        settle();
        expect_drained("receive cases");
        expect_count("rx frames", n_rx_frame - base_rx_frame, want_frame);
        expect_count("rx CRC errors", n_rx_crc - base_rx_crc, want_crc);
        expect_count("rx dropped, other", n_rx_other - base_rx_other, want_other);
        expect_count("rx dropped, FIFO", n_rx_fifo - base_rx_fifo, 0);
        expect_count("tx frames (ARP replies)", n_tx_frame - base_tx_frame, 1);

        // ------------------------------------------------------------
        $display("-- receive error in mid-frame");
        snapshot();
        phy_send(F_CTRL_READ, 30);
        settle();
        expect_count("rx CRC errors", n_rx_crc - base_rx_crc, 1);
        expect_count("rx frames", n_rx_frame - base_rx_frame, 0);

        // ------------------------------------------------------------
        $display("-- transmit from both streams");
        snapshot();
        play(F_CORE_PROBE);
        source_gaps = 1;
        fork
            begin
                core_send(1); core_send(2); core_send(11); core_send(362);
                core_send(369); core_send(368); core_send(45);
            end
            begin
                ctrl_send(1); ctrl_send(3); ctrl_send(60); ctrl_send(2);
            end
        join
        source_gaps = 0;
        settle();
        expect_drained("transmit");
        expect_count("tx frames", n_tx_frame - base_tx_frame, 10);
        expect_count("tx frames on the wire", wire_udp, 10);

        // ------------------------------------------------------------
        $display("-- ctrl queue drained flag, alone and behind a core frame");
        snapshot();
        expect_flag("ctrl queue empty", 1);
        drain_watch = 1;
        ctrl_send(2);
        settle();
        fork
            core_send(368);
            begin
                wait (dut.transmitter.state[dut.transmitter.PAYLOAD]);
                ctrl_send(2);
                ctrl_send(3);
            end
        join
        settle();
        drain_watch = 0;
        expect_drained("ctrl queue drained flag");
        check_drain_windows("ctrl queue drained flag");

        // ------------------------------------------------------------
        $display("-- receive FIFO full");
        snapshot();
        core_ready_mode = 2;
        core_skip_ok = 2;
        for (int i = 0; i < 8; i++) play(F_CORE_BATCH);
        wait_cycles(200);
        core_ready_mode = 1;
        settle();
        delivered = core_received - base_core_received;
        if (n_rx_fifo - base_rx_fifo == 0) fail("no frame was dropped on a full FIFO");
        expect_count("rx delivered + FIFO drops", delivered + n_rx_fifo - base_rx_fifo, 8);
        expect_count("rx skipped = FIFO drops", core_skipped + core_expect.size(), n_rx_fifo - base_rx_fifo);
        core_expect.delete();
        core_skip_ok = 0;
        expect_drained("receive FIFO full");

        // ------------------------------------------------------------
        $display("-- rx reset in mid-frame, then a frame in the first cycle after it");
        snapshot();
        fork
            phy_send(F_CORE_LINES);
            begin repeat (300) @(posedge clk_rx); pulse_rx_reset(40); end
        join
        pulse_rx_reset(10);
        play(F_CORE_MIDDLE);
        play(F_CTRL_WRITE);
        settle();
        expect_drained("rx reset");
        expect_count("rx frames", n_rx_frame - base_rx_frame, 2);
        expect_count("rx errors and drops", n_rx_crc + n_rx_other + n_rx_fifo
                     - base_rx_crc - base_rx_other - base_rx_fifo, 0);

        // ------------------------------------------------------------
        $display("-- tx reset in mid-frame");
        snapshot();
        tx_skip_ok = 1; wire_cut_ok = 1;
        fork
            for (int i = 0; i < 8; i++) core_send(100);
            begin
                wait (n_tx_frame - base_tx_frame >= 1);
                wait (dut.transmitter.state[dut.transmitter.PAYLOAD]);
                repeat (400) @(posedge clk_tx);
                pulse_tx_reset(30);
            end
        join
        core_send(4);
        settle();
        wire_cut_ok = 0;
        expect_drained("tx reset");
        expect_count("frames discarded by tx reset", n_tx_discard - base_tx_discard, tx_skipped);
        if (tx_skipped == 0) fail("tx reset discarded nothing");
        expect_count("frames cut on the wire", wire_cut, 1);

        // ------------------------------------------------------------
        $display("-- core reset in mid-traffic, access in the first cycle after it");
        snapshot();
        core_ready_mode = 1;
        fork
            begin play(F_CORE_BATCH); play(F_CORE_LINES); play(F_CORE_BATCH); end
            core_send(300);
            begin repeat (700) @(posedge clk_core); core_skip_ok = 1; tx_skip_ok = 1; pulse_core_reset(8); end
        join
        core_send(7);
        play(F_CORE_PROBE);
        play(F_CORE_MIDDLE);
        settle();
        expect_drained("core reset");
        // a reset at the core end must never cut a frame on the wire
        if (wire_cut != 1) fail("frame cut on the wire by a core reset");

        fork
            pulse_core_reset(5);
            begin wait (rst_core); wait (!rst_core); core_send(9); end
        join
        settle();
        expect_drained("core reset, first cycle");

        // ------------------------------------------------------------
        $display("-- ctrl frames skipped by a tx reset");
        snapshot();
        tx_skip_ok = 1; wire_cut_ok = 1;
        fork
            core_send(368);
            begin
                wait (dut.transmitter.state[dut.transmitter.PAYLOAD]);
                ctrl_send(2); ctrl_send(2); ctrl_send(3);
                wait_cycles(10);
                expect_flag("ctrl frames queued", 0);
                pulse_tx_reset(30);
            end
        join
        wait_cycles(30);
        expect_flag("ctrl frames skipped", 1);
        core_send(4);
        ctrl_send(2);
        settle();
        wire_cut_ok = 0;
        expect_drained("ctrl frames skipped");
        expect_count("frames skipped", tx_skipped, 4);
        expect_count("frames discarded by tx reset", n_tx_discard - base_tx_discard, tx_skipped);
        expect_flag("ctrl queue empty", 1);

        // ------------------------------------------------------------
        $display("-- ctrl reset in mid-traffic, access in the first cycle after it");
        snapshot();
        ctrl_ready_mode = 1;
        fork
            begin play(F_CTRL_FLASH); play(F_CTRL_READ); play(F_CTRL_FLASH); end
            ctrl_send(100);
            begin repeat (150) @(posedge clk_ctrl); ctrl_skip_ok = 1; tx_skip_ok = 1; pulse_ctrl_reset(6); end
        join
        ctrl_send(2);
        play(F_CTRL_WRITE);
        settle();
        expect_drained("ctrl reset");

        // ------------------------------------------------------------
        $display("-- link down");
        snapshot();
        #1 link_up = 0;
        wait_cycles(10);
        core_send(20); core_send(3); ctrl_send(2);
        settle();
        expect_count("tx dropped, link down", n_tx_link - base_tx_link, 3);
        expect_flag("ctrl frame dropped", 1);
        expect_count("tx frames", n_tx_frame - base_tx_frame, 0);
        tx_core_tags.delete(); tx_core_sizes.delete();
        tx_ctrl_tags.delete(); tx_ctrl_sizes.delete();
        #1 link_up = 1;
        wait_cycles(10);
        core_send(4);
        settle();
        expect_drained("link down");
        expect_count("tx frames", n_tx_frame - base_tx_frame, 1);

        // ------------------------------------------------------------
        $display("-- global reset in mid-traffic");
        snapshot();
        fork
            play(F_CORE_BATCH);
            core_send(200);
            begin wait_cycles(300); core_skip_ok = 1; tx_skip_ok = 1; wire_cut_ok = 1; global_reset(); end
        join
        wait_cycles(200);
        wire_cut_ok = 0;
        core_expect.delete(); tx_core_tags.delete(); tx_core_sizes.delete();
        wire_bytes.delete();
        // the peer is forgotten, so this frame has nowhere to go
        snapshot();
        core_send(5);
        settle();
        expect_count("tx dropped, no peer", n_tx_link - base_tx_link, 1);
        tx_core_tags.delete(); tx_core_sizes.delete();
        play(F_CTRL_READ);
        core_send(6);
        play(F_CORE_PROBE);
        settle();
        expect_drained("global reset");
        expect_count("rx frames", n_rx_frame - base_rx_frame, 2);

        // ------------------------------------------------------------
        $display("-- RXC stops and returns");
        snapshot();
        @(posedge clk_rx); #1 rst_rx = 1;
        rx_running = 0;
        #20_000_000;
        rx_running = 1;
        repeat (20) @(posedge clk_rx);
        #1 rst_rx = 0;
        play(F_CORE_MIDDLE);
        play(F_ARP_REQUEST);
        settle();
        expect_drained("RXC restart");
        expect_count("rx frames", n_rx_frame - base_rx_frame, 2);

        // ------------------------------------------------------------
        $fclose(capture_file);
        if (errors == 0) $display("PASS tb_fmi_eth");
        else             $display("FAIL tb_fmi_eth: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000_000;
        fail("time-out");
        $display("FAIL tb_fmi_eth: %0d errors", errors);
        $finish;
    end
endmodule
