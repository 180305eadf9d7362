// ============================================================================
// tb_lane.sv : both lanes of one half against the reference model
// ============================================================================

`timescale 1ns/1ps
`include "fmi_defs.vh"

module tb_lane;

    localparam MAX_READS = 4096;
    localparam MAX_LINES = 16384;
    localparam LATENCY   = `FMI_BANK_LATENCY;
    localparam BASE_LAT  = `FMI_BASE_LATENCY;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    string  case_dir;
    integer grant_percent;
    integer handoff_percent;
    integer result_percent;
    integer serial;
    integer full_test;
    integer random_seed;
    integer max_cycles;
    integer reset_at;
    integer rate_floor;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "cases/mixed";
        if (!$value$plusargs("grant=%d", grant_percent))
            grant_percent = 100;
        if (!$value$plusargs("handoff=%d", handoff_percent))
            handoff_percent = 100;
        if (!$value$plusargs("result=%d", result_percent))
            result_percent = 100;
        if (!$value$plusargs("seed=%d", random_seed))
            random_seed = 1;
        if (!$value$plusargs("cycles=%d", max_cycles))
            max_cycles = 4000000;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        if (!$value$plusargs("rate=%d", rate_floor))
            rate_floor = 0;
        serial    = $test$plusargs("serial") ? 1 : 0;
        full_test = $test$plusargs("full") ? 1 : 0;
    end

    // ------------------------------------------------------------------------
    // Clock, reset, random streams
    // ------------------------------------------------------------------------
    reg     clk = 1'b0;
    reg     rst = 1'b1;
    integer reset_left = 5;
    integer cycle = 0;

    always #7.5 clk = !clk;

    // core reset at start and once in mid-traffic
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == reset_at)
            reset_left <= 4;
        else if (reset_left > 0)
            reset_left <= reset_left - 1;
        rst <= cycle == reset_at || reset_left > 1;
    end

    reg [31:0] random_state;

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            xorshift = x;
        end
    endfunction

    reg [6:0] roll_grant;
    reg [6:0] roll_handoff;
    reg [6:0] roll_result0;
    reg [6:0] roll_result1;

    always @(posedge clk) begin
        random_state <= xorshift(xorshift(random_state));
        roll_grant   <= random_state[6:0]   % 100;
        roll_handoff <= random_state[14:8]  % 100;
        roll_result0 <= random_state[22:16] % 100;
        roll_result1 <= random_state[30:24] % 100;
    end

    // ------------------------------------------------------------------------
    // Case images
    // ------------------------------------------------------------------------
    reg [127:0] line_image [0:MAX_LINES-1];
    reg [25:0]  super_image [0:2047];
    reg [31:0]  settings [0:7];
    reg [19:0]  bad_line [0:15];
    reg [207:0] desc_image [0:MAX_READS-1];
    reg [299:0] base_image [0:MAX_READS-1];
    reg [187:0] expect_image [0:MAX_READS-1];

    integer read_count;
    integer bad_count;

    initial begin
        $readmemh($sformatf("%s/settings.hex", case_dir), settings);
        read_count = settings[5];
        bad_count  = settings[7];
        $readmemh($sformatf("%s/lines.hex", case_dir), line_image, 0, settings[6] - 1);
        $readmemh($sformatf("%s/super.hex", case_dir), super_image);
        $readmemh($sformatf("%s/bad.hex", case_dir), bad_line, 0, bad_count > 0 ? bad_count - 1 : 0);
        $readmemh($sformatf("%s/desc.hex", case_dir), desc_image, 0, read_count - 1);
        $readmemh($sformatf("%s/bases.hex", case_dir), base_image, 0, read_count - 1);
        $readmemh($sformatf("%s/expect.hex", case_dir), expect_image, 0, read_count - 1);
        random_state = 32'h9E3779B9 ^ random_seed;
    end

    wire [103:0] c_table  = {settings[3][25:0], settings[2][25:0], settings[1][25:0], settings[0][25:0]};
    wire [24:0]  sentinel = settings[4][24:0];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    reg          in_valid;
    wire         in_ready;
    reg  [207:0] in_desc;
    wire [5:0]   free_whole;
    wire [5:0]   free_seed;

    wire         ho_valid;
    wire         ho_ready;
    wire [207:0] ho_desc;
    wire [15:0]  ho_lines;
    wire [51:0]  ho_seed2;
    wire         ho_seed2_empty;
    wire         seed_in_ready;
    reg          handoff_open;

    wire [1:0]   req_valid;
    wire [1:0]   req_ready;
    wire [39:0]  req_line;
    wire [3:0]   req_symbol;
    wire [15:0]  req_tag;
    wire [1:0]   rsp_valid;
    wire [7:0]   rsp_tag;
    wire [63:0]  rsp_word0;
    wire [63:0]  rsp_word1;
    wire [25:0]  rsp_super;
    wire         rsp_error;

    wire [1:0]   base_en;
    wire [15:0]  base_slot;
    wire [15:0]  base_pos;
    wire [1:0]   base_data;

    wire [1:0]   res_valid;
    wire [1:0]   res_ready;
    wire [15:0]  res_slot;
    wire [31:0]  res_status;
    wire [31:0]  res_lines;
    wire [155:0] res_top;
    wire [155:0] res_bot;
    wire [1:0]   lane_idle;
    wire [1:0]   ev_step;

    wire         unused_ho_valid;
    wire [207:0] unused_ho_desc;
    wire [15:0]  unused_ho_lines;
    wire [51:0]  unused_ho_seed2;
    wire         unused_ho_seed2_empty;

    assign ho_ready = seed_in_ready && handoff_open;

    fmi_lane #(.SEED_LANE(0)) whole (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_desc        (in_desc),
        .in_lines       (16'd0),
        .in_seed2       (52'd0),
        .in_seed2_empty (1'b0),
        .free_contexts  (free_whole),
        .ho_valid       (ho_valid),
        .ho_ready       (ho_ready),
        .ho_desc        (ho_desc),
        .ho_lines       (ho_lines),
        .ho_seed2       (ho_seed2),
        .ho_seed2_empty (ho_seed2_empty),
        .req_valid      (req_valid[0]),
        .req_ready      (req_ready[0]),
        .req_line       (req_line[19:0]),
        .req_symbol     (req_symbol[1:0]),
        .req_tag        (req_tag[7:0]),
        .rsp_valid      (rsp_valid[0]),
        .rsp_tag        (rsp_tag),
        .rsp_word0      (rsp_word0),
        .rsp_word1      (rsp_word1),
        .rsp_super      (rsp_super),
        .rsp_error      (rsp_error),
        .base_rd_en     (base_en[0]),
        .base_rd_slot   (base_slot[7:0]),
        .base_rd_pos    (base_pos[7:0]),
        .base_rd_data   (base_data),
        .c_table        (c_table),
        .sentinel       (sentinel),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_slot       (res_slot[7:0]),
        .res_status     (res_status[15:0]),
        .res_lines      (res_lines[15:0]),
        .res_top        (res_top[77:0]),
        .res_bot        (res_bot[77:0]),
        .idle           (lane_idle[0]),
        .ev_step        (ev_step[0])
    );

    fmi_lane #(.SEED_LANE(1)) seed (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (ho_valid && handoff_open),
        .in_ready       (seed_in_ready),
        .in_desc        (ho_desc),
        .in_lines       (ho_lines),
        .in_seed2       (ho_seed2),
        .in_seed2_empty (ho_seed2_empty),
        .free_contexts  (free_seed),
        .ho_valid       (unused_ho_valid),
        .ho_ready       (1'b0),
        .ho_desc        (unused_ho_desc),
        .ho_lines       (unused_ho_lines),
        .ho_seed2       (unused_ho_seed2),
        .ho_seed2_empty (unused_ho_seed2_empty),
        .req_valid      (req_valid[1]),
        .req_ready      (req_ready[1]),
        .req_line       (req_line[39:20]),
        .req_symbol     (req_symbol[3:2]),
        .req_tag        (req_tag[15:8]),
        .rsp_valid      (rsp_valid[1]),
        .rsp_tag        (rsp_tag),
        .rsp_word0      (rsp_word0),
        .rsp_word1      (rsp_word1),
        .rsp_super      (rsp_super),
        .rsp_error      (rsp_error),
        .base_rd_en     (base_en[1]),
        .base_rd_slot   (base_slot[15:8]),
        .base_rd_pos    (base_pos[15:8]),
        .base_rd_data   (base_data),
        .c_table        (c_table),
        .sentinel       (sentinel),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_slot       (res_slot[15:8]),
        .res_status     (res_status[31:16]),
        .res_lines      (res_lines[31:16]),
        .res_top        (res_top[155:78]),
        .res_bot        (res_bot[155:78]),
        .idle           (lane_idle[1]),
        .ev_step        (ev_step[1])
    );

    // ------------------------------------------------------------------------
    // Bank model: work-conserving round robin, fixed latency
    // ------------------------------------------------------------------------
    reg        last_grant;
    wire       bank_open = roll_grant < grant_percent;

    assign req_ready[0] = !rst && bank_open && req_valid[0] && (!req_valid[1] || last_grant);
    assign req_ready[1] = !rst && bank_open && req_valid[1] && (!req_valid[0] || !last_grant);

    wire       granted     = |(req_valid & req_ready);
    wire       grant_lane  = req_ready[1];
    wire [19:0] grant_line = grant_lane ? req_line[39:20] : req_line[19:0];
    wire [1:0]  grant_sym  = grant_lane ? req_symbol[3:2] : req_symbol[1:0];
    wire [7:0]  grant_tag  = grant_lane ? req_tag[15:8]   : req_tag[7:0];

    reg [LATENCY-1:0] pipe_valid;
    reg [LATENCY-1:0] pipe_lane;
    reg [19:0]        pipe_line [0:LATENCY-1];
    reg [1:0]         pipe_sym  [0:LATENCY-1];
    reg [7:0]         pipe_tag  [0:LATENCY-1];
    integer k;

    always @(posedge clk) begin
        if (rst) begin
            pipe_valid <= 0;
            last_grant <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[LATENCY-2:0], granted};
            pipe_lane  <= {pipe_lane[LATENCY-2:0], grant_lane};
            if (granted)
                last_grant <= grant_lane;
        end
        pipe_line[0] <= grant_line;
        pipe_sym[0]  <= grant_sym;
        pipe_tag[0]  <= grant_tag;
        for (k = 1; k < LATENCY; k = k + 1) begin
            pipe_line[k] <= pipe_line[k-1];
            pipe_sym[k]  <= pipe_sym[k-1];
            pipe_tag[k]  <= pipe_tag[k-1];
        end
    end

    wire [19:0]  out_line = pipe_line[LATENCY-1];
    wire [127:0] out_data = line_image[out_line[13:0]];

    function is_bad(input [19:0] line);
        integer b;
        begin
            is_bad = 1'b0;
            for (b = 0; b < 16; b = b + 1)
                if (b < bad_count && bad_line[b] == line)
                    is_bad = 1'b1;
        end
    endfunction

    assign rsp_valid = {pipe_valid[LATENCY-1] && pipe_lane[LATENCY-1],
                        pipe_valid[LATENCY-1] && !pipe_lane[LATENCY-1]};
    assign rsp_tag   = pipe_tag[LATENCY-1];
    assign rsp_word0 = out_data[63:0];
    assign rsp_word1 = out_data[127:64];
    assign rsp_super = super_image[{out_line[19:11], pipe_sym[LATENCY-1]}];
    assign rsp_error = is_bad(out_line);

    // ------------------------------------------------------------------------
    // Base store model
    // ------------------------------------------------------------------------
    reg [299:0] base_store [0:255];
    reg [BASE_LAT-1:0] base_pipe_valid;
    reg [7:0]   base_pipe_slot [0:BASE_LAT-1];
    reg [7:0]   base_pipe_pos  [0:BASE_LAT-1];
    reg [299:0] base_row;

    wire [7:0] base_rd_slot = base_en[1] ? base_slot[15:8] : base_slot[7:0];
    wire [7:0] base_rd_pos  = base_en[1] ? base_pos[15:8]  : base_pos[7:0];

    always @(posedge clk) begin
        base_pipe_valid   <= rst ? {BASE_LAT{1'b0}} : {base_pipe_valid[BASE_LAT-2:0], |base_en};
        base_pipe_slot[0] <= base_rd_slot;
        base_pipe_pos[0]  <= base_rd_pos;
        for (k = 1; k < BASE_LAT; k = k + 1) begin
            base_pipe_slot[k] <= base_pipe_slot[k-1];
            base_pipe_pos[k]  <= base_pipe_pos[k-1];
        end
    end

    always @* base_row = base_store[base_pipe_slot[BASE_LAT-1]];
    assign base_data = base_pipe_valid[BASE_LAT-1] ? base_row[2*base_pipe_pos[BASE_LAT-1] +: 2] : 2'bxx;

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    integer     errors;
    integer     next_read;
    integer     completed;
    integer     outstanding;
    reg [255:0] slot_busy;
    integer     slot_read [0:255];

    integer lost;
    reg     rst_before;

    // The next read stays offered through a reset, so the first cycle
    // after each reset carries an access.
    always @(posedge clk) begin
        rst_before <= rst;
        if (rst && in_valid && in_ready) begin
            errors = errors + 1;
            $display("ERROR read accepted during reset at %0t", $time);
        end
        if (rst_before && !rst && in_valid && !in_ready) begin
            errors = errors + 1;
            $display("ERROR read refused in the first cycle after reset at %0t", $time);
        end
        if (rst && !rst_before && outstanding > 0) begin
            lost        = lost + outstanding;
            completed   = completed + outstanding;
            outstanding = 0;
            slot_busy   = 0;
        end

        if (!in_valid || in_ready || rst) begin
            if (in_valid && in_ready && !rst) begin
                slot_busy[in_desc[7:0]]  = 1'b1;
                slot_read[in_desc[7:0]]  = next_read;
                base_store[in_desc[7:0]] = base_image[next_read];
                next_read   = next_read + 1;
                outstanding = outstanding + 1;
            end
            in_valid <= 1'b0;
            if (next_read < read_count && !slot_busy[next_read[7:0]]
                && (!serial || outstanding == 0)) begin
                in_valid <= 1'b1;
                in_desc  <= desc_image[next_read];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Back-pressure
    // ------------------------------------------------------------------------
    integer full_phase;
    integer full_hold;
    integer whole_full_seen;
    integer seed_full_seen;

    always @(posedge clk)
        if (rst) begin
            full_phase      <= full_test ? 1 : 0;
            full_hold       <= 0;
            whole_full_seen <= 0;
            seed_full_seen  <= 0;
        end else begin
            if (free_whole == 0)
                whole_full_seen <= whole_full_seen + 1;
            if (free_seed == 0)
                seed_full_seen <= seed_full_seen + 1;
            case (full_phase)
                1: if (free_whole == 0) begin
                       full_hold <= full_hold + 1;
                       if (full_hold == 500) begin
                           full_phase <= 2;
                           full_hold  <= 0;
                       end
                   end
                2: if (free_seed == 0) begin
                       full_hold <= full_hold + 1;
                       if (full_hold == 500)
                           full_phase <= 0;
                   end
                default: ;
            endcase
        end

    always @* begin
        handoff_open = roll_handoff < handoff_percent;
        if (full_phase == 1)
            handoff_open = 1'b0;
        if (full_phase == 2)
            handoff_open = 1'b1;
    end

    assign res_ready[0] = roll_result0 < result_percent;
    assign res_ready[1] = roll_result1 < result_percent && full_phase == 0;

    // ------------------------------------------------------------------------
    // Result checks
    // ------------------------------------------------------------------------
    integer lane_results [0:1];
    integer handoffs;
    integer lane_index;

    task check_result(input integer lane);
        reg [7:0]   slot;
        reg [15:0]  status;
        reg [15:0]  lines;
        reg [77:0]  top;
        reg [77:0]  bottom;
        reg [187:0] want;
        integer     read;
        begin
            slot   = res_slot[8*lane +: 8];
            status = res_status[16*lane +: 16];
            lines  = res_lines[16*lane +: 16];
            top    = res_top[78*lane +: 78];
            bottom = res_bot[78*lane +: 78];
            if (!slot_busy[slot]) begin
                errors = errors + 1;
                $display("ERROR lane %0d result for idle slot %0d", lane, slot);
            end else begin
                read = slot_read[slot];
                want = expect_image[read];
                if (status !== want[187:172] || lines !== want[171:156]
                    || top !== want[155:78] || bottom !== want[77:0]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d lane %0d: status %h lines %0d top %h bot %h, model status %h lines %0d top %h bot %h",
                                 read, lane, status, lines, top, bottom,
                                 want[187:172], want[171:156], want[155:78], want[77:0]);
                end
                if (lane == 0 && (want[187:172] & 16'h0005) == 0) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d finished in the whole-read lane", read);
                end
                slot_busy[slot] = 1'b0;
                completed   = completed + 1;
                outstanding = outstanding - 1;
                lane_results[lane] = lane_results[lane] + 1;
            end
        end
    endtask

    always @(posedge clk)
        if (!rst) begin
            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1)
                if (res_valid[lane_index] && res_ready[lane_index])
                    check_result(lane_index);
            if (ho_valid && ho_ready)
                handoffs = handoffs + 1;
        end

    // ------------------------------------------------------------------------
    // Port rules
    // ------------------------------------------------------------------------
    reg [19:0] held_line  [0:1];
    reg [7:0]  held_tag   [0:1];
    reg [1:0]  held_sym   [0:1];
    reg [1:0]  waiting;

    always @(posedge clk)
        if (!rst) begin
            if (&base_en) begin
                errors = errors + 1;
                $display("ERROR both lanes drive the base store at %0t", $time);
            end
            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
                if (base_en[lane_index] && !(req_valid[lane_index] && req_ready[lane_index]
                                             && req_tag[8*lane_index+5 +: 2] != 2'd2)) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d base read outside a first-line grant at %0t",
                             lane_index, $time);
                end
                if (waiting[lane_index] && (!req_valid[lane_index]
                    || req_line[20*lane_index +: 20] !== held_line[lane_index]
                    || req_tag[8*lane_index +: 8] !== held_tag[lane_index]
                    || req_symbol[2*lane_index +: 2] !== held_sym[lane_index])) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d request changed before its grant at %0t",
                             lane_index, $time);
                end
                waiting[lane_index]   <= req_valid[lane_index] && !req_ready[lane_index];
                held_line[lane_index] <= req_line[20*lane_index +: 20];
                held_tag[lane_index]  <= req_tag[8*lane_index +: 8];
                held_sym[lane_index]  <= req_symbol[2*lane_index +: 2];
            end
        end else begin
            waiting <= 2'b00;
        end

    // ------------------------------------------------------------------------
    // Rate and loop latency
    // ------------------------------------------------------------------------
    integer grants [0:1];
    integer first_grant;
    integer last_grant_cycle;
    integer window_start;
    integer window_end;
    integer window_grants;
    integer step_end [0:63];
    integer loop_min;
    integer loop_max;
    integer gap;
    integer context_index;
    integer steps [0:1];
    integer last_lines [0:1];

    always @(posedge clk)
        if (rst) begin
            for (context_index = 0; context_index < 64; context_index = context_index + 1)
                step_end[context_index] = -1;
        end else begin
            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
                steps[lane_index] = steps[lane_index] + ev_step[lane_index];
                if (req_valid[lane_index] && req_ready[lane_index]) begin
                    grants[lane_index] = grants[lane_index] + 1;
                    if (first_grant < 0)
                        first_grant = cycle;
                    last_grant_cycle = cycle;
                    if (completed >= read_count / 10 && completed < read_count - read_count / 10) begin
                        if (window_start < 0)
                            window_start = cycle;
                        window_end    = cycle;
                        window_grants = window_grants + 1;
                    end

                    // gap from the last line of one step to the first of the next
                    context_index = 32 * lane_index + req_tag[8*lane_index +: 5];
                    if (req_tag[8*lane_index+5 +: 2] != 2'd2 && step_end[context_index] >= 0) begin
                        gap = cycle - step_end[context_index];
                        if (gap < loop_min)
                            loop_min = gap;
                        if (gap > loop_max)
                            loop_max = gap;
                    end
                    if (req_tag[8*lane_index+5 +: 2] != 2'd1) begin
                        step_end[context_index] = cycle;
                        last_lines[lane_index]  = last_lines[lane_index] + 1;
                    end
                end
            end
            if (whole.release_context)
                step_end[whole.release_id] = -1;
            if (seed.release_context)
                step_end[32 + seed.release_id] = -1;
        end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer i;

    initial begin
        errors = 0; completed = 0; outstanding = 0; next_read = 0; handoffs = 0; lost = 0;
        slot_busy = 0;
        lane_results[0] = 0; lane_results[1] = 0;
        grants[0] = 0; grants[1] = 0; steps[0] = 0; steps[1] = 0;
        last_lines[0] = 0; last_lines[1] = 0;
        first_grant = -1; last_grant_cycle = 0;
        window_start = -1; window_end = 0; window_grants = 0;
        loop_min = 1 << 30; loop_max = 0;
        for (i = 0; i < 64; i = i + 1)
            step_end[i] = -1;

        while (completed < read_count && cycle < max_cycles)
            @(posedge clk);
        repeat (50) @(posedge clk);

        if (completed < read_count) begin
            errors = errors + 1;
            $display("ERROR time-out after %0d cycles, %0d of %0d reads done",
                     cycle, completed, read_count);
        end
        if (!lane_idle[0] || !lane_idle[1] || free_whole != 32 || free_seed != 32) begin
            errors = errors + 1;
            $display("ERROR lanes not idle at the end (free %0d %0d)", free_whole, free_seed);
        end
        if (full_test && (whole_full_seen == 0 || seed_full_seen == 0)) begin
            errors = errors + 1;
            $display("ERROR full-lane run never filled both lanes (%0d, %0d cycles)",
                     whole_full_seen, seed_full_seen);
        end

        $display("reads %0d: whole-read lane %0d, seed lane %0d, handoffs %0d, lost to reset %0d",
                 completed, lane_results[0], lane_results[1], handoffs, lost);
        if (reset_at >= 0 && lost == 0) begin
            errors = errors + 1;
            $display("ERROR the reset at cycle %0d caught no read in flight", reset_at);
        end
        // one step event per step whose last line was granted
        if (reset_at < 0 && (steps[0] != last_lines[0] || steps[1] != last_lines[1])) begin
            errors = errors + 1;
            $display("ERROR step events %0d + %0d for %0d + %0d completed steps",
                     steps[0], steps[1], last_lines[0], last_lines[1]);
        end

        // the dependent loop must stay below 24 cycles with the bank free
        if (serial && grant_percent == 100 && (loop_max >= 24 || loop_max == 0)) begin
            errors = errors + 1;
            $display("ERROR step loop of %0d cycles in a serial run", loop_max);
        end
        if (window_grants * 100 < rate_floor * (window_end - window_start + 1)) begin
            errors = errors + 1;
            $display("ERROR request rate below %0d%% in the middle of the run", rate_floor);
        end

        $display("cycles %0d, grants %0d + %0d, steps %0d + %0d",
                 cycle, grants[0], grants[1], steps[0], steps[1]);
        $display("requests per cycle: overall %0.3f, middle 80%% of reads %0.3f",
                 (grants[0] + grants[1]) * 1.0 / (last_grant_cycle - first_grant + 1),
                 window_grants * 1.0 / (window_end - window_start + 1));
        $display("step loop (last grant to next first grant): min %0d, max %0d cycles",
                 loop_min, loop_max);
        $display("full lanes: whole %0d cycles, seed %0d cycles", whole_full_seen, seed_full_seen);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
