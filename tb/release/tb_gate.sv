// ============================================================================
// tb_gate.sv : device top at its balls, for RTL and netlist alike
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

`ifndef GATE_BOOT_LOG
`define GATE_BOOT_LOG {96{1'b1}}
`endif

module tb_gate;

    localparam OSC_PERIOD  = 40000;
    localparam CORE_PERIOD = 15000;
    localparam HOST_PERIOD = 8000;

    localparam [47:0] CARD_MAC  = 48'h02_46_4D_49_00_01;
    localparam [31:0] CARD_IP   = 32'hC0A8_010A;
    localparam [15:0] CARD_PORT = 16'd7400;
    localparam [47:0] HOST_MAC  = 48'h02_00_5E_10_00_02;
    localparam [31:0] HOST_IP   = 32'hC0A8_0102;
    localparam [15:0] HOST_PORT = 16'd5400;

    // ----------------------------------------------------------- clocks ----
    // The card makes its own clocks from the 25 MHz oscillator. The bench
    // counts core cycles on a clock of its own for the cycle limit and the
    // log, so both are the same for RTL and netlist.
    reg clk_25m   = 1'b0;
    reg clk_count = 1'b1;
    reg clk_host  = 1'b1;

    always #(OSC_PERIOD / 2)      clk_25m   = !clk_25m;
    always #(CORE_PERIOD / 2)     clk_count = !clk_count;
    always #(HOST_PERIOD / 2 + 1) clk_host  = !clk_host;

    reg [63:0] core_cycle = 64'd0;
    always @(posedge clk_count) core_cycle <= core_cycle + 64'd1;

    // ------------------------------------------------------------- pins ----
    wire [20:0] sram_a_addr, sram_b_addr;
    wire        sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk;
    wire        sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk;
    wire [71:0] sram_a_dq, sram_b_dq;
    wire [3:0]  rgmii_rxd, rgmii_txd;
    wire        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire        flash_cs_n;
    wire [3:0]  flash_dq;
    wire        programn;
    wire [2:0]  status_led;

    // open-drain and three-state balls with the board pull-ups
    pullup (mdio);
    pullup (phy_reset_n);
    pullup (programn);
    pullup (flash_dq[0]);
    pullup (flash_dq[1]);
    pullup (flash_dq[2]);
    pullup (flash_dq[3]);

    // The update image's RTL takes IMAGE here, its netlist has it built in.
    fmi_top
`ifdef GATE_IMAGE
    #(
        .IMAGE (`GATE_IMAGE)
    )
`endif
    card (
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
        .phy_mdc         (mdc),
        .phy_mdio        (mdio),
        .phy_reset_n     (phy_reset_n),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq),
        .programn_out    (programn),
        .status_led      (status_led)
    );

    // The flash clock leaves through USRMCLK, which has no port to the bench.
    wire flash_clk = card.config_clock.USRMCLKI;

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

    qspi_flash #(
        .BOOT_LOG (`GATE_BOOT_LOG)
    ) flash (
        .cs_n (flash_cs_n),
        .sck  (flash_clk),
        .dq   (flash_dq)
    );

    // ----------------------------------------------------- PHY behaviour ----
    // RXC starts and the link comes up 10 us after the PHY reset ends.
    reg  phy_link  = 1'b0;
    time phy_up_at = 0;

    initial forever begin
        #(1000000);
        if (phy_reset_n !== 1'b1) begin
            if (phy.clock_on) phy.stop_clock;
            management.set_link(1'b0);
            phy_link  = 1'b0;
            phy_up_at = 0;
        end else if (phy_up_at == 0) begin
            phy_up_at = $time;
        end else if ($time - phy_up_at >= 10000000 && !phy_link) begin
            phy.start_clock;
            management.set_link(1'b1);
            phy_link = 1'b1;
        end
    end

    initial phy.set_ppm(100);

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
    integer    errors = 0;
    reg [31:0] payload [0:511];
    integer    payload_words = 0;
    reg [15:0] ip_ident = 16'd0;
    reg [7:0]  frame [0:1599];
    integer    frame_length;
    reg [7:0]  wire_type [0:1023];
    reg [15:0] wire_seq  [0:1023];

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
            frame[frame_length]     = crc[7:0];
            frame[frame_length + 1] = crc[15:8];
            frame[frame_length + 2] = crc[23:16];
            frame[frame_length + 3] = crc[31:24];
            frame_length = frame_length + 4;
            wire_type[phy.rx_tail % 1024] = frame[42];
            wire_seq[phy.rx_tail % 1024]  = {frame[44], frame[45]};
            first = phy.rx_byte_top;
            for (i = 0; i < frame_length; i = i + 1)
                phy.queue_byte(frame[i]);
            phy.queue_frame(first, frame_length);
        end
    endtask

    task send_udp;
        integer i;
        reg [31:0] sum;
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
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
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

    // one line per frame that left the PHY, in host cycles
    reg        wire_busy  = 1'b0;
    integer    wire_index = 0;
    integer    wire_cuts  = 0;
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
                     phy.rx_frames_cut != wire_cuts ? 7 : 0);
            wire_busy = 1'b0;
        end
    end

    // ------------------------------------------------- wire to the host ----
    localparam INBOUND    = 1 << 16;
    localparam PHY_FRAMES = 1024;
    localparam PHY_BYTES  = 1 << 18;

    reg [32:0] inbound [0:INBOUND-1];
    integer    inbound_head = 0;
    integer    inbound_tail = 0;
    reg [7:0]  seen [0:1599];
    integer    seen_length;
    integer    seen_index;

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
    endtask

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

    // ----------------------------------------------------------- events ----
    always @(event_toggle)
        if (event_code != 8'd0) begin
            $display("ERROR unknown event %0d", event_code);
            errors = errors + 1;
        end

    // ----------------------------------------------------------- checks ----
    // The SRAM models count protocol errors once the PLLs run.
    always @(posedge clk_count)
        if (core_cycle == 200) begin
            bank_a.armed = 1'b1;
            bank_b.armed = 1'b1;
        end

    always @(negedge programn)
        $display("NOTE %0d PROGRAMN driven low", core_cycle);

    // ----------------------------------------------------------- flash ----
    // Every change of the boot log is reported in the format of the pin-level
    // testbench. The netlist has no control unit registers, so the reply flag
    // is set by the first frame that leaves the card.
    localparam [23:0] LOG_BASE = 24'h7FE100;

    reg [95:0] log_seen;
    reg [95:0] log_now;
    reg        log_ready = 1'b0;
    integer    log_byte;

    task read_log;
        begin
            for (log_byte = 0; log_byte < 12; log_byte = log_byte + 1)
                log_now[95 - 8 * log_byte -: 8] = flash.mem[LOG_BASE + log_byte];
        end
    endtask

    initial begin
        #2;
        read_log;
        log_seen  = log_now;
        log_ready = 1'b1;
    end

    // The model executes a command on the rising select.
    always @(posedge flash_cs_n) begin
        #1;
        read_log;
        if (log_ready && log_now != log_seen) begin
            $display("NOTE flash log %0d %0d %024x %024x", core_cycle, phy.tx_frames != 0,
                     log_seen, log_now);
            log_seen = log_now;
        end
    end

    // -------------------------------------------------------------- end ----
    reg [63:0] max_cycles;

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd4000000;
    end

    always @(posedge clk_count) begin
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
            $display("NOTE flash programs %0d erases %0d refused %0d", flash.programs,
                     flash.erases, flash.refused);
            $display("DONE cycles %0d errors %0d host_failed %0d", core_cycle, errors,
                     host_failed);
            $finish;
        end
    end

endmodule
