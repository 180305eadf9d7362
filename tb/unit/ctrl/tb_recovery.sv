// ============================================================================
// tb_recovery.sv : link watchdog and bridge answers across core resets
// ============================================================================
`timescale 1ns/1ps

module tb_recovery;

    localparam POLL_CYCLES  = 2000;
    localparam WATCH_CYCLES = 40000;
    localparam RXC_STABLE   = 1000;

    localparam [31:0] MDIO_COMMAND = 32'h020;
    localparam [31:0] MDIO_STATUS  = 32'h024;
    localparam [31:0] MDIO_CONFIG  = 32'h028;
    localparam [31:0] MDIO_SPEED   = 32'h02C;
    localparam [31:0] CONFIG_RESET = 32'h0001_0141;
    localparam [31:0] SPEED_RESET  = 32'h8800_0800;

    // ------------------------------------------------------------- clocks ----
    reg clk_ctrl = 1'b0;
    reg clk_core = 1'b0;
    reg rxc_raw  = 1'b0;

    always #10.0   clk_ctrl = !clk_ctrl;
    always #7.5113 clk_core = !clk_core;
    always #3.9996 rxc_raw  = !rxc_raw;

    // ----------------------------------------------------------- streams ----
    reg  [31:0] cmd_data;
    reg         cmd_last;
    reg         cmd_valid;
    wire        cmd_ready;
    wire [31:0] rep_data;
    wire        rep_last;
    wire        rep_valid;
    reg         rep_ready;

    `include "host_tasks.vh"

    // ------------------------------------------------------------ resets ----
    // Driven here, so that a core reset can be placed on an exact core cycle.
    reg  rst_ctrl        = 1'b1;
    reg  rst_core_global = 1'b1;
    reg  core_pulse      = 1'b0;
    wire rst_core        = rst_core_global | core_pulse;

    initial begin
        repeat (8) @(posedge clk_ctrl);
        #1 rst_ctrl = 1'b0;
        repeat (4) @(posedge clk_core);
        #1 rst_core_global = 1'b0;
    end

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

    wire mdc;
    wire mdio_o;
    wire mdio_oe;
    wire mdio;
    wire phy_drive_enable;
    wire phy_drive_value;
    wire phy_rst_oe;
    reg  phy_link = 1'b1;

    // BMCR bit 11 powers the PHY down until its reset pin clears the register.
    wire phy_powered_down = phy.regs[0][11];

    always @(posedge phy_rst_oe)
        phy.regs[0] = 16'h0000;

    assign mdio = mdio_oe ? mdio_o : phy_drive_enable ? phy_drive_value : 1'b1;

    phy_model #(.ADDRESS(5'd1)) phy (
        .mdc          (mdc),
        .mdio         (mdio),
        .drive_enable (phy_drive_enable),
        .drive_value  (phy_drive_value),
        .link         (phy_link && !phy_powered_down),
        .gigabit      (1'b1)
    );

    wire       flash_cs_n;
    wire       flash_clk;
    wire [3:0] flash_dq_o;
    wire [3:0] flash_dq_oe;
    wire [3:0] flash_dq;
    wire [3:0] model_dq_oe;
    wire [3:0] model_dq;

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
    wire        link_up;
    wire        rx_enable;
    wire [3:0]  reset_request;
    wire [47:0] cfg_mac;
    wire [31:0] cfg_ip;
    wire [15:0] cfg_port;
    wire        led_link, led_index, led_mode, led_error;

    fmi_ctrl #(
        .IMAGE               (0),
        .PHY_RESET_CYCLES    (200),
        .MDIO_POLL_CYCLES    (POLL_CYCLES),
        .LINK_WATCH_CYCLES   (WATCH_CYCLES),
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
        .rep_drained         (1'b1),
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
        .pll_lock_core       (1'b1),
        .pll_lock_ctrl       (1'b1),
        .pll_lock_tx         (1'b1),
        .pll_lock_rx         (1'b1),
        .link_up             (link_up),
        .rx_enable           (rx_enable),
        .reset_request       (reset_request),
        .ev_rx_frame         (1'b0),
        .ev_rx_crc_error     (1'b0),
        .ev_rx_drop_fifo     (1'b0),
        .ev_rx_drop_other    (1'b0),
        .ev_tx_frame         (1'b0),
        .ev_tx_discard_reset (1'b0),
        .ev_tx_drop_link     (1'b0),
        .cfg_mac             (cfg_mac),
        .cfg_ip              (cfg_ip),
        .cfg_port            (cfg_port),
        .index_valid         (1'b0),
        .load_mode           (1'b0),
        .led_link            (led_link),
        .led_index           (led_index),
        .led_mode            (led_mode),
        .led_error           (led_error)
    );

    // ========================================================= monitors ====
    integer phy_resets = 0;
    always @(posedge phy_rst_oe)
        phy_resets = phy_resets + 1;

    // ============================================================ helpers ====
    reg  [31:0] value;
    reg  [7:0]  status;
    reg  [7:0]  write_status;
    integer     k;
    integer     resets_before;
    integer     executed_before;
    integer     polls_before;
    real        started;

    task wait_ctrl(input integer cycles);
        repeat (cycles) @(posedge clk_ctrl);
    endtask

    // Waits up to a limit for link_up to take a value, and says how long it took.
    task wait_link(input want, input integer limit, output integer waited);
        begin
            waited = 0;
            while (link_up !== want && waited < limit) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
        end
    endtask

    task mdio_write(input [4:0] register, input [15:0] data);
        begin
            reg_write(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, register, data}, status);
            check(status == 8'd0, "MDIO write started");
            value = 32'h8000_0000;
            while (value[31]) reg_read(MDIO_STATUS, value, status);
        end
    endtask

    // A write that the core answers with want_status, with a core reset laid
    // over it from the core cycle after issue.
    task write_across_reset(input [31:0] address, input [31:0] data, input integer delay,
                            input [7:0] want_status, input [8*56-1:0] message);
        begin
            core.ack_delay  = delay;
            executed_before = core.executed;
            fork
                reg_write(address, data, status);
                begin
                    wait (creg_valid === 1'b1 && creg_addr == address[7:0]);
                    @(posedge clk_core) #1 core_pulse = 1'b1;
                    repeat (20) @(posedge clk_core);
                    #1 core_pulse = 1'b0;
                end
            join
            check(status == want_status, message);
            check(core.executed - executed_before == 1, "request executed exactly once");
            wait_ctrl(20);
        end
    endtask

    integer waited;

    // ============================================================ program ====
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_recovery.vcd");
            $dumpvars(0, tb_recovery);
        end

        wait (rst_ctrl === 1'b0 && rst_core === 1'b0);
        wait (dut.boot.busy === 1'b0);

        // ---------------------------------------- bridge across core reset ----
        $display("--- refused core write meeting a core reset");
        for (k = 0; k < 2; k = k + 1) begin
            write_across_reset(32'h1E0, 32'h55, k == 0 ? 2 : 40, 8'd1,
                               "refused write across a core reset answers 1");
            check(core.regs[8'hE0 >> 2] == 32'h1000_0038, "refused write had no effect");
            write_across_reset(32'h1F0, 32'h55, k == 0 ? 2 : 40, 8'd2,
                               "bad write across a core reset answers 2");
            write_across_reset(32'h104, 32'hA5A5_0001 + k, k == 0 ? 2 : 40, 8'd0,
                               "good write across a core reset answers 0");
            check(core.regs[1] == 32'hA5A5_0001 + k, "good write across a core reset took effect");
        end
        core.ack_delay  = 40;
        executed_before = core.executed;
        fork
            reg_read(32'h108, value, status);
            begin
                wait (creg_valid === 1'b1 && creg_write === 1'b0);
                @(posedge clk_core) #1 core_pulse = 1'b1;
                repeat (20) @(posedge clk_core);
                #1 core_pulse = 1'b0;
            end
        join
        check(status == 8'd1 && value == 32'd0, "read across a core reset answers 1, value 0");
        core.ack_delay = 2;
        reg_write(32'h1E4, 32'h1, status);
        check(status == 8'd1, "refused write without a reset answers 1");
        reg_read(32'h104, value, status);
        check(status == 8'd0 && value == 32'hA5A5_0002, "bridge works after the resets");
        check(core.valid_in_reset == 0, "no request issued into a core in reset");

        // ------------------------------------ access during a global reset ----
        // The global reset clears the acknowledge bit, so both values of the
        // request bit are tried. The reset ends well inside the bridge time-out.
        $display("--- core access during a global core reset");
        for (k = 0; k < 2; k = k + 1) begin
            if (dut.bridge.request_seq !== k[0])
                reg_read(32'h104, value, status);
            check(dut.bridge.request_seq === k[0], "request bit set up before the global reset");
            executed_before = core.executed;
            @(posedge clk_core) #1 rst_core_global = 1'b1;
            wait_ctrl(10);
            fork
                begin
                    reg_write(32'h104, 32'h5A5A_0000 + k, write_status);
                    reg_read(32'h104, value, status);
                end
                begin
                    wait_ctrl(400);
                    @(posedge clk_core) #1 rst_core_global = 1'b0;
                end
            join
            check(write_status == 8'd1, "write during the global reset answers 1");
            check(status == 8'd1 && value == 32'd0, "read during the global reset answers 1, value 0");
            wait_ctrl(20);
            check(core.executed == executed_before, "nothing executed across the global reset");
            reg_read(32'h104, value, status);
            check(status == 8'd0 && value == 32'hA5A5_0002, "first access after the global reset executed");
        end
        check(core.valid_in_reset == 0, "no request issued during the global reset");

        // ------------------------------------------------- bridge time-out ----
        $display("--- core access past the bridge time-out");
        core.ack_delay  = 6000;
        executed_before = core.executed;
        reg_write(32'h104, 32'hA5A5_0003, status);
        check(status == 8'd1, "write with no acknowledge in time answers 1");
        core.ack_delay = 2;
        reg_read(32'h104, value, status);
        check(status == 8'd0 && value == 32'hA5A5_0003,
              "next access waits for the open write, which took effect once");
        check(core.executed - executed_before == 2, "each request issued exactly once");

        // ------------------------------------------------- link comes up ----
        $display("--- link watchdog");
        wait_link(1'b1, 20000, waited);
        check(link_up === 1'b1, "link up after power-up");
        wait (rx_enable === 1'b1);
        resets_before = phy_resets;

        // wrong PHY address
        started = $realtime;
        reg_write(MDIO_CONFIG, CONFIG_RESET | 32'd7, status);
        check(status == 8'd0, "MDIO_CONFIG write accepted");
        wait_link(1'b0, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b0, "wrong PHY address loses the link");
        wait_ctrl(4);
        check(rx_enable === 1'b0, "rx held in reset without the link");
        wait_link(1'b1, WATCH_CYCLES + 4 * POLL_CYCLES + 12000, waited);
        $display("    link back %0.1f us after the write", ($realtime - started) / 1000.0);
        check(link_up === 1'b1, "link returns after a wrong PHY address");
        check($realtime - started >= WATCH_CYCLES * 20.0, "restore waits for the watchdog");
        check(phy_resets == resets_before + 1, "watchdog resets the PHY once");
        reg_read(MDIO_CONFIG, value, status);
        check(value == CONFIG_RESET, "MDIO_CONFIG restored");
        wait (rx_enable === 1'b1);

        // polling turned off: link held, polling back on after the watchdog
        resets_before = phy_resets;
        started       = $realtime;
        reg_write(MDIO_CONFIG, CONFIG_RESET & ~32'h0001_0000, status);
        wait_ctrl(4 * POLL_CYCLES);
        polls_before = phy.reads_served;
        wait_ctrl(4 * POLL_CYCLES);
        check(phy.reads_served == polls_before, "no poll while polling is off");
        check(link_up === 1'b1 && rx_enable === 1'b1, "link held while polling is off");
        wait_ctrl(WATCH_CYCLES);
        reg_read(MDIO_CONFIG, value, status);
        check(value == CONFIG_RESET, "polling turned back on by the watchdog");
        wait_link(1'b1, 4 * POLL_CYCLES + 12000, waited);
        check(link_up === 1'b1, "link up after polling resumes");
        check(phy.reads_served > polls_before, "polling resumed");

        // speed check that never matches
        wait (rx_enable === 1'b1);
        resets_before = phy_resets;
        reg_write(MDIO_SPEED, 32'h8800_0000, status);
        wait_link(1'b0, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b0, "wrong MDIO_SPEED loses the link");
        wait_link(1'b1, WATCH_CYCLES + 4 * POLL_CYCLES + 12000, waited);
        check(link_up === 1'b1, "link returns after a wrong MDIO_SPEED");
        reg_read(MDIO_SPEED, value, status);
        check(value == SPEED_RESET, "MDIO_SPEED restored");
        check(phy_resets == resets_before + 1, "PHY reset after a wrong MDIO_SPEED");

        // PHY register write that powers the PHY down
        wait (rx_enable === 1'b1);
        resets_before = phy_resets;
        mdio_write(5'd0, 16'h0800);
        wait_link(1'b0, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b0, "power-down write loses the link");
        wait_link(1'b1, WATCH_CYCLES + 4 * POLL_CYCLES + 12000, waited);
        check(link_up === 1'b1, "PHY reset by the watchdog brings the link back");
        check(phy_resets == resets_before + 1, "one PHY reset after the power-down write");
        reg_read(MDIO_CONFIG, value, status);
        check(value == CONFIG_RESET, "MDIO_CONFIG unchanged by the PHY write");

        // a working change is kept, and a wrong one undone in time is harmless
        wait (rx_enable === 1'b1);
        resets_before = phy_resets;
        reg_write(MDIO_SPEED, 32'h0800_0800, status);
        reg_write(MDIO_CONFIG, CONFIG_RESET | 32'd9, status);
        wait_link(1'b0, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b0, "second wrong PHY address loses the link");
        reg_write(MDIO_CONFIG, CONFIG_RESET, status);
        wait_link(1'b1, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b1, "link returns with the address written back");
        wait_ctrl(WATCH_CYCLES + 4 * POLL_CYCLES);
        check(phy_resets == resets_before, "no PHY reset once a poll has proved the setup");
        reg_read(MDIO_SPEED, value, status);
        check(value == 32'h0800_0800, "working MDIO_SPEED kept");
        reg_write(MDIO_SPEED, SPEED_RESET, status);
        wait_ctrl(4 * POLL_CYCLES + 8000);

        // a cable pull with no write behind it never resets the PHY
        resets_before = phy_resets;
        phy_link = 1'b0;
        wait_link(1'b0, 4 * POLL_CYCLES + 8000, waited);
        wait_ctrl(2 * WATCH_CYCLES);
        check(phy_resets == resets_before, "link loss alone leaves the PHY alone");
        phy_link = 1'b1;
        wait_link(1'b1, 4 * POLL_CYCLES + 8000, waited);
        check(link_up === 1'b1, "link returns with the cable");

        // ----------------------------------------------------- summary ----
        wait_ctrl(100);
        $display("tb_recovery: %0d checks passed, %0d failed", passes, errors);
        if (errors == 0)
            $display("PASS tb_recovery");
        else
            $display("FAIL tb_recovery");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL tb_recovery: watchdog expired");
        $finish;
    end

endmodule
