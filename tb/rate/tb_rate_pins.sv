// ============================================================================
// tb_rate_pins.sv : device rate testbench through RGMII at 1 Gb/s
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

// boot image of the card, 1 for the update image with reseeding
`ifndef RATE_IMAGE
`define RATE_IMAGE 0
`endif

`define CORE top.engine.core

module tb_rate_pins;

    localparam OSC_PERIOD   = 40000;
    localparam HOST_PERIOD  = 8000;
    localparam STREAM_DEPTH = 1 << 21;
    localparam HANG_CYCLES  = 400000;
    localparam CREDIT_QUEUE = 4096;
    localparam PHY_FRAMES   = 1024;
    localparam PHY_BYTES    = 1 << 18;

    localparam [47:0] CARD_MAC  = 48'h02_46_4D_49_00_01;
    localparam [31:0] CARD_IP   = 32'hC0A8_010A;
    localparam [15:0] CARD_PORT = 16'd7400;
    localparam [47:0] HOST_MAC  = 48'h02_00_5E_10_00_02;
    localparam [31:0] HOST_IP   = 32'hC0A8_0102;
    localparam [15:0] HOST_PORT = 16'd5400;

    // ----------------------------------------------------------- clocks ----
    // The host runs on its own clock, a little off the card's 125 MHz.
    reg clk_25m  = 1'b0;
    reg clk_host = 1'b0;

    always #(OSC_PERIOD / 2) clk_25m = !clk_25m;

    initial begin
        #(3001);
        forever #(HOST_PERIOD / 2) clk_host = !clk_host;
    end

    wire clk_core = top.clk_core;

    reg [63:0] cycle = 64'd0;
    always @(posedge clk_core) cycle <= cycle + 64'd1;

    integer errors = 0;

    // ------------------------------------------------------------- pins ----
    wire [20:0] sram_a_addr, sram_b_addr;
    wire        sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk;
    wire        sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk;
    wire [71:0] sram_a_dq, sram_b_dq;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire        phy_mdc, phy_mdio, phy_reset_n;
    wire        flash_cs_n;
    wire [3:0]  flash_dq;
    wire        programn_out;
    wire [2:0]  status_led;

    pullup (phy_mdio);
    pullup (phy_reset_n);
    pullup (programn_out);
    pullup (flash_dq[0]);
    pullup (flash_dq[1]);
    pullup (flash_dq[2]);
    pullup (flash_dq[3]);

    fmi_top #(
        .IMAGE           (`RATE_IMAGE)
    ) top (
        .clk_25m         (clk_25m),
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
        .phy_mdc         (phy_mdc),
        .phy_mdio        (phy_mdio),
        .phy_reset_n     (phy_reset_n),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq),
        .programn_out    (programn_out),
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
        .mdc     (phy_mdc),
        .mdio    (phy_mdio),
        .reset_n (phy_reset_n)
    );

    // The configuration clock ball sits behind USRMCLK, so the flash takes
    // its clock from the net that feeds it.
    qspi_flash flash (
        .cs_n (flash_cs_n),
        .sck  (top.flash_clk),
        .dq   (flash_dq)
    );

    // --------------------------------------------------- PHY start-up ----
    // RXC and the link come up a fixed time after the PHY reset ends. The
    // time stands in for auto-negotiation and is assumed.
    time phy_start_delay;

    initial begin
        if (!$value$plusargs("phy_start_ns=%d", phy_start_delay))
            phy_start_delay = 200000;
        phy_start_delay = phy_start_delay * 1000;
        wait (phy_reset_n === 1'b0);
        wait (phy_reset_n === 1'b1);
        #(phy_start_delay);
        phy.start_clock;
        management.set_link(1'b1);
        $display("NOTE %0d PHY up", cycle);
    end

    // ------------------------------------------------------------ files ----
    reg [8*256-1:0] path;
    reg [31:0]      settings [0:9];
    reg [32:0]      stream   [0:STREAM_DEPTH-1];
    integer         stream_words;
    integer         read_count;
    integer         tx_file;
    reg [63:0]      max_cycles;
    reg [63:0]      turnaround;

    // Backdoor load. Both banks hold the same image, and the tables are
    // written straight into the fmi_tables arrays.
    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd20000000;
        if (!$value$plusargs("reads=%d", read_count))
            read_count = 0;
        if (!$value$plusargs("stream_words=%d", stream_words))
            stream_words = 0;
        if (!$value$plusargs("turnaround_ns=%d", turnaround))
            turnaround = 64'd20000;
        turnaround = turnaround * 1000;
        if (!$value$plusargs("settings=%s", path)) begin
            $display("ERROR no +settings file");
            $finish;
        end
        $readmemh(path, settings);
        if ($value$plusargs("stream=%s", path))
            $readmemh(path, stream, 0, stream_words - 1);
        if (!$value$plusargs("tx_dump=%s", path)) begin
            $display("ERROR no +tx_dump file");
            $finish;
        end
        tx_file = $fopen(path, "w");

        #1;
        if (!$value$plusargs("sram_image=%s", path)) begin
            $display("ERROR no +sram_image file");
            $finish;
        end
        bank_a.preload(path);
        bank_b.preload(path);
        if ($value$plusargs("jump_image=%s", path))
            $readmemh(path, `CORE.tables.jump_table);
        if ($value$plusargs("super_image=%s", path))
            $readmemh(path, `CORE.tables.super_table);
    end

    always @(posedge clk_core)
        if (cycle == 64'd24) begin
            bank_a.armed = 1'b1;
            bank_b.armed = 1'b1;
        end

    // ------------------------------------------------- host to the wire ----
    reg [31:0] payload [0:511];
    reg [7:0]  frame   [0:1599];
    integer    frame_length;
    reg [15:0] ip_ident = 16'd0;
    reg [63:0] wire_bytes_in = 64'd0;

    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] value);
        integer b;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (b = 0; b < 8; b = b + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_byte = c;
        end
    endfunction

    task automatic put16(input integer at, input [15:0] value);
        begin
            frame[at]     = value[15:8];
            frame[at + 1] = value[7:0];
        end
    endtask

    task automatic put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task automatic put48(input integer at, input [47:0] value);
        begin
            put16(at, value[47:32]);
            put32(at + 2, value[31:0]);
        end
    endtask

    // One UDP datagram to the card, queued whole at the PHY.
    task automatic send_payload(input integer words);
        integer i;
        integer first;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            put48(0, CARD_MAC);
            put48(6, HOST_MAC);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 16'(20 + 8 + 4 * words));
            put16(18, ip_ident);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, HOST_IP);
            put32(30, CARD_IP);
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
            put16(34, HOST_PORT);
            put16(36, CARD_PORT);
            put16(38, 16'(8 + 4 * words));
            put16(40, 16'h0000);
            for (i = 0; i < words; i = i + 1)
                put32(42 + 4 * i, payload[i]);
            frame_length = 42 + 4 * words;
            ip_ident = ip_ident + 16'd1;

            while (frame_length < 60) begin
                frame[frame_length] = 8'd0;
                frame_length = frame_length + 1;
            end
            crc = 32'hFFFFFFFF;
            for (i = 0; i < frame_length; i = i + 1)
                crc = crc_byte(crc, frame[i]);
            crc = ~crc;
            put32(frame_length, {crc[7:0], crc[15:8], crc[23:16], crc[31:24]});
            frame_length = frame_length + 4;

            first = phy.rx_byte_top;
            for (i = 0; i < frame_length; i = i + 1)
                phy.queue_byte(frame[i]);
            phy.queue_frame(first, frame_length);
            wire_bytes_in = wire_bytes_in + 64'(frame_length + 20);
        end
    endtask

    // ------------------------------------------------- wire to the host ----
    reg [7:0]  seen [0:1599];
    integer    seen_length;
    reg [31:0] card_words [0:399];
    integer    card_word_count;
    integer    seen_index;

    integer    results_received = 0;
    integer    result_frames    = 0;
    integer    reply_frames     = 0;
    integer    other_frames     = 0;
    integer    bad_frames       = 0;
    reg [15:0] next_result_seq  = 16'd0;
    integer    result_seq_gaps  = 0;
    reg [63:0] wire_bytes_out   = 64'd0;
    reg [63:0] last_result_time = 64'd0;

    reg        call_open     = 1'b0;
    reg [7:0]  call_type     = 8'd0;
    reg [15:0] call_seq      = 16'd0;
    reg        call_answered = 1'b0;
    reg [7:0]  call_status   = 8'd0;
    reg [31:0] call_value [0:3];

    // Limits reach the host's sender only after its turnaround.
    reg [63:0] credit_due   [0:CREDIT_QUEUE-1];
    reg [31:0] credit_value [0:CREDIT_QUEUE-1];
    integer    credit_head  = 0;
    integer    credit_tail  = 0;
    reg [31:0] credit_limit = 32'd0;
    reg        credit_known = 1'b0;

    function automatic [15:0] seen16(input integer at);
        seen16 = {seen[at], seen[at + 1]};
    endfunction

    function automatic [31:0] seen32(input integer at);
        seen32 = {seen16(at), seen16(at + 2)};
    endfunction

    function automatic [47:0] seen48(input integer at);
        seen48 = {seen16(at), seen32(at + 2)};
    endfunction

    task automatic take_payload;
        integer w;
        reg [7:0] frame_type;
        reg [7:0] count;
        begin
            for (w = 0; w < card_word_count; w = w + 1)
                $fwrite(tx_file, "%0d %08x\n", w == card_word_count - 1, card_words[w]);
            frame_type = card_words[0][31:24];
            count      = card_words[0][23:16];
            if ((frame_type == 8'hB0 || frame_type == 8'hB1) && card_word_count >= 2) begin
                result_frames    = result_frames + 1;
                results_received = results_received + count;
                last_result_time = $time;
                if (card_words[0][15:0] != next_result_seq)
                    result_seq_gaps = result_seq_gaps + 1;
                next_result_seq = card_words[0][15:0] + 16'd1;
                if (credit_tail - credit_head < CREDIT_QUEUE) begin
                    credit_due[credit_tail % CREDIT_QUEUE]   = $time + turnaround;
                    credit_value[credit_tail % CREDIT_QUEUE] = card_words[1];
                    credit_tail = credit_tail + 1;
                end else begin
                    $display("ERROR %0d host credit queue overflow", cycle);
                    errors = errors + 1;
                end
            end else if (call_open && frame_type == (call_type | 8'h80) &&
                         card_words[0][15:0] == call_seq) begin
                reply_frames  = reply_frames + 1;
                call_answered = 1'b1;
                call_status   = count;
                for (w = 0; w < 4; w = w + 1)
                    call_value[w] = w + 2 < card_word_count ? card_words[w + 2] : 32'd0;
            end else begin
                other_frames = other_frames + 1;
            end
        end
    endtask

    task automatic take_card_frame;
        integer i;
        reg [31:0] sum;
        begin
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + seen16(i);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            card_word_count = (seen16(38) - 8) / 4;
            wire_bytes_out  = wire_bytes_out + 64'(seen_length + 24);
            if (seen48(0) != HOST_MAC || seen48(6) != CARD_MAC || seen16(12) != 16'h0800 ||
                seen[14] != 8'h45 || seen[23] != 8'h11 || sum[15:0] != 16'hFFFF ||
                seen32(26) != CARD_IP || seen32(30) != HOST_IP ||
                seen16(34) != CARD_PORT || seen16(36) != HOST_PORT ||
                seen16(16) != seen16(38) + 20 || seen16(38) < 16 || seen16(38) % 4 != 0 ||
                42 + 4 * card_word_count > seen_length || card_word_count > 400) begin
                $display("ERROR %0d malformed frame from the card, %0d bytes", cycle,
                         seen_length);
                bad_frames = bad_frames + 1;
                errors = errors + 1;
            end else begin
                for (i = 0; i < card_word_count; i = i + 1)
                    card_words[i] = seen32(42 + 4 * i);
                take_payload;
            end
        end
    endtask

    always @(posedge clk_host) begin
        while (phy.out_head != phy.out_tail) begin
            seen_length = phy.out_length[phy.out_head % PHY_FRAMES];
            for (seen_index = 0; seen_index < seen_length && seen_index < 1600;
                 seen_index = seen_index + 1)
                seen[seen_index] = phy.out_bytes[(phy.out_start[phy.out_head % PHY_FRAMES] +
                                                  seen_index) % PHY_BYTES];
            phy.out_head = phy.out_head + 1;
            take_card_frame;
        end

        while (credit_head != credit_tail && credit_due[credit_head % CREDIT_QUEUE] <= $time)
        begin
            credit_limit = credit_value[credit_head % CREDIT_QUEUE];
            credit_known = 1'b1;
            credit_head  = credit_head + 1;
        end
    end

    // ---------------------------------------------------------- sender ----
    // Batches go out as soon as their running total is within the limit
    // that the host has taken in. A host held at its limit that hears
    // nothing from the card probes it.
    reg        streaming     = 1'b0;
    integer    stream_index  = 0;
    reg [31:0] host_total    = 32'd0;
    reg [15:0] host_seq      = 16'h8000;
    integer    batches_sent  = 0;
    integer    probes_sent   = 0;
    reg [63:0] credit_wait   = 64'd0;
    reg [63:0] probe_after;
    reg [63:0] last_probe_time = 64'd0;

    initial begin
        if (!$value$plusargs("probe_ns=%d", probe_after))
            probe_after = 64'd200000;
        probe_after = probe_after * 1000;
    end

    function automatic within_credit(input [31:0] total);
        reg [31:0] margin;
        begin
            margin = credit_limit - total;
            within_credit = credit_known && !margin[31];
        end
    endfunction

    task automatic send_probe;
        begin
            host_seq   = host_seq + 16'd1;
            payload[0] = {8'h30, 8'h00, host_seq};
            payload[1] = host_total;
            send_payload(2);
            probes_sent     = probes_sent + 1;
            last_probe_time = $time;
        end
    endtask

    integer batch_words;

    always @(posedge clk_host) begin
        if (streaming && stream_index < stream_words) begin
            if (within_credit(stream[stream_index + 1][31:0]) && phy.queue_room(1600)) begin
                batch_words = 0;
                while (batch_words == 0 || !stream[stream_index + batch_words - 1][32]) begin
                    payload[batch_words] = stream[stream_index + batch_words][31:0];
                    batch_words = batch_words + 1;
                end
                host_total   = stream[stream_index + 1][31:0];
                send_payload(batch_words);
                stream_index = stream_index + batch_words;
                batches_sent = batches_sent + 1;
            end else begin
                credit_wait = credit_wait + 64'd1;
                if ($time - last_result_time > probe_after &&
                    $time - last_probe_time > probe_after)
                    send_probe;
            end
        end
    end

    // ------------------------------------------------- register access ----
    // Acknowledged frames are repeated until their reply arrives.
    task automatic call(input integer words, input [63:0] retry_ns, input integer tries);
        reg [63:0] sent_at;
        integer    attempt;
        begin
            call_type     = payload[0][31:24];
            call_seq      = payload[0][15:0];
            call_answered = 1'b0;
            call_open     = 1'b1;
            attempt       = 0;
            while (!call_answered && attempt < tries) begin
                send_payload(words);
                sent_at = $time;
                while (!call_answered && $time - sent_at < retry_ns * 1000)
                    @(posedge clk_host);
                attempt = attempt + 1;
            end
            call_open = 1'b0;
        end
    endtask

    task automatic register_access(input write, input [11:0] address, input [31:0] value);
        begin
            host_seq   = host_seq + 16'd1;
            payload[0] = {write ? 8'h02 : 8'h01, 8'h00, host_seq};
            payload[1] = {20'd0, address};
            payload[2] = value;
            call(write ? 3 : 2, 64'd400000, 4);
            if (!call_answered || call_status != 8'd0) begin
                $display("ERROR %0d register %s %03x %s %0d", cycle, write ? "write" : "read",
                         address, call_answered ? "status" : "unanswered", call_status);
                errors = errors + 1;
            end
        end
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] value);
        integer polls;
        begin
            polls = 0;
            register_access(1'b0, 12'h100, 32'd0);
            while ((call_value[0] & mask) != value && polls < 200) begin
                repeat (2000) @(posedge clk_host);
                register_access(1'b0, 12'h100, 32'd0);
                polls = polls + 1;
            end
            if ((call_value[0] & mask) != value) begin
                $display("ERROR %0d CORE_STATUS %08x, waited for %08x under %08x", cycle,
                         call_value[0], value, mask);
                errors = errors + 1;
            end
        end
    endtask

    // -------------------------------------------------------- measures ----
    // The window runs from the first admitted read to the last release. The
    // steady window leaves out the first and the last tenth of the releases.
    reg        window_open   = 1'b0;
    reg        window_closed = 1'b0;
    reg [63:0] window_start  = 64'd0;
    reg [63:0] window_end    = 64'd0;
    integer    admitted      = 0;
    integer    released      = 0;
    integer    steady_first;
    integer    steady_last;
    reg [63:0] steady_start  = 64'd0;
    reg [63:0] steady_end    = 64'd0;
    reg [63:0] steady_lines_start = 64'd0;
    reg [63:0] steady_lines_end   = 64'd0;
    reg [63:0] steady_wire_in_start  = 64'd0;
    reg [63:0] steady_wire_in_end    = 64'd0;
    reg [63:0] steady_wire_out_start = 64'd0;
    reg [63:0] steady_wire_out_end   = 64'd0;

    reg [63:0] lines_a = 64'd0, lines_b = 64'd0;
    reg [63:0] grant_whole_a = 64'd0, grant_seed_a = 64'd0;
    reg [63:0] grant_whole_b = 64'd0, grant_seed_b = 64'd0;
    reg [63:0] bank_idle_a = 64'd0, bank_idle_b = 64'd0;
    reg [63:0] busy_whole_a = 64'd0, busy_seed_a = 64'd0;
    reg [63:0] busy_whole_b = 64'd0, busy_seed_b = 64'd0;
    reg [63:0] full_whole_a = 64'd0, full_whole_b = 64'd0;
    reg [63:0] dispatch_offer = 64'd0, dispatch_wait = 64'd0, dispatch_none = 64'd0;
    reg [63:0] slots_full = 64'd0, in_flight_sum = 64'd0;
    integer    slots_max = 0;
    reg [63:0] rx_offer = 64'd0, rx_stall = 64'd0, tx_busy = 64'd0, tx_stall = 64'd0;
    reg [63:0] buffered_sum = 64'd0, buffer_empty = 64'd0, buffer_empty_free = 64'd0;
    reg [14:0] steady_buffer_min = 15'h7FFF;
    reg [63:0] rx_wire_busy = 64'd0, tx_wire_busy = 64'd0;

    initial begin
        steady_first = 0;
        steady_last  = 0;
        #2;
        steady_first = read_count / 10;
        steady_last  = read_count - read_count / 10;
    end

    wire [1:0] want_a  = `CORE.half_a.req_valid;
    wire [1:0] grant_a = `CORE.half_a.req_valid & `CORE.half_a.req_ready;
    wire [1:0] want_b  = `CORE.half_b.req_valid;
    wire [1:0] grant_b = `CORE.half_b.req_valid & `CORE.half_b.req_ready;
    wire [5:0] free_whole_a = `CORE.free_a;
    wire [5:0] free_whole_b = `CORE.free_b;
    wire [5:0] free_seed_a  = `CORE.half_a.seed_free_unused;
    wire [5:0] free_seed_b  = `CORE.half_b.seed_free_unused;
    wire [14:0] buffered    = `CORE.intake.buffered_words;

    always @(posedge clk_core) begin
        if (`CORE.adm_valid && !`CORE.rst) begin
            admitted = admitted + 1;
            if (!window_open) begin
                window_open  = 1'b1;
                window_start = cycle;
            end
        end
        if (`CORE.release_pulse && !`CORE.rst) begin
            released = released + 1;
            if (released == steady_first) begin
                steady_start          = cycle;
                steady_lines_start    = lines_a + lines_b;
                steady_wire_in_start  = wire_bytes_in;
                steady_wire_out_start = wire_bytes_out;
            end
            if (released == steady_last) begin
                steady_end          = cycle;
                steady_lines_end    = lines_a + lines_b;
                steady_wire_in_end  = wire_bytes_in;
                steady_wire_out_end = wire_bytes_out;
            end
            if (read_count > 0 && released == read_count) begin
                window_closed = 1'b1;
                window_end    = cycle;
            end
        end

        if (`CORE.ev_line_a) lines_a = lines_a + 1;
        if (`CORE.ev_line_b) lines_b = lines_b + 1;

        if (window_open && !window_closed) begin
            if (grant_a[0]) grant_whole_a = grant_whole_a + 1;
            if (grant_a[1]) grant_seed_a  = grant_seed_a + 1;
            if (grant_b[0]) grant_whole_b = grant_whole_b + 1;
            if (grant_b[1]) grant_seed_b  = grant_seed_b + 1;
            if (want_a == 2'b00) bank_idle_a = bank_idle_a + 1;
            if (want_b == 2'b00) bank_idle_b = bank_idle_b + 1;

            busy_whole_a = busy_whole_a + 64'(32 - free_whole_a);
            busy_whole_b = busy_whole_b + 64'(32 - free_whole_b);
            busy_seed_a  = busy_seed_a + 64'(32 - free_seed_a);
            busy_seed_b  = busy_seed_b + 64'(32 - free_seed_b);
            if (free_whole_a == 0) full_whole_a = full_whole_a + 1;
            if (free_whole_b == 0) full_whole_b = full_whole_b + 1;

            if (`CORE.disp_valid != 2'b00) begin
                dispatch_offer = dispatch_offer + 1;
                if ((`CORE.disp_valid & `CORE.disp_ready) == 2'b00)
                    dispatch_wait = dispatch_wait + 1;
            end else begin
                dispatch_none = dispatch_none + 1;
            end

            in_flight_sum = in_flight_sum + 64'(admitted - released);
            if (admitted - released >= 256)
                slots_full = slots_full + 1;
            if (admitted - released > slots_max)
                slots_max = admitted - released;

            buffered_sum = buffered_sum + 64'(buffered);
            if (released >= steady_first && released < steady_last && buffered < steady_buffer_min)
                steady_buffer_min = buffered;
            if (buffered == 0) begin
                buffer_empty = buffer_empty + 1;
                if (free_whole_a != 0 || free_whole_b != 0)
                    buffer_empty_free = buffer_empty_free + 1;
            end

            if (`CORE.rx_valid) begin
                rx_offer = rx_offer + 1;
                if (!`CORE.rx_ready)
                    rx_stall = rx_stall + 1;
            end
            if (`CORE.tx_valid) begin
                tx_busy = tx_busy + 1;
                if (!`CORE.tx_ready)
                    tx_stall = tx_stall + 1;
            end

            if (phy.state != 0) rx_wire_busy = rx_wire_busy + 1;
            if (phy.tx_active)  tx_wire_busy = tx_wire_busy + 1;
        end
    end

    // ------------------------------------------------------- watchdog ----
    reg [63:0] last_progress = 64'd0;
    integer    last_released = 0;

    task automatic dump_state;
        begin
            $display("STATE cycle %0d admitted %0d released %0d received %0d", cycle,
                     admitted, released, results_received);
            $display("STATE stream %0d of %0d words, batches %0d, limit %0d known %0d total %0d",
                     stream_index, stream_words, batches_sent, credit_limit, credit_known,
                     host_total);
            $display("STATE free whole %0d %0d seed %0d %0d buffered %0d",
                     free_whole_a, free_whole_b, free_seed_a, free_seed_b, buffered);
            $display("STATE phy rx queue %0d frames, tx frames %0d, card frames bad %0d",
                     phy.rx_tail - phy.rx_head, phy.tx_frames, bad_frames);
        end
    endtask

    always @(posedge clk_core) begin
        if (released != last_released || !streaming) begin
            last_released = released;
            last_progress = cycle;
        end else if (released < read_count && cycle - last_progress > HANG_CYCLES) begin
            $display("ERROR %0d HANG no release for %0d cycles", cycle, HANG_CYCLES);
            dump_state;
            errors = errors + 1;
            finish_run;
        end
        if (cycle >= max_cycles) begin
            $display("ERROR %0d simulation cycle limit", cycle);
            dump_state;
            errors = errors + 1;
            finish_run;
        end
    end

    // ---------------------------------------------------------- report ----
    task automatic stat(input [8*32-1:0] name, input [63:0] value);
        $display("STAT %0s %0d", name, value);
    endtask

    task automatic finish_run;
        begin
            $fflush(tx_file);
            $fclose(tx_file);
            errors = errors + bank_a.errors + bank_b.errors + phy.errors + management.errors +
                     flash.errors;
            stat("window_start", window_start);
            stat("window_end", window_end);
            stat("window_cycles", window_closed ? window_end - window_start : 64'd0);
            stat("steady_first", steady_first);
            stat("steady_last", steady_last);
            stat("steady_cycles", steady_end > steady_start ? steady_end - steady_start : 64'd0);
            stat("steady_lines", steady_lines_end - steady_lines_start);
            stat("steady_wire_in_bytes", steady_wire_in_end - steady_wire_in_start);
            stat("steady_wire_out_bytes", steady_wire_out_end - steady_wire_out_start);
            stat("turnaround_ps", turnaround);
            stat("admitted", admitted);
            stat("released", released);
            stat("results_received", results_received);
            stat("result_frames", result_frames);
            stat("result_seq_gaps", result_seq_gaps);
            stat("reply_frames", reply_frames);
            stat("other_frames", other_frames);
            stat("bad_frames", bad_frames);
            stat("batches_sent", batches_sent);
            stat("probes_sent", probes_sent);
            stat("credit_wait_host_cycles", credit_wait);
            stat("wire_bytes_in", wire_bytes_in);
            stat("wire_bytes_out", wire_bytes_out);
            stat("lines_a", lines_a);
            stat("lines_b", lines_b);
            stat("grant_whole_a", grant_whole_a);
            stat("grant_seed_a", grant_seed_a);
            stat("grant_whole_b", grant_whole_b);
            stat("grant_seed_b", grant_seed_b);
            stat("bank_idle_a", bank_idle_a);
            stat("bank_idle_b", bank_idle_b);
            stat("busy_whole_a", busy_whole_a);
            stat("busy_seed_a", busy_seed_a);
            stat("busy_whole_b", busy_whole_b);
            stat("busy_seed_b", busy_seed_b);
            stat("full_whole_a", full_whole_a);
            stat("full_whole_b", full_whole_b);
            stat("dispatch_offer", dispatch_offer);
            stat("dispatch_wait", dispatch_wait);
            stat("dispatch_none", dispatch_none);
            stat("in_flight_sum", in_flight_sum);
            stat("slots_full", slots_full);
            stat("slots_max", slots_max);
            stat("buffered_sum", buffered_sum);
            stat("buffer_empty", buffer_empty);
            stat("buffer_empty_free", buffer_empty_free);
            stat("steady_buffer_min", steady_buffer_min);
            stat("rx_offer", rx_offer);
            stat("rx_stall", rx_stall);
            stat("tx_busy", tx_busy);
            stat("tx_stall", tx_stall);
            stat("rx_wire_busy", rx_wire_busy);
            stat("tx_wire_busy", tx_wire_busy);
            stat("sram_a_reads", bank_a.reads_done);
            stat("sram_b_reads", bank_b.reads_done);
            stat("model_errors", bank_a.errors + bank_b.errors + phy.errors + management.errors +
                                 flash.errors);
            $display("DONE cycles %0d errors %0d", cycle, errors);
            $finish;
        end
    endtask

    // ---------------------------------------------------------- counters ----
    // Core counters from 0x180, then the Ethernet counters of the control
    // unit from 0x080.
    localparam CORE_COUNTERS = `RATE_IMAGE ? 22 : 20;
    localparam ETH_COUNTERS  = 7;

    reg [8*24-1:0] core_counter_name [0:21];
    reg [8*24-1:0] eth_counter_name  [0:ETH_COUNTERS-1];
    integer counter;

    initial begin
        core_counter_name[0]  = "reg_corrected_a";
        core_counter_name[1]  = "reg_corrected_b";
        core_counter_name[2]  = "reg_uncorrectable_a";
        core_counter_name[3]  = "reg_uncorrectable_b";
        core_counter_name[4]  = "reg_lines_a";
        core_counter_name[5]  = "reg_lines_b";
        core_counter_name[6]  = "reg_batch_drop_load";
        core_counter_name[7]  = "reg_batch_drop_invalid";
        core_counter_name[8]  = "reg_batch_drop_full";
        core_counter_name[9]  = "reg_frame_unknown";
        core_counter_name[10] = "reg_record_invalid";
        core_counter_name[11] = "reg_reads_admitted";
        core_counter_name[12] = "reg_reads_released";
        core_counter_name[13] = "reg_result_frames";
        core_counter_name[14] = "reg_reply_frames";
        core_counter_name[15] = "reg_load_refused";
        core_counter_name[16] = "reg_steps_whole_a";
        core_counter_name[17] = "reg_steps_seed_a";
        core_counter_name[18] = "reg_steps_whole_b";
        core_counter_name[19] = "reg_steps_seed_b";
        core_counter_name[20] = "reg_reseeds_a";
        core_counter_name[21] = "reg_reseeds_b";
        eth_counter_name[0]   = "reg_rx_frames";
        eth_counter_name[1]   = "reg_rx_crc_errors";
        eth_counter_name[2]   = "reg_rx_drop_fifo";
        eth_counter_name[3]   = "reg_rx_drop_other";
        eth_counter_name[4]   = "reg_tx_frames";
        eth_counter_name[5]   = "reg_tx_discard_reset";
        eth_counter_name[6]   = "reg_tx_drop_link";
    end

    task automatic read_counters;
        begin
            for (counter = 0; counter < CORE_COUNTERS; counter = counter + 1) begin
                register_access(1'b0, 12'h180 + 12'(counter * 4), 32'd0);
                stat(core_counter_name[counter], call_value[0]);
            end
            for (counter = 0; counter < ETH_COUNTERS; counter = counter + 1) begin
                register_access(1'b0, 12'h080 + 12'(counter * 4), 32'd0);
                stat(eth_counter_name[counter], call_value[0]);
            end
        end
    endtask

    // --------------------------------------------------------- sequence ----
    reg [63:0] phase_start;

    initial begin
        @(posedge clk_host);
        wait (phy.clock_on);

        // the card answers once its PHY reset, RXC check and link poll are over
        phase_start = cycle;
        host_seq    = host_seq + 16'd1;
        payload[0]  = {8'h01, 8'h00, host_seq};
        payload[1]  = 32'h000;
        call(2, 64'd1000000, 40);
        if (!call_answered || call_status != 8'd0 || call_value[0] != 32'h464D4931) begin
            $display("ERROR %0d the card did not answer its ID", cycle);
            errors = errors + 1;
            finish_run;
        end
        $display("NOTE %0d card answers %0d cycles after the PHY came up", cycle,
                 cycle - phase_start);

        // load mode and settings
        register_access(1'b1, 12'h104, 32'd1);
        wait_status(32'h1, 32'h1);
        for (counter = 0; counter < 7; counter = counter + 1)
            register_access(1'b1, 12'h110 + 12'(counter * 4), settings[counter]);
        if (settings[9] != 32'd0)
            register_access(1'b1, 12'h12C, settings[9]);

        // LOAD_CLOSE with the model's checksum, scanned by the card
        phase_start = cycle;
        host_seq   = host_seq + 16'd1;
        payload[0] = {8'h13, 8'h00, host_seq};
        payload[1] = 32'd0;
        payload[2] = settings[7];
        payload[3] = settings[8];
        call(4, 64'd40000000, 1);
        $display("NOTE %0d LOAD_CLOSE reply status %0d after %0d cycles", cycle, call_status,
                 cycle - phase_start);
        $display("NOTE checksum A %08x%08x B %08x%08x", call_value[0], call_value[1],
                 call_value[2], call_value[3]);
        $fflush;
        if (!call_answered || call_status != 8'd0) begin
            $display("ERROR %0d LOAD_CLOSE not accepted", cycle);
            errors = errors + 1;
            finish_run;
        end
        if ({call_value[0], call_value[1]} != {settings[7], settings[8]} ||
            {call_value[2], call_value[3]} != {settings[7], settings[8]}) begin
            $display("ERROR %0d scan checksums differ from the model's %08x%08x", cycle,
                     settings[7], settings[8]);
            errors = errors + 1;
        end
        wait_status(32'h2, 32'h2);

        // search mode, counters cleared, then a probe for the first limit
        register_access(1'b1, 12'h104, 32'd0);
        wait_status(32'h3, 32'h2);
        for (counter = 0; counter < ETH_COUNTERS; counter = counter + 1)
            register_access(1'b1, 12'h080 + 12'(counter * 4), 32'd0);
        send_probe;
        while (!credit_known)
            @(posedge clk_host);
        $display("NOTE %0d first limit %0d", cycle, credit_limit);
        $fflush;

        streaming = 1'b1;
        while (!window_closed || results_received < read_count)
            @(posedge clk_host);
        streaming = 1'b0;
        repeat (2000) @(posedge clk_host);
        if (results_received != read_count) begin
            $display("ERROR %0d results received %0d, reads %0d", cycle, results_received,
                     read_count);
            errors = errors + 1;
        end
        read_counters;
        finish_run;
    end

endmodule
