// ============================================================================
// tb_intake.v : unit testbench for read intake and dispatch
// ============================================================================
`timescale 1ns/1ps
`include "fmi_defs.vh"

module tb_intake;

    parameter RESEED = 0;

    // ========================================================================
    // Clock, DUT and stimulus signals
    // ========================================================================
    reg clk = 1'b0;
    always #7.5 clk = !clk;

    reg          rst = 1'b1;
    reg          rst_global = 1'b1;
    reg  [31:0]  rx_data = 32'd0;
    reg          rx_last = 1'b0;
    reg          rx_valid = 1'b0;
    wire         rx_ready;
    wire [31:0]  ld_data;
    wire         ld_last;
    wire         ld_valid;
    reg          ld_ready = 1'b0;
    reg          mode_load = 1'b0;
    reg          index_valid = 1'b1;
    reg  [25:0]  rep_limit = 26'd0;
    reg  [2:0]   reseed_retries = 3'd0;
    reg          result_empty = 1'b1;
    wire         reseed_level;
    wire         adm_valid;
    wire [7:0]   adm_slot;
    wire [31:0]  adm_id;
    reg          release_pulse = 1'b0;
    wire [13:0]  jump_addr;
    reg  [51:0]  jump_data = 52'd0;
    wire [1:0]   disp_valid;
    reg  [1:0]   disp_ready = 2'b00;
    wire [214:0] disp_desc;
    reg  [5:0]   free_a = 6'd0;
    reg  [5:0]   free_b = 6'd0;
    reg          base_rd_en_a = 1'b0;
    reg  [7:0]   base_rd_slot_a = 8'd0;
    reg  [7:0]   base_rd_pos_a = 8'd0;
    wire [1:0]   base_rd_data_a;
    reg          base_rd_en_b = 1'b0;
    reg  [7:0]   base_rd_slot_b = 8'd0;
    reg  [7:0]   base_rd_pos_b = 8'd0;
    wire [1:0]   base_rd_data_b;
    wire         res_valid;
    reg          res_ready = 1'b0;
    wire [7:0]   res_slot;
    wire [15:0]  res_status;
    wire [15:0]  res_lines;
    wire [77:0]  res_top;
    wire [77:0]  res_bot;
    wire [31:0]  credit_limit;
    wire         probe_req;
    wire         empty;
    wire         ev_batch_drop_load;
    wire         ev_batch_drop_invalid;
    wire         ev_batch_drop_full;
    wire         ev_frame_unknown;
    wire         ev_record_invalid;
    wire         ev_read_admitted;

    fmi_intake #(.RESEED(RESEED)) dut (
        .clk                   (clk),
        .rst                   (rst),
        .rst_global            (rst_global),
        .rx_data               (rx_data),
        .rx_last               (rx_last),
        .rx_valid              (rx_valid),
        .rx_ready              (rx_ready),
        .ld_data               (ld_data),
        .ld_last               (ld_last),
        .ld_valid              (ld_valid),
        .ld_ready              (ld_ready),
        .mode_load             (mode_load),
        .index_valid           (index_valid),
        .rep_limit             (rep_limit),
        .reseed_retries        (reseed_retries),
        .result_empty          (result_empty),
        .reseed_level          (reseed_level),
        .adm_valid             (adm_valid),
        .adm_slot              (adm_slot),
        .adm_id                (adm_id),
        .release_pulse         (release_pulse),
        .jump_addr             (jump_addr),
        .jump_data             (jump_data),
        .disp_valid            (disp_valid),
        .disp_ready            (disp_ready),
        .disp_desc             (disp_desc),
        .free_a                (free_a),
        .free_b                (free_b),
        .base_rd_en_a          (base_rd_en_a),
        .base_rd_slot_a        (base_rd_slot_a),
        .base_rd_pos_a         (base_rd_pos_a),
        .base_rd_data_a        (base_rd_data_a),
        .base_rd_en_b          (base_rd_en_b),
        .base_rd_slot_b        (base_rd_slot_b),
        .base_rd_pos_b         (base_rd_pos_b),
        .base_rd_data_b        (base_rd_data_b),
        .res_valid             (res_valid),
        .res_ready             (res_ready),
        .res_slot              (res_slot),
        .res_status            (res_status),
        .res_lines             (res_lines),
        .res_top               (res_top),
        .res_bot               (res_bot),
        .credit_limit          (credit_limit),
        .probe_req             (probe_req),
        .empty                 (empty),
        .ev_batch_drop_load    (ev_batch_drop_load),
        .ev_batch_drop_invalid (ev_batch_drop_invalid),
        .ev_batch_drop_full    (ev_batch_drop_full),
        .ev_frame_unknown      (ev_frame_unknown),
        .ev_record_invalid     (ev_record_invalid),
        .ev_read_admitted      (ev_read_admitted)
    );

    // ========================================================================
    // Expected streams
    // ========================================================================
    localparam MAX_ADM  = 8192;
    localparam MAX_LOAD = 1024;

    reg [39:0]  expect_adm   [0:MAX_ADM-1];
    reg [214:0] expect_desc  [0:MAX_ADM-1];
    reg         expect_kind  [0:MAX_ADM-1];
    reg [299:0] expect_bases [0:MAX_ADM-1];
    reg [7:0]   expect_res   [0:MAX_ADM-1];
    reg [35:0]  expect_load  [0:MAX_LOAD-1];

    integer errors = 0;
    integer counts [0:10];
    integer cycle = 0;
    integer quiet = 0;
    integer n_adm, n_desc, n_res, n_load;
    integer i;
    reg [8*256-1:0] cases;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Inputs change at the falling edge, readies at +1 ns, checks at +2 ns.
    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d: %0s", cycle, what);

            // Stop at 50 errors, because a broken copy can otherwise run on to the watchdog.
            if (errors == 50) begin
                $display("TB_INTAKE FAIL, stopped at %0d errors", errors);
                $finish;
            end
        end
    endtask

    // ========================================================================
    // Jump table model, two cycles from address to data
    // ========================================================================
    reg [13:0] jump_addr_q;

    always @(posedge clk) begin
        jump_addr_q <= jump_addr;
        jump_data   <= {jump_addr_q, 12'hA5C, 12'h3C1, jump_addr_q};
    end

    // ========================================================================
    // Peer behaviour
    // ========================================================================
    reg stalls = 1'b1;
    reg [1:0] free_mode = 2'd0;
    reg readback = 1'b1;
    reg release_auto = 1'b1;
    integer release_budget = 0;
    reg tie_to_b = 1'b0;
    reg [5:0] free_a_prev = 6'd0;
    reg [5:0] free_b_prev = 6'd0;
    reg [1:0] disp_valid_prev = 2'b00;
    reg [1:0] disp_fire_prev = 2'b00;
    reg [214:0] disp_desc_prev = 215'd0;

    // release bookkeeping, slots in admission order
    reg [7:0]   order_slot [0:255];
    reg         order_kind [0:255];
    integer     held_kind [0:1];
    integer     order_head = 0;
    integer     order_count = 0;
    reg [255:0] slot_done = 256'd0;
    reg [255:0] slot_busy = 256'd0;

    // dispatched read of each slot, for a second readback
    reg [255:0] slot_read = 256'd0;
    integer     slot_index [0:255];
    integer     held;
    integer     queued;

    // base readback, one read at a time over both ports
    reg [7:0]   readback_slot [0:511];
    integer     readback_index [0:511];
    integer     readback_head = 0;
    integer     readback_count = 0;
    integer     readback_pos_a = 0;
    integer     readback_pos_b = 0;
    integer     readback_length = 0;
    reg         readback_busy = 1'b0;
    reg [299:0] shadow_bases [0:255];
    reg [255:0] shadow_valid = 256'd0;
    reg [2:0]   check_a_valid [0:7];
    reg [1:0]   check_a_value [0:7];
    reg [2:0]   check_b_valid [0:7];
    reg [1:0]   check_b_value [0:7];
    reg         rst_prev = 1'b1;
    reg         first_cycle_read = 1'b0;

    // result unit empty flag: drain time after each release, lag of the fall
    // behind an admission (1 in the cycle of adm_valid, 2 in the cycle after)
    integer     drain_left = 0;
    integer     drain_cycles = 10;
    reg         drain_kind = 1'b0;
    integer     empty_lag = 2;
    reg         empty_low = 1'b0;
    reg         level_prev = 1'b0;
    integer     reset_cycle = 0;
    integer     reset_latency = -1;
    integer     stored_latency = -1;

    // rate measurement
    reg     rate_armed = 1'b0;
    integer rate_adm = 0;
    integer rate_first = 0;
    integer rate_last = 0;

    initial begin
        for (i = 0; i < 11; i = i + 1)
            counts[i] = 0;
        held_kind[0] = 0;
        held_kind[1] = 0;
        for (i = 0; i < 8; i = i + 1) begin
            check_a_valid[i] = 3'd0;
            check_b_valid[i] = 3'd0;
        end
    end

    // readies and lane contexts
    reg [31:0] draw;
    reg [31:0] draw_a;
    reg [31:0] draw_b;

    always @(negedge clk) begin
        #1;
        draw   = $random;
        draw_a = {$random} % 33;
        draw_b = {$random} % 33;
        ld_ready    <= stalls ? draw[1:0] != 2'd0 : 1'b1;
        res_ready   <= stalls ? draw[3:2] == 2'd0 : 1'b1;
        disp_ready  <= stalls ? draw[5:4] : 2'b11;
        free_a_prev <= free_a;
        free_b_prev <= free_b;
        case (free_mode)
            2'd0:
                if (draw[8:6] == 3'd0) begin
                    free_a <= draw_a[5:0];
                    free_b <= draw[10:9] == 2'd0 ? free_a : draw_b[5:0];
                end
            2'd1: begin
                free_a <= 6'd0;
                free_b <= 6'd0;
            end
            default: begin
                free_a <= 6'd32;
                free_b <= 6'd32;
            end
        endcase
    end

    // ========================================================================
    // Output checks
    // ========================================================================
    reg [1:0] disp_fire;
    reg [39:0] adm_expected;

    always @(negedge clk) begin
        #2;
        if (rst) begin
            disp_valid_prev = 2'b00;
            disp_fire_prev  = 2'b00;
            tie_to_b        = 1'b0;
            level_prev      = 1'b0;
            reset_cycle     = cycle + 1;
            reset_latency   = -1;
        end else begin
            // admission
            if (adm_valid) begin
                adm_expected = expect_adm[counts[0]];
                if (counts[0] >= n_adm)
                    fail("unexpected admission");
                else if ({adm_slot, adm_id} !== adm_expected)
                    begin
                        $display("  adm %0d got slot %h id %h expected %h", counts[0], adm_slot, adm_id, adm_expected);
                        fail("admission mismatch");
                    end
                if (slot_busy[adm_slot])
                    fail("admission into a slot in use");
                slot_busy[adm_slot] = 1'b1;
                slot_read[adm_slot] = 1'b0;
                if (counts[0] < n_adm) begin
                    if (reseed_level !== (RESEED != 0 && expect_kind[counts[0]]))
                        fail("reseed level differs from the admitted read's kind");
                    if (held_kind[!expect_kind[counts[0]]] != 0 ||
                        (drain_left > 0 && drain_kind != expect_kind[counts[0]]))
                        begin
                            $display("  adm %0d kind %0d, buffer holds %0d and %0d, drain %0d",
                                     counts[0], expect_kind[counts[0]], held_kind[0],
                                     held_kind[1], drain_left);
                            fail("read admitted while the buffer holds the other kind");
                        end
                    order_kind[(order_head + order_count) % 256] = expect_kind[counts[0]];
                    held_kind[expect_kind[counts[0]]] = held_kind[expect_kind[counts[0]]] + 1;
                end
                if (reset_latency < 0)
                    reset_latency = cycle - reset_cycle;
                counts[0] = counts[0] + 1;
                order_slot[(order_head + order_count) % 256] = adm_slot;
                order_count = order_count + 1;
                if (order_count > 256)
                    fail("more than 256 reads outstanding");
                if (rate_armed) begin
                    rate_adm = rate_adm + 1;
                    if (rate_adm == 1)
                        rate_first = cycle;
                    rate_last = cycle;
                end
            end

            // kind level
            if (RESEED == 0 && reseed_level !== 1'b0)
                fail("reseed level set in a build without reseeding");
            if (reseed_level !== level_prev && !adm_valid)
                fail("reseed level changed without an admission");
            level_prev = reseed_level;

            // dispatch
            disp_fire = disp_valid & disp_ready;
            if (disp_valid == 2'b11)
                fail("dispatch to both halves");
            if (disp_valid_prev != 2'b00 && disp_fire_prev == 2'b00 &&
                (disp_valid != disp_valid_prev || disp_desc !== disp_desc_prev))
                fail("dispatch changed before it was taken");
            if (disp_valid != 2'b00 && disp_valid_prev == 2'b00) begin
                if (free_a_prev > free_b_prev && disp_valid != 2'b01)
                    fail("dispatch not to half A with more free contexts");
                if (free_b_prev > free_a_prev && disp_valid != 2'b10)
                    fail("dispatch not to half B with more free contexts");
                if (free_a_prev == 6'd0 && free_b_prev == 6'd0)
                    fail("dispatch with no free context");
                if (free_a_prev == free_b_prev) begin
                    if (disp_valid != (tie_to_b ? 2'b10 : 2'b01))
                        fail("tie did not alternate");
                    tie_to_b = !tie_to_b;
                end
            end
            if (disp_fire != 2'b00) begin
                if (counts[1] >= n_desc)
                    fail("unexpected dispatch");
                else begin
                    if (disp_desc !== expect_desc[counts[1]]) begin
                        $display("  desc %0d got      %h", counts[1], disp_desc);
                        $display("  desc %0d expected %h", counts[1], expect_desc[counts[1]]);
                        fail("descriptor mismatch");
                    end
                    shadow_bases[disp_desc[7:0]] = expect_bases[counts[1]];
                    shadow_valid[disp_desc[7:0]] = 1'b1;
                    slot_index[disp_desc[7:0]]   = counts[1];
                    slot_read[disp_desc[7:0]]    = 1'b1;
                    if (readback) begin
                        readback_slot[(readback_head + readback_count) % 512] = disp_desc[7:0];
                        readback_index[(readback_head + readback_count) % 512] = counts[1];
                        readback_count = readback_count + 1;
                    end else begin
                        slot_done[disp_desc[7:0]] = 1'b1;
                    end
                end
                counts[1] = counts[1] + 1;
            end
            disp_valid_prev = disp_valid;
            disp_fire_prev  = disp_fire;
            disp_desc_prev  = disp_desc;

            // invalid records
            if (res_valid && res_ready) begin
                if (counts[2] >= n_res)
                    fail("unexpected result");
                else if (res_slot !== expect_res[counts[2]] || res_status !== 16'h0008 ||
                         res_lines !== 16'd0 || res_top !== 78'd0 || res_bot !== 78'd0)
                    fail("invalid-record result mismatch");
                slot_done[res_slot] = 1'b1;
                counts[2] = counts[2] + 1;
            end

            // loader stream
            if (ld_valid && ld_ready) begin
                if (counts[10] >= n_load)
                    fail("unexpected load word");
                else if ({3'd0, ld_last, ld_data} !== expect_load[counts[10]])
                    fail("load word mismatch");
                counts[10] = counts[10] + 1;
            end

            // events
            if (probe_req)             counts[3] = counts[3] + 1;
            if (ev_batch_drop_load)    counts[4] = counts[4] + 1;
            if (ev_batch_drop_invalid) counts[5] = counts[5] + 1;
            if (ev_batch_drop_full)    counts[6] = counts[6] + 1;
            if (ev_frame_unknown)      counts[7] = counts[7] + 1;
            if (ev_record_invalid)     counts[8] = counts[8] + 1;
            if (ev_read_admitted)      counts[9] = counts[9] + 1;
            if (ev_read_admitted !== adm_valid)
                fail("admitted event differs from admission");

            // base store reads
            if (check_a_valid[cycle % 8] != 3'd0) begin
                if (base_rd_data_a !== check_a_value[cycle % 8])
                    fail("base read mismatch on port A");
                check_a_valid[cycle % 8] = 3'd0;
            end
            if (check_b_valid[cycle % 8] != 3'd0) begin
                if (base_rd_data_b !== check_b_value[cycle % 8])
                    fail("base read mismatch on port B");
                check_b_valid[cycle % 8] = 3'd0;
            end

            if (adm_valid || disp_fire != 2'b00 || (res_valid && res_ready) || release_pulse ||
                readback_busy || readback_count != 0 || (ld_valid && ld_ready) || rx_valid)
                quiet = 0;
            else
                quiet = quiet + 1;
        end
    end

    // ========================================================================
    // Release and base readback
    // ========================================================================
    reg [31:0] draw_release;

    always @(negedge clk) begin
        #1;
        draw_release = $random;
        release_pulse  <= 1'b0;
        base_rd_en_a   <= 1'b0;
        base_rd_en_b   <= 1'b0;

        if (drain_left > 0)
            drain_left = drain_left - 1;

        if (rst) begin
            order_head     = 0;
            order_count    = 0;
            held_kind[0]   = 0;
            held_kind[1]   = 0;
            drain_left     = 0;
            slot_done      = 256'd0;
            slot_busy      = 256'd0;
            readback_head  = 0;
            readback_count = 0;
            readback_busy  = 1'b0;
        end else if (rst_prev) begin
            // access in the first cycle after reset
            if (shadow_valid[0]) begin
                base_rd_en_a   <= 1'b1;
                base_rd_slot_a <= 8'd0;
                base_rd_pos_a  <= 8'd0;
                base_rd_en_b   <= 1'b1;
                base_rd_slot_b <= 8'd0;
                base_rd_pos_b  <= 8'd1;
                check_a_valid[(cycle + 3) % 8] = 3'd1;
                check_a_value[(cycle + 3) % 8] = shadow_bases[0][1:0];
                check_b_valid[(cycle + 3) % 8] = 3'd1;
                check_b_value[(cycle + 3) % 8] = shadow_bases[0][3:2];
                first_cycle_read = 1'b1;
            end
        end else begin
            // in-order release of finished slots
            if (order_count != 0 && slot_done[order_slot[order_head]] &&
                (release_auto || release_budget > 0) && (!stalls || draw_release[0])) begin
                release_pulse <= 1'b1;
                slot_done[order_slot[order_head]] = 1'b0;
                slot_busy[order_slot[order_head]] = 1'b0;
                held_kind[order_kind[order_head]] = held_kind[order_kind[order_head]] - 1;
                drain_kind = order_kind[order_head];
                drain_left = drain_cycles;
                order_head  = (order_head + 1) % 256;
                order_count = order_count - 1;
                if (!release_auto)
                    release_budget = release_budget - 1;
            end

            // readback of the oldest dispatched read
            if (!readback_busy && readback_count != 0) begin
                readback_busy   = 1'b1;
                readback_length = {24'd0, expect_desc[readback_index[readback_head]][15:8]};
                readback_pos_a  = 0;
                readback_pos_b  = readback_length - 1;
            end
            if (readback_busy && (!stalls || draw_release[2:1] != 2'd0)) begin
                base_rd_en_a   <= 1'b1;
                base_rd_slot_a <= readback_slot[readback_head];
                base_rd_pos_a  <= readback_pos_a[7:0];
                check_a_valid[(cycle + 3) % 8] = 3'd1;
                check_a_value[(cycle + 3) % 8] =
                    expect_bases[readback_index[readback_head]][2*readback_pos_a +: 2];
                base_rd_en_b   <= 1'b1;
                base_rd_slot_b <= readback_slot[readback_head];
                base_rd_pos_b  <= readback_pos_b[7:0];
                check_b_valid[(cycle + 3) % 8] = 3'd1;
                check_b_value[(cycle + 3) % 8] =
                    expect_bases[readback_index[readback_head]][2*readback_pos_b +: 2];
                readback_pos_a = readback_pos_a + 1;
                readback_pos_b = readback_pos_b - 1;
                if (readback_pos_a == readback_length) begin
                    slot_done[readback_slot[readback_head]] = 1'b1;
                    readback_busy  = 1'b0;
                    readback_head  = (readback_head + 1) % 512;
                    readback_count = readback_count - 1;
                end
            end
        end
        rst_prev = rst;

        // The fall of empty follows adm_valid by empty_lag - 1 cycles.
        result_empty <= !empty_low && order_count == 0 && drain_left == 0 &&
                        !(empty_lag == 1 && adm_valid && !rst);
    end

    // ========================================================================
    // Command interpreter
    // ========================================================================
    integer fd;
    integer scanned;
    reg [7:0]  op;
    reg [31:0] arg_a;
    reg [31:0] arg_b;
    reg        done = 1'b0;
    reg        first_word = 1'b0;
    integer    waited;

    task send_word;
        input [31:0] data;
        input        last;
        begin
            if (!first_word && stalls)
                while (($random & 3) == 0)
                    @(negedge clk);
            rx_valid = 1'b1;
            rx_data  = data;
            rx_last  = last;
            #2;
            if (first_word && !rx_ready)
                fail("word refused in the first cycle after reset");
            first_word = 1'b0;
            while (!rx_ready) begin
                @(negedge clk);
                #2;
            end
            @(negedge clk);
            rx_valid = 1'b0;
            rx_last  = 1'b0;
        end
    endtask

    task settle;
        input integer cycles;
        begin
            quiet  = 0;
            waited = 0;
            while (quiet < cycles && waited < 400000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= 400000)
                fail("settle timed out");
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = "cases";
        fd = $fopen({cases, "/sizes.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR: no case files in %0s", cases);
            $finish;
        end
        scanned = $fscanf(fd, "%d %d %d %d", n_adm, n_desc, n_res, n_load);
        $fclose(fd);
        $readmemh({cases, "/adm.hex"}, expect_adm, 0, n_adm - 1);
        $readmemh({cases, "/desc.hex"}, expect_desc, 0, n_desc - 1);
        $readmemh({cases, "/kind.hex"}, expect_kind, 0, n_adm - 1);
        $readmemh({cases, "/bases.hex"}, expect_bases, 0, n_desc - 1);
        $readmemh({cases, "/res.hex"}, expect_res, 0, n_res - 1);
        $readmemh({cases, "/load.hex"}, expect_load, 0, n_load - 1);
        fd = $fopen({cases, "/commands.txt"}, "r");

        repeat (4) @(negedge clk);
        rst        = 1'b0;
        rst_global = 1'b0;

        while (!done) begin
            scanned = $fscanf(fd, "%h %h %h\n", op, arg_a, arg_b);
            if (scanned != 3) begin
                fail("command file ended without END");
                done = 1'b1;
            end else begin
                case (op)
                    8'h00: done = 1'b1;
                    8'h01: send_word(arg_a, arg_b[0]);
                    8'h02: mode_load = arg_a[0];
                    8'h03: index_valid = arg_a[0];
                    8'h04: rep_limit = arg_a[25:0];
                    8'h05: settle(arg_a);
                    8'h06: begin
                        #2;
                        if (credit_limit !== arg_a) begin
                            $display("  credit %h expected %h", credit_limit, arg_a);
                            fail("credit limit mismatch");
                        end
                    end
                    8'h07: if (counts[arg_a] != arg_b) begin
                        $display("  counter %0d is %0d expected %0d", arg_a, counts[arg_a], arg_b);
                        fail("event count mismatch");
                    end
                    8'h08: begin
                        release_auto   = arg_a[0];
                        release_budget = 0;
                    end
                    8'h09, 8'h0A: begin
                        rst = 1'b1;
                        if (op == 8'h0A) begin
                            rst_global     = 1'b1;
                            reseed_retries = 3'd0;
                        end
                        repeat (arg_a) @(negedge clk);
                        rst        = 1'b0;
                        rst_global = 1'b0;
                        first_word = arg_b[0];
                        disp_valid_prev = 2'b00;
                    end
                    8'h0B: begin
                        #2;
                        if (empty !== arg_a[0])
                            fail("empty flag mismatch");
                    end
                    8'h0C: free_mode = arg_a[1:0];
                    8'h0D: readback = arg_a[0];
                    8'h0E: repeat (arg_a) @(negedge clk);
                    8'h0F: if (order_count != arg_a) begin
                        $display("  outstanding %0d expected %0d", order_count, arg_a);
                        fail("outstanding count mismatch");
                    end
                    8'h10: begin
                        release_budget = release_budget + arg_a;
                        while (release_budget > 0)
                            @(negedge clk);
                    end
                    8'h11: stalls = arg_a[0];
                    8'h12: begin
                        rate_armed = 1'b1;
                        rate_adm   = 0;
                    end
                    8'h13: begin
                        rate_armed = 1'b0;
                        $display("rate: %0d admissions in %0d cycles, %0d.%02d cycles per read",
                                 rate_adm, rate_last - rate_first,
                                 (rate_last - rate_first) / (rate_adm - 1),
                                 ((rate_last - rate_first) * 100 / (rate_adm - 1)) % 100);
                        if (rate_adm != arg_a)
                            fail("rate run admitted a different count");
                        if (rate_last - rate_first > arg_b * (rate_adm - 1))
                            fail("admission slower than the bound");
                    end
                    8'h14: $display("case %0d at cycle %0d", arg_a, cycle);
                    8'h15: reseed_retries = arg_a[2:0];
                    8'h16: begin
                        empty_lag    = arg_a;
                        drain_cycles = arg_b;
                    end
                    8'h17: empty_low = arg_a[0];
                    8'h18: begin
                        #2;
                        if (reseed_level !== arg_a[0])
                            fail("reseed level mismatch");
                    end
                    // latency from the end of a core reset to the first admission
                    8'h19: begin
                        if (reset_latency < 0)
                            fail("no admission since the last reset");
                        else if (arg_a[0] && reset_latency != stored_latency) begin
                            $display("  first admission %0d cycles after reset, expected %0d",
                                     reset_latency, stored_latency);
                            fail("first admission after reset held");
                        end
                        stored_latency = reset_latency;
                    end
                    // every unreleased slot with a dispatched read, read back again
                    8'h1A: begin
                        queued = 0;
                        for (held = 0; held < order_count; held = held + 1)
                            if (slot_read[order_slot[(order_head + held) % 256]]) begin
                                readback_slot[(readback_head + readback_count) % 512] =
                                    order_slot[(order_head + held) % 256];
                                readback_index[(readback_head + readback_count) % 512] =
                                    slot_index[order_slot[(order_head + held) % 256]];
                                readback_count = readback_count + 1;
                                queued = queued + 1;
                            end
                        if (queued != arg_a) begin
                            $display("  %0d slots read back, expected %0d", queued, arg_a);
                            fail("slots in use not all read back");
                        end
                    end
                    default: begin
                        fail("unknown command");
                        done = 1'b1;
                    end
                endcase
            end
        end

        settle(50);
        if (counts[0] != n_adm || counts[1] != n_desc || counts[2] != n_res || counts[10] != n_load)
            fail("expected streams not fully seen");
        if (!first_cycle_read)
            fail("no base read in the first cycle after reset");
        $display("admissions %0d, dispatches %0d, invalid results %0d, load words %0d",
                 counts[0], counts[1], counts[2], counts[10]);
        if (errors == 0)
            $display("TB_INTAKE PASS");
        else
            $display("TB_INTAKE FAIL, %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(15.0 * 3000000);
        $display("TB_INTAKE FAIL, watchdog");
        $finish;
    end

endmodule
