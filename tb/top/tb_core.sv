// ============================================================================
// tb_core.sv : search core with frame streams, host and SRAMs
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

`ifndef CAPTURE_PHASE_A
`define CAPTURE_PHASE_A 234
`endif
`ifndef CAPTURE_PHASE_B
`define CAPTURE_PHASE_B 234
`endif
`ifndef CORE_RESEED
`define CORE_RESEED 0
`endif

module tb_core;

    localparam REFERENCE_PERIOD = 40000;

    // ----------------------------------------------------------- clocks ----
    // Core, sram and both capture clocks come from fmi_clocks itself, so the
    // capture steps that the banks ask for reach the core PLL model through
    // the same queue and phase ports as on the device.
    reg clk_25m = 1'b0;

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

    reg [63:0] cycle = 64'd0;
    always @(posedge clk_core) cycle <= cycle + 64'd1;

    // ----------------------------------------------------------- resets ----
    reg rst        = 1'b1;
    reg rst_global = 1'b1;

    integer errors         = 0;
    reg     sending_reply  = 1'b0;
    reg     queue_in_frame = 1'b0;
    integer reply_index    = 0;

    // ---------------------------------------------------------- streams ----
    wire [31:0] rx_data;
    wire        rx_last;
    wire        rx_valid;
    wire        rx_ready;
    wire [31:0] tx_data;
    wire        tx_last;
    wire        tx_valid;
    reg         tx_ready;

    wire        creg_valid;
    wire        creg_write;
    wire [7:0]  creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    wire [1:0]  creg_status;

    wire        load_mode;
    wire        index_valid;

    wire [20:0] sram_a_addr, sram_b_addr;
    wire        sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk;
    wire        sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk;
    wire [71:0] sram_a_dq, sram_b_dq;

    // the update image's core reseeds
    fmi_core #(
`ifdef RECALIBRATION_CYCLES
        .RECALIBRATION_CYCLES (`RECALIBRATION_CYCLES),
`endif
        .RESEED               (`CORE_RESEED)
    ) dut (
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture_a),
        .clk_capture_b   (clk_capture_b),
        .rst             (rst),
        .rst_global      (rst_global),
        .rx_data         (rx_data),
        .rx_last         (rx_last),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .tx_data         (tx_data),
        .tx_last         (tx_last),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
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

    // ------------------------------------------------------------ SRAMs ----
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

`define CAPTURE_BANKS dut
`include "sram_loop.vh"

    // ------------------------------------------------------------- host ----
    wire [31:0] host_out_data;
    wire        host_out_last;
    wire        host_out_valid;
    wire        host_out_ready;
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
        .clk          (clk_core),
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

    // ------------------------------------------------- host frame split ----
    // Register frames go to the register port as the control unit would
    // carry them, every other frame to the core.
    reg        in_frame;
    reg        frame_is_register;
    wire [7:0] first_type = host_out_data[31:24];
    wire       starts_register = first_type == 8'h01 || first_type == 8'h02;
    wire       to_register = in_frame ? frame_is_register : starts_register;

    reg        register_ready;

    assign rx_data        = host_out_data;
    assign rx_last        = host_out_last;
    assign rx_valid       = host_out_valid && !to_register;
    assign host_out_ready = to_register ? register_ready : rx_ready;

    initial begin
        in_frame          = 1'b0;
        frame_is_register = 1'b0;
    end

    always @(posedge clk_core)
        if (host_out_valid && host_out_ready) begin
            if (!in_frame)
                frame_is_register <= starts_register;
            in_frame <= !host_out_last;
        end

    // ------------------------------------------------- register port ----
    reg [31:0] register_words [0:3];
    integer    register_count;
    reg        register_busy;
    reg        register_issue;
    reg        register_wait;
    reg        creg_valid_reg;
    reg        creg_write_reg;
    reg [7:0]  creg_addr_reg;
    reg [31:0] creg_wdata_reg;
    reg [31:0] reply_words [0:2];
    integer    reply_count;
    reg        reply_pending;

    assign creg_valid = creg_valid_reg;
    assign creg_write = creg_write_reg;
    assign creg_addr  = creg_addr_reg;
    assign creg_wdata = creg_wdata_reg;

    initial begin
        register_count = 0;
        register_busy  = 1'b0;
        register_issue = 1'b0;
        register_wait  = 1'b0;
        register_ready = 1'b1;
        creg_valid_reg = 1'b0;
        creg_write_reg = 1'b0;
        creg_addr_reg  = 8'd0;
        creg_wdata_reg = 32'd0;
        reply_count    = 0;
        reply_pending  = 1'b0;
    end

    reg        probe_after_reset;
    reg [7:0]  probe_address;
    reg        probe_issue;
    reg        probe_wait;
    reg        rx_after_reset;

    initial begin
        probe_after_reset = 1'b0;
        probe_address     = 8'd0;
        probe_issue       = 1'b0;
        probe_wait        = 1'b0;
        rx_after_reset    = 1'b0;
    end

    task finish_register;
        input [1:0]  status;
        input [31:0] value;
        reg   [7:0]  frame_type;
        begin
            frame_type     = register_words[0][31:24];
            reply_words[0] = {frame_type | 8'h80, 6'd0, status, register_words[0][15:0]};
            reply_words[1] = register_words[1];
            reply_words[2] = value;
            reply_count    = frame_type == 8'h01 ? 3 : 2;
            reply_pending  = 1'b1;
        end
    endtask

    // Resets are driven synchronously, as the reset synchronizers release
    // them, and the register port sees the same next value so that a held
    // access is issued in the first cycle out of reset.
    integer reset_cycles  = 0;
    integer global_cycles = 0;
    reg     rst_next;
    reg     rst_global_next;

    always @(posedge clk_core) begin
        rst_next        = 1'b0;
        rst_global_next = 1'b0;
        if (cycle < 16) begin
            rst_next        = 1'b1;
            rst_global_next = 1'b1;
        end else if (global_cycles > 0) begin
            rst_next        = 1'b1;
            rst_global_next = 1'b1;
            global_cycles   = global_cycles - 1;
        end else if (reset_cycles > 0) begin
            rst_next     = 1'b1;
            reset_cycles = reset_cycles - 1;
        end
        rst        <= rst_next;
        rst_global <= rst_global_next;
        if (rst_next)
            probe_issue = probe_after_reset;

        creg_valid_reg <= 1'b0;

        // collect a register frame
        if (host_out_valid && host_out_ready && to_register) begin
            if (register_count < 4)
                register_words[register_count] = host_out_data;
            register_count = register_count + 1;
            if (host_out_last) begin
                register_busy  = 1'b1;
                register_ready <= 1'b0;
                if (register_count < 2 ||
                    (register_words[0][31:24] == 8'h02) != (register_count == 3) ||
                    register_words[1][31:8] != 24'd1 || register_words[1][1:0] != 2'd0) begin
                    finish_register(2'd2, 32'd0);
                end else begin
                    register_issue = 1'b1;
                end
                register_count = 0;
            end
        end

        if (creg_ack && (probe_wait || register_wait)) begin
            if (probe_wait) begin
                $display("NOTE %0d first access after reset status %0d value %08x", cycle,
                         creg_status, creg_rdata);
                probe_wait = 1'b0;
            end else begin
                finish_register(creg_status, creg_rdata);
                register_wait = 1'b0;
            end
        end else if (rst && (probe_wait || register_wait)) begin
            if (register_wait)
                finish_register(creg_write_reg ? 2'd0 : 2'd1, 32'd0);
            probe_wait    = 1'b0;
            register_wait = 1'b0;
        end

        // One access in flight, issued in the first cycle out of reset.
        if (probe_issue && !rst_next) begin
            creg_valid_reg <= 1'b1;
            creg_write_reg <= 1'b0;
            creg_addr_reg  <= probe_address;
            probe_issue       = 1'b0;
            probe_after_reset = 1'b0;
            probe_wait        = 1'b1;
        end else if (register_issue && !rst_next && !probe_wait && !register_wait) begin
            creg_valid_reg <= 1'b1;
            creg_write_reg <= register_words[0][31:24] == 8'h02;
            creg_addr_reg  <= register_words[1][7:0];
            creg_wdata_reg <= register_words[2];
            register_issue = 1'b0;
            register_wait  = 1'b1;
        end
    end

    // ------------------------------------------------ result frames ----
    // Words of the frame in progress are dropped by a core reset, as the
    // frame FIFO towards tx rolls back to its last committed frame.
    localparam QUEUE = 1 << 16;

    reg [32:0] queue [0:QUEUE-1];
    integer    queue_head;
    integer    queue_tail;
    integer    queue_commit;
    integer    tx_stall;
    integer    tx_stall_percent;
    reg [31:0] stall_state;

    initial begin
        queue_head       = 0;
        queue_tail       = 0;
        queue_commit     = 0;
        tx_stall         = 0;
        tx_stall_percent = 0;
        stall_state      = 32'h9E37_79B9;
        tx_ready         = 1'b0;
        host_in_data     = 32'd0;
        host_in_last     = 1'b0;
        host_in_valid    = 1'b0;
    end

    always @(posedge clk_core) begin
        stall_state = stall_state ^ (stall_state << 13);
        stall_state = stall_state ^ (stall_state >> 17);
        stall_state = stall_state ^ (stall_state << 5);

        if (rst) begin
            queue_tail = queue_commit;
        end else if (tx_valid && tx_ready) begin
            queue[queue_tail % QUEUE] = {tx_last, tx_data};
            queue_tail = queue_tail + 1;
            if (tx_last)
                queue_commit = queue_tail;
        end

        if (tx_stall > 0)
            tx_stall = tx_stall - 1;
        tx_ready <= tx_stall == 0 && queue_tail - queue_head < QUEUE - 2 &&
                    !(tx_stall_percent > 0 && (stall_state % 100) < tx_stall_percent);

        // one frame at a time to the host, replies between frames
        host_in_valid <= 1'b0;
        host_in_last  <= 1'b0;
        if (sending_reply) begin
            host_in_valid <= 1'b1;
            host_in_data  <= reply_words[reply_index];
            host_in_last  <= reply_index == reply_count - 1;
            if (reply_index == reply_count - 1) begin
                sending_reply = 1'b0;
                reply_pending = 1'b0;
                register_busy = 1'b0;
                register_ready <= 1'b1;
            end
            reply_index = reply_index + 1;
        end else if (queue_head != queue_commit) begin
            host_in_valid <= 1'b1;
            host_in_data  <= queue[queue_head % QUEUE][31:0];
            host_in_last  <= queue[queue_head % QUEUE][32];
            queue_in_frame = !queue[queue_head % QUEUE][32];
            queue_head = queue_head + 1;
        end else if (reply_pending && !queue_in_frame) begin
            sending_reply = 1'b1;
            reply_index   = 0;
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
            8'd1: begin
                reset_cycles      = event_arg0;
                probe_after_reset = event_arg1[0];
                rx_after_reset    = event_arg1[1];
                probe_address     = event_arg2[7:0];
            end
            8'd2: begin
                global_cycles     = event_arg0;
                probe_after_reset = event_arg1[0];
                rx_after_reset    = event_arg1[1];
                probe_address     = event_arg2[7:0];
            end
            8'd3: tx_stall = event_arg0;
            8'd4: tx_stall_percent = event_arg0;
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

    always @(posedge clk_core)
        if (cycle == 24) begin
            bank_a.armed = 1'b1;
            bank_b.armed = 1'b1;
        end

    // ---------------------------------------------------------- checks ----
    wire [31:0] in_flight;

    core_hold_monitor holds (
        .clk           (clk_core),
        .rst           (rst),
        .stamp         (host.cycle),
        .rx_ready      (rx_ready),
        .lane_in_ready ({dut.half_b.seed_lane.in_ready, dut.half_b.whole_lane.in_ready,
                         dut.half_a.seed_lane.in_ready, dut.half_a.whole_lane.in_ready}),
        .res_ready     (dut.res_ready),
        .reply_ready   (dut.reply_ready),
        .reply_valid   (dut.reply_valid),
        .tx_valid      (tx_valid),
        .ld_ready      (dut.ld_ready),
        .mnt_valid     ({dut.mnt_valid_b, dut.mnt_valid_a}),
        .tbl_valid     (dut.tbl_valid),
        .creg_ack      (creg_ack),
        .req_ready     ({dut.half_b.req_ready, dut.half_a.req_ready}),
        .admitted      (dut.ev_read_admitted),
        .released      (dut.release_pulse),
        .in_flight     (in_flight)
    );

    reset_window #(.NAME("core")) core_window (
        .rst (rst), .stamp (host.cycle), .in_flight (in_flight));

    reset_window #(.NAME("core_global")) core_global_window (
        .rst (rst_global), .stamp (host.cycle), .in_flight (in_flight));

    frame_log #(.NAME("core_in"), .TAIL(1)) rx_log (
        .clk (clk_core), .rst (rst), .stamp (host.cycle),
        .data (rx_data), .last (rx_last), .valid (rx_valid), .ready (rx_ready));

    frame_log #(.NAME("core_out")) tx_log (
        .clk (clk_core), .rst (rst), .stamp (host.cycle),
        .data (tx_data), .last (tx_last), .valid (tx_valid), .ready (tx_ready));

    // A frame held at the rx port through a reset must be taken in the
    // first cycle after it, when the scenario asks for that.
    reg rst_before = 1'b1;

    always @(posedge clk_core) begin
        rst_before <= rst;
        if (rst_before && !rst && rx_after_reset) begin
            if (rx_valid && rx_ready)
                $display("NOTE first rx %0d", host.cycle);
            else begin
                $display("ERROR %0d no rx transfer in the first cycle after the reset", cycle);
                errors = errors + 1;
            end
            rx_after_reset = 1'b0;
        end
    end

    // -------------------------------------------------------------- end ----
    reg [63:0] max_cycles;

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd2000000;
        if ($value$plusargs("stall=%d", tx_stall_percent)) ;
    end

    reg [8*256-1:0] image;

    // Backdoor images for the full-size index, which would take too long to
    // load through frames. The scan of a LOAD_CLOSE still sets INDEX_VALID.
    initial begin
        #1;
        if ($value$plusargs("sram_image=%s", image)) begin
            bank_a.preload(image);
            bank_b.preload(image);
        end
        if ($value$plusargs("jump_image=%s", image))
            $readmemh(image, dut.tables.jump_table);
        if ($value$plusargs("super_image=%s", image))
            $readmemh(image, dut.tables.super_table);
    end

    always @(posedge clk_core) begin
        if (host_done || cycle >= max_cycles) begin
            if (!host_done) begin
                $display("ERROR %0d simulation cycle limit", cycle);
                errors = errors + 1;
            end
            capture_a.finish;
            capture_b.finish;
            errors = errors + bank_a.errors + bank_b.errors + holds.errors + capture_a.errors +
                     capture_b.errors;
            if ($value$plusargs("sram_dump=%s", image))
                $writememh(image, bank_a.mem, 0, 16383);
            $display("NOTE sram_a reads %0d writes %0d faulted %0d before reset %0d",
                     bank_a.reads_done, bank_a.writes_done, bank_a.faulted_loads,
                     bank_a.early_errors);
            $display("NOTE sram_b reads %0d writes %0d faulted %0d before reset %0d",
                     bank_b.reads_done, bank_b.writes_done, bank_b.faulted_loads,
                     bank_b.early_errors);
            $display("DONE cycles %0d errors %0d host_failed %0d", cycle, errors, host_failed);
            $finish;
        end
    end

endmodule
