// ============================================================================
// tb_ctrl.sv : control unit testbench, registers, bridge, MDIO, flash, resets
// ============================================================================
`timescale 1ns/1ps

module tb_ctrl;

    localparam RXC_STABLE    = 1000;
    localparam RESET_PULSE   = 64;
    localparam RESET_MARGIN  = 256;
    localparam RESET_TIMEOUT = 65535;

    // ------------------------------------------------------------- clocks ----
    reg clk_ctrl = 1'b0;
    reg clk_core = 1'b0;
    reg clk_tx   = 1'b0;
    reg rxc_raw  = 1'b0;
    reg rxc_run  = 1'b0;

    always #10.0    clk_ctrl = !clk_ctrl;
    always #7.5113  clk_core = !clk_core;
    always #4.0003  clk_tx   = !clk_tx;

    always begin
        if (rxc_run)
            #3.9996 rxc_raw = !rxc_raw;
        else
            #5;
    end

    // rx PLL, locks 2 us after RXC starts and drops as soon as it stops
    reg     pll_lock_rx = 1'b0;
    real    last_rxc_edge = -1000.0;
    real    rxc_since     = -1.0;

    always @(posedge rxc_raw)
        last_rxc_edge = $realtime;

    always begin
        #50;
        if ($realtime - last_rxc_edge > 40.0) begin
            pll_lock_rx = 1'b0;
            rxc_since   = -1.0;
        end else if (rxc_since < 0.0) begin
            rxc_since = $realtime;
        end else if ($realtime - rxc_since > 2000.0) begin
            pll_lock_rx = 1'b1;
        end
    end

    wire clk_rx = rxc_raw & pll_lock_rx;

    reg pll_lock_ctrl = 1'b0;
    reg pll_lock_core = 1'b0;
    reg pll_lock_tx   = 1'b0;

    // ----------------------------------------------------------- streams ----
    reg  [31:0] cmd_data;
    reg         cmd_last;
    reg         cmd_valid;
    wire        cmd_ready;
    wire [31:0] rep_data;
    wire        rep_last;
    wire        rep_valid;
    reg         rep_ready;
    reg         rep_drained = 1'b1;

    `include "host_tasks.vh"

    // ------------------------------------------------------------ resets ----
    wire       rst_ctrl;
    wire       rst_core;
    wire       rst_core_global;
    wire       rst_rx;
    wire       rst_tx;
    wire       rx_enable;
    wire [3:0] dut_reset_request;
    reg  [3:0] tb_reset_request = 4'd0;

    fmi_reset #(
        .PULSE_CYCLES    (RESET_PULSE)
    ) resets (
        .clk_ctrl        (clk_ctrl),
        .clk_core        (clk_core),
        .clk_rx          (clk_rx),
        .clk_tx          (clk_tx),
        .pll_lock_ctrl   (pll_lock_ctrl),
        .pll_lock_core   (pll_lock_core),
        .pll_lock_tx     (pll_lock_tx),
        .rx_enable       (rx_enable),
        .reset_request   (dut_reset_request | tb_reset_request),
        .rst_ctrl        (rst_ctrl),
        .rst_core        (rst_core),
        .rst_core_global (rst_core_global),
        .rst_rx          (rst_rx),
        .rst_tx          (rst_tx)
    );

    // ------------------------------------------------------------ models ----
    wire        creg_valid;
    wire        creg_write;
    wire [7:0]  creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    wire [1:0]  creg_status;

    core_model core (
        .clk         (clk_core),
        .rst         (rst_core),
        .creg_valid  (creg_valid),
        .creg_write  (creg_write),
        .creg_addr   (creg_addr),
        .creg_wdata  (creg_wdata),
        .creg_ack    (creg_ack),
        .creg_rdata  (creg_rdata),
        .creg_status (creg_status)
    );

    wire       mdc;
    wire       mdio_o;
    wire       mdio_oe;
    wire       mdio;
    wire       phy_drive_enable;
    wire       phy_drive_value;
    reg        phy_link    = 1'b0;
    reg        phy_gigabit = 1'b0;

    // open-drain line with its board pull-up
    assign mdio = mdio_oe ? mdio_o : phy_drive_enable ? phy_drive_value : 1'b1;

    phy_model #(.ADDRESS(5'd1)) phy (
        .mdc          (mdc),
        .mdio         (mdio),
        .drive_enable (phy_drive_enable),
        .drive_value  (phy_drive_value),
        .link         (phy_link),
        .gigabit      (phy_gigabit)
    );

    integer mdio_contention = 0;
    always @(mdio_oe or phy_drive_enable)
        if (mdio_oe && phy_drive_enable)
            mdio_contention = mdio_contention + 1;

    wire       flash_cs_n;
    wire       flash_clk;
    wire [3:0] flash_dq_o;
    wire [3:0] flash_dq_oe;
    wire [3:0] flash_dq;
    wire [3:0] model_dq_oe;
    wire [3:0] model_dq;

    // pulled-up lines driven from either side
    assign flash_dq = (flash_dq_oe & flash_dq_o) | (model_dq_oe & model_dq) |
                      ~(flash_dq_oe | model_dq_oe);

    flash_model flash (
        .cs_n         (flash_cs_n),
        .sck          (flash_clk),
        .dq           (flash_dq),
        .drive_enable (model_dq_oe),
        .drive_value  (model_dq)
    );

    // --------------------------------------------------------------- DUT ----
    wire        programn_n;
    wire        phy_rst_oe;
    wire        link_up;
    wire [47:0] cfg_mac;
    wire [31:0] cfg_ip;
    wire [15:0] cfg_port;
    wire        led_link;
    wire        led_index;
    wire        led_mode;
    wire        led_error;
    reg  [6:0]  events      = 7'd0;
    reg         index_valid = 1'b0;
    reg         load_mode   = 1'b0;

    fmi_ctrl #(
        .IMAGE               (0),
        .PHY_RESET_CYCLES    (200),
        .MDIO_POLL_CYCLES    (2000),
        .RXC_STABLE_CYCLES   (RXC_STABLE),
        .RXC_RATE_WINDOW     (1000),
        .FLASH_RESET_WAIT    (100),
        .BRIDGE_TIMEOUT      (3000)
    ) dut (
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .cmd_data            (cmd_data),
        .cmd_last            (cmd_last),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .rep_data            (rep_data),
        .rep_last            (rep_last),
        .rep_valid           (rep_valid),
        .rep_ready           (rep_ready),
        .rep_drained         (rep_drained),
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
        .mdio_i              (mdio),
        .mdio_o              (mdio_o),
        .mdio_oe             (mdio_oe),
        .phy_rst_oe          (phy_rst_oe),
        .flash_cs_n          (flash_cs_n),
        .flash_clk           (flash_clk),
        .flash_dq_i          (flash_dq),
        .flash_dq_o          (flash_dq_o),
        .flash_dq_oe         (flash_dq_oe),
        .programn_n          (programn_n),
        .rxc_raw             (rxc_raw),
        .pll_lock_core       (pll_lock_core),
        .pll_lock_ctrl       (pll_lock_ctrl),
        .pll_lock_tx         (pll_lock_tx),
        .pll_lock_rx         (pll_lock_rx),
        .link_up             (link_up),
        .rx_enable           (rx_enable),
        .reset_request       (dut_reset_request),
        .ev_rx_frame         (events[0]),
        .ev_rx_crc_error     (events[1]),
        .ev_rx_drop_fifo     (events[2]),
        .ev_rx_drop_other    (events[3]),
        .ev_tx_frame         (events[4]),
        .ev_tx_discard_reset (events[5]),
        .ev_tx_drop_link     (events[6]),
        .cfg_mac             (cfg_mac),
        .cfg_ip              (cfg_ip),
        .cfg_port            (cfg_port),
        .index_valid         (index_valid),
        .load_mode           (load_mode),
        .led_link            (led_link),
        .led_index           (led_index),
        .led_mode            (led_mode),
        .led_error           (led_error)
    );

    // ========================================================= monitors ====
    integer rise_ctrl = 0, rise_core = 0, rise_core_global = 0, rise_rx = 0, rise_tx = 0;

    always @(posedge rst_ctrl)        rise_ctrl        = rise_ctrl + 1;
    always @(posedge rst_core)        rise_core        = rise_core + 1;
    always @(posedge rst_core_global) rise_core_global = rise_core_global + 1;
    always @(posedge rst_rx)          rise_rx          = rise_rx + 1;
    always @(posedge rst_tx)          rise_tx          = rise_tx + 1;

    // No flash pin may be driven from both sides.
    integer contention = 0;
    always @(flash_dq_oe or model_dq_oe)
        if ((flash_dq_oe & model_dq_oe) != 4'd0 && !flash_cs_n) begin
            contention = contention + 1;
            $display("%t flash bus contention %b %b", $time, flash_dq_oe, model_dq_oe);
        end

    // core side of the bridge: when a request is first seen, relative to the
    // end of the core reset
    integer core_cycles_since_reset = 0;
    integer first_cycle_hits        = 0;
    integer first_cycle_issued      = 0;

    always @(posedge clk_core) begin
        if (dut.bridge.core_state == 2'd1 &&
            dut.bridge.request_sync[1] != dut.bridge.done_seq &&
            !rst_core && core_cycles_since_reset == 0) begin
            first_cycle_hits = first_cycle_hits + 1;
            #1 if (dut.bridge.core_state == 2'd2)
                first_cycle_issued = first_cycle_issued + 1;
        end
        if (rst_core)
            core_cycles_since_reset = 0;
        else
            core_cycles_since_reset = core_cycles_since_reset + 1;
    end

    // command port around the end of the global reset
    reg     accept_armed      = 1'b0;
    real    rst_ctrl_fall     = 0.0;
    real    first_accept      = 0.0;
    integer accepted_in_reset = 0;

    always @(negedge rst_ctrl)
        rst_ctrl_fall = $realtime;

    always @(posedge clk_ctrl)
        if (cmd_valid && cmd_ready) begin
            if (rst_ctrl)
                accepted_in_reset = accepted_in_reset + 1;
            if (accept_armed) begin
                first_accept = $realtime;
                accept_armed = 1'b0;
            end
        end

    // The PHY drops a management frame in its reset and releases MDIO, also
    // from a drive it scheduled just before the reset.
    always @(posedge phy_rst_oe) begin
        phy.in_frame = 1'b0;
        phy.ones     = 0;
        #(phy.OUTPUT_DELAY + 1);
        phy.drive_enable = 1'b0;
    end

    // While queue_holds is set, the bench stands for a transmit queue that
    // has not yet sent the reply, so rep_drained falls after the first reply
    // word it takes, as the transmit queue's flag does.
    reg queue_holds = 1'b0;

    always @(posedge clk_ctrl)
        if (queue_holds && rep_valid && rep_ready)
            rep_drained <= 1'b0;

    // reply ends and request rises, in ctrl cycles. Bit 4 is the PHY reset.
    wire [4:0] requests = {phy_rst_oe, dut_reset_request};
    integer    ctrl_cycle    = 0;
    integer    reply_offered = 0;
    integer    reply_taken   = 0;
    integer    request_rise [0:4];
    integer    request_bit;
    reg        offer_seen    = 1'b0;
    reg  [4:0] requests_before = 5'd0;

    initial
        for (request_bit = 0; request_bit < 5; request_bit = request_bit + 1)
            request_rise[request_bit] = 0;

    always @(posedge clk_ctrl) begin
        ctrl_cycle = ctrl_cycle + 1;
        if (rep_valid && rep_last && !offer_seen) begin
            reply_offered = ctrl_cycle;
            offer_seen    = 1'b1;
        end
        if (rep_valid && rep_ready && rep_last) begin
            reply_taken = ctrl_cycle;
            offer_seen  = 1'b0;
        end
        for (request_bit = 0; request_bit < 5; request_bit = request_bit + 1)
            if (requests[request_bit] && !requests_before[request_bit])
                request_rise[request_bit] = ctrl_cycle;
        requests_before = requests;
    end

    // ============================================================ helpers ====
    reg  [31:0] value;
    reg  [7:0]  status;
    integer     n;
    integer     k;
    integer     count_before;
    integer     waited;
    integer     executed_before;
    integer     clears_before;
    integer     issued_at;
    integer     drained_at;
    integer     delay;
    real        started;

    task wait_ctrl(input integer cycles);
        repeat (cycles) @(posedge clk_ctrl);
    endtask

    task pulse_event(input integer which, input integer times);
        integer j;
        for (j = 0; j < times; j = j + 1) begin
            @(negedge clk_ctrl) events[which] = 1'b1;
            @(negedge clk_ctrl) events[which] = 1'b0;
        end
    endtask

    function defined(input [63:0] bits);
        defined = ^bits !== 1'bx;
    endfunction

    // ============================================================ program ====
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_ctrl.vcd");
            $dumpvars(0, tb_ctrl);
        end

        // -------------------------------------------- power-up, RXC absent
        $display("--- power-up with RXC absent");
        #200;
        check(rst_ctrl === 1'b1 && rst_core === 1'b1 && rst_rx === 1'b1 && rst_tx === 1'b1,
              "every reset asserted count_before the PLLs lock");
        check(cmd_ready === 1'b0, "command port refuses during reset");
        pll_lock_ctrl = 1'b1;
        pll_lock_core = 1'b1;
        pll_lock_tx   = 1'b1;
        wait (rst_ctrl === 1'b0);
        wait_ctrl(4);
        check(defined({cmd_ready, rep_valid, flash_cs_n, flash_clk, mdc, mdio_oe,
                       programn_n, phy_rst_oe, creg_valid, rx_enable, dut_reset_request,
                       led_link, led_index, led_mode, led_error, flash_dq_oe, link_up}),
              "no unknown control output after reset");
        wait (rst_core === 1'b0 && rst_tx === 1'b0);
        check(rst_core_global === 1'b0, "core global reset released");
        wait_ctrl(3000);
        check(rst_rx === 1'b1, "rx reset held while RXC is absent");

        // ------------------------------------------------- registers ----
        $display("--- register access");
        reg_read(32'h000, value, status);
        check(status == 8'd0 && value == 32'h464D4931, "ID register");
        reg_read(32'h004, value, status);
        check(status == 8'd0 && value == 32'd0, "IMAGE register reads golden");
        reg_write(32'h010, 32'h0000_1234, status);
        check(status == 8'd0, "MAC high write accepted");
        reg_write(32'h014, 32'h5678_9ABC, status);
        reg_read(32'h010, value, status);
        check(value == 32'h1234, "MAC high reads back");
        check(cfg_mac == 48'h1234_5678_9ABC, "cfg_mac follows the registers");
        reg_write(32'h018, 32'h0A00_0002, status);
        reg_write(32'h01C, 32'd7401, status);
        check(cfg_ip == 32'h0A00_0002 && cfg_port == 16'd7401, "IP and port registers");
        reg_read(32'h200, value, status);
        check(status == 8'd2, "address above the core window is refused");
        reg_read(32'h006, value, status);
        check(status == 8'd2, "unaligned address is refused");
        reg_read(32'h0FC, value, status);
        check(status == 8'd2, "undefined ctrl register is refused");
        reg_write(32'h000, 32'd1, status);
        check(status == 8'd2, "write to a read-only register is refused");

        seq = seq + 16'd1;
        tx_words[0] = {8'h01, 8'h00, seq};
        tx_words[1] = 32'h000;
        tx_words[2] = 32'h0;
        tx_len = 3;
        transact(5000);
        check(reply_len == 3 && reply[0][23:16] == 8'd2, "REG_READ with a body is refused");

        seq = seq + 16'd1;
        tx_words[0] = {8'h02, 8'h00, seq};
        tx_len = 1;
        transact(5000);
        check(reply_len == 2 && reply[0] == {8'h82, 8'd2, seq}, "one-word frame gets status 2");

        count_before = rx_frames;
        tx_words[0] = {8'h55, 8'h00, 16'h0};
        tx_words[1] = 32'h0;
        tx_words[2] = 32'h0;
        tx_len = 3;
        send_frame;
        wait_ctrl(200);
        check(rx_frames == count_before, "unknown frame type is dropped without reply");

        // random stalls on both streams from here on
        stall_percent = 30;
        gap_percent   = 20;
        for (n = 0; n < 20; n = n + 1) begin
            reg_write(32'h018, 32'hC0A8_0000 + n, status);
            reg_read(32'h018, value, status);
            check(value == 32'hC0A8_0000 + n, "IP write and read under stalls");
        end

        // ----------------------------------------------- event counters ----
        $display("--- event counters");
        for (k = 0; k < 7; k = k + 1)
            pulse_event(k, k + 2);
        for (k = 0; k < 7; k = k + 1) begin
            reg_read(32'h080 + 4 * k, value, status);
            check(value == k + 2, "event counter counts its strobes");
        end
        reg_write(32'h084, 32'd0, status);
        reg_read(32'h084, value, status);
        check(value == 32'd0, "event counter clears on write");
        reg_read(32'h088, value, status);
        check(value == 32'd4, "other counters keep their value");

        index_valid = 1'b1;
        load_mode   = 1'b1;
        wait_ctrl(5);
        reg_read(32'h008, value, status);
        check(value[7] && value[8], "index valid and load mode reach the status register");
        check(led_index && led_mode, "index and mode lights");
        index_valid = 1'b0;
        load_mode   = 1'b0;

        // ------------------------------------------------------- bridge ----
        $display("--- core register bridge");
        for (n = 0; n < 16; n = n + 1) begin
            core.ack_delay = n % 5;
            reg_write(32'h100 + 4 * n, 32'hA500_0000 + n, status);
            check(status == 8'd0, "core write accepted");
            reg_read(32'h100 + 4 * n, value, status);
            check(status == 8'd0 && value == 32'hA500_0000 + n, "core read returns the write");
        end
        reg_read(32'h1F0, value, status);
        check(status == 8'd2, "core status passes through the bridge");
        check(core.valid_in_reset == 0, "no request issued into a core in reset");

        // counter-clear write with a core reset between issue and acknowledge
        $display("--- R16: core reset between execution and acknowledge");
        // two passes, so the request sequence bit takes both values
        for (k = 0; k < 2; k = k + 1) begin
            core.ack_delay  = 40;
            clears_before   = core.clears;
            executed_before = core.executed;
            fork
                reg_write(32'h140, 32'h0, status);
                begin
                    wait (creg_valid === 1'b1 && creg_write === 1'b1 && creg_addr == 8'h40);
                    @(negedge clk_ctrl) tb_reset_request[0] = 1'b1;
                    @(negedge clk_ctrl) tb_reset_request[0] = 1'b0;
                end
            join
            wait (rst_core === 1'b0);
            wait_ctrl(200);
            check(core.clears - clears_before == 1, "counter-clear write executed exactly once");
            check(core.executed - executed_before == 1, "no request replayed after the core reset");
            check(status == 8'd0, "interrupted write reports accepted");
        end
        check(rise_core >= 2, "core reset happened");
        core.ack_delay = 2;
        reg_read(32'h104, value, status);
        check(status == 8'd0 && value == 32'hA500_0001, "bridge works after the core reset");

        // a read cut off by the reset is refused and not replayed
        core.ack_delay  = 40;
        executed_before = core.executed;
        fork
            reg_read(32'h108, value, status);
            begin
                wait (creg_valid === 1'b1 && creg_write === 1'b0);
                @(negedge clk_ctrl) tb_reset_request[0] = 1'b1;
                @(negedge clk_ctrl) tb_reset_request[0] = 1'b0;
            end
        join
        check(status == 8'd1 && value == 32'd0, "read cut off by core reset is refused");
        wait (rst_core === 1'b0);
        wait_ctrl(100);
        check(core.executed - executed_before == 1, "cut-off read not replayed");
        core.ack_delay = 2;

        // requests that meet the end of a core reset at every phase
        $display("--- core reset end swept across a request");
        stall_percent = 0;
        gap_percent   = 0;
        for (n = 0; n < 48; n = n + 1) begin
            executed_before = core.executed;
            @(negedge clk_ctrl) tb_reset_request[0] = 1'b1;
            @(negedge clk_ctrl) tb_reset_request[0] = 1'b0;
            #(n * 1.37);
            wait_ctrl(RESET_PULSE - 8 + n / 4);
            reg_read(32'h10C, value, status);
            check((status == 8'd0 && value == 32'hA500_0003 &&
                   core.executed - executed_before == 1) ||
                  (status == 8'd1 && core.executed == executed_before),
                  "request meeting a core reset is executed once or refused");
            wait (rst_core === 1'b0);
            wait_ctrl(20);
        end
        $display("    request first seen in the first core cycle after reset: %0d times, issued %0d",
                 first_cycle_hits, first_cycle_issued);
        check(first_cycle_hits > 0 && first_cycle_issued == first_cycle_hits,
              "request in the first core cycle after reset is issued");
        check(core.valid_in_reset == 0, "creg_valid never asserted during core reset");

        // ------------------------------------------------------- MDIO ----
        $display("--- MDIO");
        stall_percent = 20;
        gap_percent   = 10;
        phy_link    = 1'b1;
        phy_gigabit = 1'b1;
        started = $realtime;
        wait (link_up === 1'b1);
        $display("    link_up after %0.1f us", ($realtime - started) / 1000.0);
        check(led_link === 1'b1, "link light");
        reg_write(32'h020, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0}, status);
        check(status == 8'd0, "MDIO read started");
        value = 32'h8000_0000;
        while (value[31]) reg_read(32'h024, value, status);
        check(value[30] == 1'b0 && value[15:0] == 16'h001C, "MDIO read of PHY identifier");
        reg_write(32'h020, {5'd0, 1'b1, 5'd1, 5'd4, 16'h01E1}, status);
        value = 32'h8000_0000;
        while (value[31]) reg_read(32'h024, value, status);
        check(phy.regs[4] == 16'h01E1, "MDIO write reaches the PHY");
        reg_write(32'h020, {5'd0, 1'b0, 5'd7, 5'd2, 16'd0}, status);
        value = 32'h8000_0000;
        while (value[31]) reg_read(32'h024, value, status);
        check(value[30] == 1'b1, "absent PHY address reports no turnaround");
        reg_read(32'h030, value, status);
        check(value[31:16] == 16'h796D && value[15:0] == 16'h0800, "polled PHY registers");

        phy_gigabit = 1'b0;
        wait_ctrl(9000);
        check(link_up === 1'b0, "link_up drops without a 1000 Mb/s partner");
        phy_gigabit = 1'b1;
        wait_ctrl(9000);
        check(link_up === 1'b1, "link_up returns");
        phy_link = 1'b0;
        wait_ctrl(9000);
        check(link_up === 1'b0, "link_up drops with the link");
        phy_link = 1'b1;
        wait (link_up === 1'b1);

        // ------------------------------------------------- RXC (R4) ----
        $display("--- RXC start from power-up, stop and restart");
        check(rst_rx === 1'b1, "rx reset held while RXC has never run");
        rxc_run = 1'b1;
        started = $realtime;
        wait (rst_rx === 1'b0);
        $display("    rx reset released %0.1f us after RXC started", ($realtime - started) / 1000.0);
        check($realtime - started >= RXC_STABLE * 20.0, "rx reset waits for the stable time");
        reg_read(32'h034, value, status);
        wait_ctrl(2100);
        reg_read(32'h034, value, status);
        $display("    RXC rate register %0d", value);
        check(value >= 32'd305 && value <= 32'd320, "RXC rate counter near 125 MHz");

        count_before = rise_rx;
        fork
            for (n = 0; n < 6; n = n + 1) begin
                reg_read(32'h000, value, status);
                check(value == 32'h464D4931, "register traffic while RXC stops");
            end
            // The count is watched rather than rst_rx, which would race the
            // counter update. The wait ends after 10 us so a lost reset fails.
            begin
                wait_ctrl(30);
                rxc_run = 1'b0;
                started = $realtime;
                waited  = 0;
                while (rise_rx == count_before && waited < 500) begin
                    @(posedge clk_ctrl);
                    waited = waited + 1;
                end
                $display("    rx reset seen %0.1f ns after RXC stopped", $realtime - started);
            end
        join
        check(rise_rx == count_before + 1, "RXC loss asserts the rx reset");
        wait_ctrl(2000);
        check(rst_rx === 1'b1, "rx reset held while RXC is stopped");
        rxc_run = 1'b1;
        started = $realtime;
        wait (rst_rx === 1'b0);
        $display("    rx reset released %0.1f us after RXC restarted", ($realtime - started) / 1000.0);
        check($realtime - started >= RXC_STABLE * 20.0, "rx reset again waits for the stable time");

        phy_link = 1'b0;
        wait (rst_rx === 1'b1);
        check(1'b1, "link loss asserts the rx reset");
        phy_link = 1'b1;
        wait (rst_rx === 1'b0);
        check(1'b1, "rx reset ends after the link returns");

        // ------------------------------------------- resets one at a time ----
        $display("--- each reset alone");
        stall_percent = 0;
        gap_percent   = 0;
        for (k = 0; k < 3; k = k + 1) begin
            count_before = rise_ctrl + rise_core + rise_core_global + rise_rx + rise_tx;
            n = (k == 0) ? rise_core : (k == 1) ? rise_rx : rise_tx;
            reg_write(32'h00C, 32'd1 << k, status);
            check(status == 8'd0, "reset register write accepted");
            // the tx request starts the margin after its reply
            wait_ctrl(RESET_PULSE + 40 + (k == 2 ? RESET_MARGIN : 0));
            check(rise_ctrl + rise_core + rise_core_global + rise_rx + rise_tx == count_before + 1,
                  "one reset register bit pulses exactly one reset");
            check(((k == 0) ? rise_core : (k == 1) ? rise_rx : rise_tx) == n + 1,
                  "the requested domain was reset");
            check(rst_core === 1'b0 && rst_rx === 1'b0 && rst_tx === 1'b0,
                  "the domain leaves reset after the pulse");
        end

        // core reset in the middle of back-to-back core accesses
        fork
            for (n = 0; n < 12; n = n + 1) begin
                reg_read(32'h110, value, status);
                check((status == 8'd0 && value == 32'hA500_0004) || status == 8'd1,
                      "core read around a core reset");
            end
            begin
                wait_ctrl(150);
                @(negedge clk_ctrl) tb_reset_request[0] = 1'b1;
                @(negedge clk_ctrl) tb_reset_request[0] = 1'b0;
            end
        join

        // ----------------------------------------- requests after the reply ----
        $display("--- core and rx requests at once, tx, global and PHY after the reply");

        // core and rx
        issued_at = ctrl_cycle;
        reg_write(32'h00C, 32'h0000_0003, status);
        check(status == 8'd0, "core and rx reset write accepted");
        check(request_rise[0] > issued_at && request_rise[0] <= reply_taken &&
              request_rise[1] > issued_at && request_rise[1] <= reply_taken,
              "core and rx requests start ahead of the reply");
        wait_ctrl(RESET_PULSE + 40);

        // tx, global and PHY, the reply's last word refused with rep_drained high
        stall_percent = 0;
        issued_at = ctrl_cycle;
        fork
            reg_write(32'h00C, 32'h0000_001C, status);
            begin
                wait (rep_valid === 1'b1 && rep_last === 1'b1);
                stall_percent = 100;
                wait_ctrl(2 * RESET_MARGIN);
                check(request_rise[2] < issued_at && request_rise[3] < issued_at &&
                      request_rise[4] < issued_at,
                      "no tx, global or PHY request before the reply is taken");
                stall_percent = 0;
            end
        join
        check(status == 8'd0, "tx, global and PHY reset write answered");
        check(reply_taken - reply_offered >= 2 * RESET_MARGIN, "last reply word held");
        wait (rst_ctrl === 1'b1);
        wait_ctrl(4);
        for (k = 2; k < 5; k = k + 1) begin
            delay = request_rise[k] - reply_taken;
            $display("    request bit %0d %0d ctrl cycles after the reply was taken", k, delay);
            check(delay >= RESET_MARGIN && delay <= RESET_MARGIN + 8,
                  "tx, global and PHY requests the margin after the reply is taken");
        end
        wait (rst_ctrl === 1'b0 && rst_core === 1'b0 && rst_tx === 1'b0);
        wait (link_up === 1'b1 && rst_rx === 1'b0);

        // the same with the reply taken and still in the queue
        queue_holds = 1'b1;
        issued_at = ctrl_cycle;
        reg_write(32'h00C, 32'h0000_001C, status);
        check(status == 8'd0, "tx, global and PHY reset write answered");
        wait_ctrl(2 * RESET_MARGIN);
        check(rep_drained === 1'b0 && request_rise[2] < issued_at && request_rise[3] < issued_at &&
              request_rise[4] < issued_at,
              "no tx, global or PHY request before the queue drains");
        @(negedge clk_ctrl) begin
            queue_holds = 1'b0;
            rep_drained = 1'b1;
        end
        drained_at = ctrl_cycle + 1;
        wait (rst_ctrl === 1'b1);
        wait_ctrl(4);
        for (k = 2; k < 5; k = k + 1) begin
            delay = request_rise[k] - drained_at;
            $display("    request bit %0d %0d ctrl cycles after the queue drained", k, delay);
            check(delay >= RESET_MARGIN && delay <= RESET_MARGIN + 8,
                  "tx, global and PHY requests the margin after the queue drains");
        end
        wait (rst_ctrl === 1'b0 && rst_core === 1'b0 && rst_tx === 1'b0);
        wait (link_up === 1'b1 && rst_rx === 1'b0);

        // a register frame behind the PHY request waits for the reset
        queue_holds = 1'b1;
        issued_at = ctrl_cycle;
        reg_write(32'h00C, 32'h0000_0010, status);
        check(status == 8'd0, "PHY reset write answered");
        count_before = rx_frames;
        fork
            reg_read(32'h000, value, status);
            begin
                wait_ctrl(2 * RESET_MARGIN);
                check(request_rise[4] < issued_at, "no PHY reset before the queue drains");
                check(rx_frames == count_before, "frame behind the PHY request waits");
                @(negedge clk_ctrl) begin
                    queue_holds = 1'b0;
                    rep_drained = 1'b1;
                end
                drained_at = ctrl_cycle + 1;
            end
        join
        check(status == 8'd0 && value == 32'h464D4931, "frame behind the PHY request answered");
        check(reply_taken > request_rise[4], "frame behind the PHY request answered after it");
        delay = request_rise[4] - drained_at;
        $display("    PHY reset %0d ctrl cycles after the queue drained", delay);
        check(delay >= RESET_MARGIN && delay <= RESET_MARGIN + 8,
              "PHY reset the margin after the queue drains");
        wait (link_up === 1'b1 && rst_rx === 1'b0);

        // The queue never sends the reply, so the requests follow the
        // time-out, which counts from the reply's last word offered, not taken.
        queue_holds  = 1'b1;
        count_before = rise_ctrl;
        fork
            reg_write(32'h00C, 32'h0000_001C, status);
            begin
                wait (rep_valid === 1'b1 && rep_last === 1'b1);
                stall_percent = 100;
                wait_ctrl(1000);
                stall_percent = 0;
            end
        join
        check(status == 8'd0, "tx, global and PHY reset write answered");
        check(reply_taken - reply_offered >= 1000, "last reply word held");
        waited = 0;
        while (rise_ctrl == count_before && waited < RESET_TIMEOUT + 1000) begin
            @(posedge clk_ctrl);
            waited = waited + 1;
        end
        wait_ctrl(4);
        @(negedge clk_ctrl) begin
            queue_holds = 1'b0;
            rep_drained = 1'b1;
        end
        for (k = 2; k < 5; k = k + 1) begin
            delay = request_rise[k] - reply_offered;
            $display("    request bit %0d %0d ctrl cycles after the reply was offered", k, delay);
            check(delay >= RESET_TIMEOUT && delay <= RESET_TIMEOUT + 8,
                  "tx, global and PHY requests the time-out after the offer");
        end
        wait (rst_ctrl === 1'b0 && rst_core === 1'b0 && rst_tx === 1'b0);
        wait (link_up === 1'b1 && rst_rx === 1'b0);

        // global reset in the middle of a frame, then a frame presented in
        // the first cycle after the reset ends
        $display("--- global reset in mid-frame");
        count_before = rise_ctrl;
        @(negedge clk_ctrl);
        cmd_valid = 1'b1;
        cmd_data  = {8'h02, 8'h00, 16'h7777};
        cmd_last  = 1'b0;
        @(negedge clk_ctrl);
        cmd_data  = 32'h018;
        @(negedge clk_ctrl);
        cmd_valid = 1'b0;
        tb_reset_request[3] = 1'b1;
        @(negedge clk_ctrl) tb_reset_request[3] = 1'b0;
        wait (rst_ctrl === 1'b1);
        check(rise_ctrl == count_before + 1, "global reset asserted");
        check(rise_core_global > 0, "global reset reaches the core domain");
        seq         = seq + 16'd1;
        tx_words[0] = {8'h01, 8'h00, seq};
        tx_words[1] = 32'h018;
        tx_len      = 2;
        accept_armed = 1'b1;
        transact(5000);
        check(accepted_in_reset == 0, "command port refuses during the global reset");
        check(first_accept - rst_ctrl_fall > 19.0 && first_accept - rst_ctrl_fall < 21.0,
              "command port accepts in the first cycle after reset");
        check(reply_len == 3 && reply[0] == {8'h81, 8'd0, seq} && reply[2] == 32'hC0A8_010A,
              "frame in the first cycle after global reset answered with defaults");

        // ------------------------------------------------------ flash ----
        $display("--- flash access and golden region guard");
        stall_percent = 25;
        wait (dut.boot.busy === 1'b0);
        flash_frame(3'd4, 24'd0, 8'd1, 0, status);
        check(status == 8'd0 && reply_len == 3 && reply[2][31:8] == 24'hEF4018, "READ_ID");

        for (n = 0; n < 8; n = n + 1)
            tx_words[2 + n] = 32'h0102_0304 * (n + 1);
        flash_frame(3'd1, 24'h400100, 8'd8, 8, status);
        check(status == 8'd0, "program in the update region");
        check(flash.mem[24'h400100] == 8'h01 && flash.mem[24'h40011F] == 8'h20, "programmed bytes");
        flash_frame(3'd0, 24'h4000F8, 8'd12, 0, status);
        check(status == 8'd0 && reply_len == 14, "quad read reply length");
        check(reply[2] == 32'hFFFF_FFFF && reply[4] == 32'h0102_0304 &&
              reply[11] == 32'h0810_1820, "quad read data");
        reg_write(32'h050, 32'd0, status);
        flash_frame(3'd0, 24'h400100, 8'd8, 0, status);
        check(reply[2] == 32'h0102_0304 && reply[9] == 32'h0810_1820, "single-line read data");
        reg_write(32'h050, 32'd1, status);

        flash_frame(3'd2, 24'h400123, 8'd0, 0, status);
        check(status == 8'd0 && flash.mem[24'h400100] == 8'hFF, "sector erase");

        count_before = flash.command_count;
        tx_words[2] = 32'h0;
        flash_frame(3'd1, 24'h3FFF00, 8'd1, 1, status);
        check(status == 8'd2, "program in the golden region refused");
        flash_frame(3'd2, 24'h3FF000, 8'd0, 0, status);
        check(status == 8'd2, "sector erase in the golden region refused");
        flash_frame(3'd3, 24'h000000, 8'd0, 0, status);
        check(status == 8'd2, "block erase of the golden image refused");
        flash_frame(3'd3, 24'hC00000, 8'd0, 0, status);
        check(status == 8'd2, "erase beyond the flash map refused");
        flash_frame(3'd1, 24'h7FFF00, 8'd1, 1, status);
        check(status == 8'd2, "program in the jump table sector refused");
        flash_frame(3'd2, 24'h7FF000, 8'd0, 0, status);
        check(status == 8'd2, "sector erase of the jump table sector refused");
        flash_frame(3'd3, 24'h7F0000, 8'd0, 0, status);
        check(status == 8'd2, "block erase over the jump table sector refused");
        check(flash.command_count == count_before && flash.golden_writes == 0,
              "refused commands never reach the flash");
        flash_frame(3'd1, 24'h4000F0, 8'd8, 8, status);
        check(status == 8'd2, "program crossing a page refused");
        flash_frame(3'd1, 24'h400000, 8'd4, 2, status);
        check(status == 8'd2, "program with a short body refused");
        flash_frame(3'd0, 24'h400000, 8'd0, 0, status);
        check(status == 8'd2, "read of zero words refused");
        flash_frame(3'd6, 24'h400000, 8'd0, 0, status);
        check(status == 8'd2, "unknown flash operation refused");
        flash_frame(3'd3, 24'h410000, 8'd0, 0, status);
        check(status == 8'd0, "block erase in the update region");
        check(contention == 0 && flash.protocol_errors == 0, "flash bus clean");
        check(mdio_contention == 0, "MDIO line never driven from both ends");

        // ----------------------------------------------------- summary ----
        wait_ctrl(100);
        check(core.valid_in_reset == 0, "no core request during core reset over the run");
        $display("tb_ctrl: %0d checks passed, %0d failed", passes, errors);
        if (errors == 0)
            $display("PASS tb_ctrl");
        else
            $display("FAIL tb_ctrl");
        $finish;
    end

    initial begin
        #10_000_000;
        $display("FAIL tb_ctrl: watchdog expired");
        $finish;
    end

endmodule
