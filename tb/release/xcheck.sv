// ============================================================================
// xcheck.sv : unknown control outputs of the engine after reset
// ============================================================================

`timescale 1ps/1ps

module release_xcheck;

    localparam REPORT_LIMIT = 20;

    integer samples  = 0;
    integer unknowns = 0;
    reg     failed   = 1'b0;

    task check;
        input [8*40-1:0] name;
        input            unknown;
        begin
            samples = samples + 1;
            if (unknown) begin
                unknowns = unknowns + 1;
                if (unknowns <= REPORT_LIMIT)
                    $display("XCHECK unknown %0s at %0t ps", name, $time);
            end
        end
    endtask

    // ----------------------------------------------------- reset state ----
    // A domain counts as out of reset from the first rising edge of its
    // clock that finds its reset low, and stops counting if reset rises.
    reg  ctrl_out = 1'b0;
    reg  core_out = 1'b0;
    reg  tx_out   = 1'b0;
    reg  rx_out   = 1'b0;
    time ctrl_time = 0;
    time core_time = 0;
    time tx_time   = 0;
    time rx_time   = 0;

    always @(posedge tb_top.engine.clk_ctrl) begin
        if (tb_top.engine.rst_ctrl === 1'b0 && !ctrl_out) ctrl_time = $time;
        ctrl_out <= tb_top.engine.rst_ctrl === 1'b0;
    end

    always @(posedge tb_top.engine.clk_core) begin
        if (tb_top.engine.rst_core === 1'b0 && !core_out) core_time = $time;
        core_out <= tb_top.engine.rst_core === 1'b0;
    end

    always @(posedge tb_top.engine.clk_tx) begin
        if (tb_top.engine.rst_tx === 1'b0 && !tx_out) tx_time = $time;
        tx_out <= tb_top.engine.rst_tx === 1'b0;
    end

    always @(posedge tb_top.engine.clk_rx) begin
        if (tb_top.engine.rst_rx === 1'b0 && !rx_out) rx_time = $time;
        rx_out <= tb_top.engine.rst_rx === 1'b0;
    end

    // ------------------------------------------------------------- ctrl ----
    integer lane;

    always @(negedge tb_top.engine.clk_ctrl)
        if (ctrl_out && tb_top.engine.rst_ctrl === 1'b0) begin
            check("mdc",             ^tb_top.mdc             === 1'bx);
            check("mdio_oe",         ^tb_top.mdio_oe         === 1'bx);
            check("mdio_o",          tb_top.mdio_oe === 1'b1 && ^tb_top.mdio_o === 1'bx);
            check("phy_reset_drive", ^tb_top.phy_reset_drive === 1'bx);
            check("flash_cs_n",      ^tb_top.flash_cs_n      === 1'bx);
            check("flash_clk",       ^tb_top.flash_clk       === 1'bx);
            check("flash_oe",        ^tb_top.flash_oe        === 1'bx);
            for (lane = 0; lane < 4; lane = lane + 1)
                check("flash_o", tb_top.flash_oe[lane] === 1'b1 &&
                                 tb_top.flash_o[lane] !== 1'b0 && tb_top.flash_o[lane] !== 1'b1);
            check("programn_drive",  ^tb_top.programn_drive  === 1'bx);
            check("status_led",      ^tb_top.status_led      === 1'bx);
            check("ctrl_rx_valid",   ^tb_top.engine.ctrl_rx_valid === 1'bx);
            check("ctrl_rx_ready",   ^tb_top.engine.ctrl_rx_ready === 1'bx);
            check("ctrl_tx_valid",   ^tb_top.engine.ctrl_tx_valid === 1'bx);
            check("ctrl_tx_ready",   ^tb_top.engine.ctrl_tx_ready === 1'bx);
            check("ctrl_tx_last",    tb_top.engine.ctrl_tx_valid === 1'b1 &&
                                     ^tb_top.engine.ctrl_tx_last === 1'bx);
            check("rx_enable",       ^tb_top.engine.rx_enable     === 1'bx);
            check("reset_request",   ^tb_top.engine.reset_request === 1'bx);
            check("link_up",         ^tb_top.engine.link_up       === 1'bx);
        end

    // ------------------------------------------------------------- core ----
    always @(negedge tb_top.engine.clk_core)
        if (core_out && tb_top.engine.rst_core === 1'b0) begin
            check("sram_a_addr",     ^tb_top.sram_a_addr     === 1'bx);
            check("sram_a_ce_n",     ^tb_top.sram_a_ce_n     === 1'bx);
            check("sram_a_we_n",     ^tb_top.sram_a_we_n     === 1'bx);
            check("sram_a_adv_ld_n", ^tb_top.sram_a_adv_ld_n === 1'bx);
            check("sram_a_oe_n",     ^tb_top.sram_a_oe_n     === 1'bx);
            check("sram_a_clk",      ^tb_top.sram_a_clk      === 1'bx);
            check("sram_b_addr",     ^tb_top.sram_b_addr     === 1'bx);
            check("sram_b_ce_n",     ^tb_top.sram_b_ce_n     === 1'bx);
            check("sram_b_we_n",     ^tb_top.sram_b_we_n     === 1'bx);
            check("sram_b_adv_ld_n", ^tb_top.sram_b_adv_ld_n === 1'bx);
            check("sram_b_oe_n",     ^tb_top.sram_b_oe_n     === 1'bx);
            check("sram_b_clk",      ^tb_top.sram_b_clk      === 1'bx);

            check("core_rx_valid",   ^tb_top.engine.core_rx_valid === 1'bx);
            check("core_rx_ready",   ^tb_top.engine.core_rx_ready === 1'bx);
            check("core_rx_last",    tb_top.engine.core_rx_valid === 1'b1 &&
                                     ^tb_top.engine.core_rx_last === 1'bx);
            check("core_tx_valid",   ^tb_top.engine.core_tx_valid === 1'bx);
            check("core_tx_ready",   ^tb_top.engine.core_tx_ready === 1'bx);
            check("core_tx_last",    tb_top.engine.core_tx_valid === 1'b1 &&
                                     ^tb_top.engine.core_tx_last === 1'bx);
            check("creg_valid",      ^tb_top.engine.creg_valid  === 1'bx);
            check("creg_ack",        ^tb_top.engine.creg_ack    === 1'bx);
            check("creg_status",     tb_top.engine.creg_ack === 1'b1 &&
                                     ^tb_top.engine.creg_status === 1'bx);
            check("load_mode",       ^tb_top.engine.load_mode   === 1'bx);
            check("index_valid",     ^tb_top.engine.index_valid === 1'bx);

            // unit boundaries inside the core
            check("adm_valid",       ^tb_top.engine.core.adm_valid     === 1'bx);
            check("release_pulse",   ^tb_top.engine.core.release_pulse === 1'bx);
            check("probe_req",       ^tb_top.engine.core.probe_req     === 1'bx);
            check("credit_limit",    ^tb_top.engine.core.credit_limit  === 1'bx);
            check("disp_valid",      ^tb_top.engine.core.disp_valid    === 1'bx);
            check("disp_ready",      ^tb_top.engine.core.disp_ready    === 1'bx);
            check("free_a",          ^tb_top.engine.core.free_a        === 1'bx);
            check("free_b",          ^tb_top.engine.core.free_b        === 1'bx);
            check("res_valid",       ^tb_top.engine.core.res_valid     === 1'bx);
            check("res_ready",       ^tb_top.engine.core.res_ready     === 1'bx);
            check("ld_valid",        ^tb_top.engine.core.ld_valid      === 1'bx);
            check("ld_ready",        ^tb_top.engine.core.ld_ready      === 1'bx);
            check("reply_valid",     ^tb_top.engine.core.reply_valid   === 1'bx);
            check("reply_ready",     ^tb_top.engine.core.reply_ready   === 1'bx);
            check("tbl_valid",       ^tb_top.engine.core.tbl_valid     === 1'bx);
            check("tbl_rvalid",      ^tb_top.engine.core.tbl_rvalid    === 1'bx);
            check("mnt_valid_a",     ^tb_top.engine.core.mnt_valid_a   === 1'bx);
            check("mnt_ready_a",     ^tb_top.engine.core.mnt_ready_a   === 1'bx);
            check("mnt_rsp_valid_a", ^tb_top.engine.core.mnt_rsp_valid_a === 1'bx);
            check("mnt_valid_b",     ^tb_top.engine.core.mnt_valid_b   === 1'bx);
            check("mnt_ready_b",     ^tb_top.engine.core.mnt_ready_b   === 1'bx);
            check("mnt_rsp_valid_b", ^tb_top.engine.core.mnt_rsp_valid_b === 1'bx);
            check("lanes_idle",      ^tb_top.engine.core.lanes_idle    === 1'bx);
            check("intake_empty",    ^tb_top.engine.core.intake_empty  === 1'bx);
            check("result_empty",    ^tb_top.engine.core.result_empty  === 1'bx);
            check("loader_busy",     ^tb_top.engine.core.loader_busy   === 1'bx);
            check("half_a.req_valid", ^tb_top.engine.core.half_a.req_valid === 1'bx);
            check("half_a.req_ready", ^tb_top.engine.core.half_a.req_ready === 1'bx);
            check("half_a.rsp_valid", ^tb_top.engine.core.half_a.rsp_valid === 1'bx);
            check("half_a.ho_valid",  ^tb_top.engine.core.half_a.ho_valid  === 1'bx);
            check("half_a.ho_ready",  ^tb_top.engine.core.half_a.ho_ready  === 1'bx);
            check("half_b.req_valid", ^tb_top.engine.core.half_b.req_valid === 1'bx);
            check("half_b.req_ready", ^tb_top.engine.core.half_b.req_ready === 1'bx);
            check("half_b.rsp_valid", ^tb_top.engine.core.half_b.rsp_valid === 1'bx);
            check("half_b.ho_valid",  ^tb_top.engine.core.half_b.ho_valid  === 1'bx);
            check("half_b.ho_ready",  ^tb_top.engine.core.half_b.ho_ready  === 1'bx);
        end

    // --------------------------------------------------------------- tx ----
    always @(negedge tb_top.engine.clk_tx)
        if (tx_out && tb_top.engine.rst_tx === 1'b0) begin
            check("rgmii_txc",       ^tb_top.rgmii_txc    === 1'bx);
            check("rgmii_tx_ctl",    ^tb_top.rgmii_tx_ctl === 1'bx);
            check("rgmii_txd",       tb_top.rgmii_tx_ctl === 1'b1 && ^tb_top.rgmii_txd === 1'bx);
            check("tx_core_valid",   ^tb_top.engine.eth.tx_core_valid === 1'bx);
            check("tx_core_ready",   ^tb_top.engine.eth.tx_core_ready === 1'bx);
            check("tx_ctrl_valid",   ^tb_top.engine.eth.tx_ctrl_valid === 1'bx);
            check("tx_ctrl_ready",   ^tb_top.engine.eth.tx_ctrl_ready === 1'bx);
        end

    // --------------------------------------------------------------- rx ----
    always @(negedge tb_top.engine.clk_rx)
        if (rx_out && tb_top.engine.rst_rx === 1'b0) begin
            check("rx_peer_valid",   ^tb_top.engine.eth.rx_peer_valid === 1'bx);
            check("rx_arp_valid",    ^tb_top.engine.eth.rx_arp_valid  === 1'bx);
            check("rx_arp_ready",    ^tb_top.engine.eth.rx_arp_ready  === 1'bx);
        end

    // -------------------------------------------------------------- end ----
    // The run ends a fixed time after the last domain leaves reset, or
    // fails at the limit if one never does.
    reg [63:0] after_ns;
    reg [63:0] limit_ns;

    initial begin
        if (!$value$plusargs("xcheck_after_ns=%d", after_ns))
            after_ns = 64'd100000;
        if (!$value$plusargs("xcheck_limit_ns=%d", limit_ns))
            limit_ns = 64'd2000000;
        wait (ctrl_out && core_out && tx_out && rx_out);
        $display("XCHECK released ctrl %0t core %0t tx %0t rx %0t ps", ctrl_time, core_time,
                 tx_time, rx_time);
        #(after_ns * 1000);
        $display("XCHECK DONE at %0t ps samples %0d unknown %0d", $time, samples, unknowns);
        $finish;
    end

    initial begin
        #(limit_ns * 1000);
        $display("XCHECK LIMIT at %0t ps, out of reset ctrl %0d core %0d tx %0d rx %0d",
                 $time, ctrl_out, core_out, tx_out, rx_out);
        $finish;
    end

endmodule
