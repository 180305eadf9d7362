// ============================================================================
// tb_lane.sv : both lanes of one half against the reference model
// ============================================================================

`timescale 1ns/1ps
`include "fmi_defs.vh"

module tb_lane #(
    parameter RESEED = 0
);

    localparam MAX_READS = 16384;
    localparam MAX_LINES = 16384;
    localparam LATENCY   = `FMI_BANK_LATENCY;
    localparam BASE_LAT  = `FMI_BASE_LATENCY;
    localparam DESC_W    = 215;
    localparam SCHEDULE  = 4096;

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
    integer sweep_stride;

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
        if (!$value$plusargs("sweep=%d", sweep_stride))
            sweep_stride = 0;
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

    integer reset_cycle = -1;
    integer resets = 0;

    initial #1 reset_cycle = reset_at;

    // core reset at start, in mid-traffic and at each sweep point
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == reset_cycle) begin
            reset_left <= 4;
            resets     <= resets + 1;
        end else if (reset_left > 0)
            reset_left <= reset_left - 1;
        rst <= cycle == reset_cycle || reset_left > 1;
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
    reg [DESC_W-1:0] desc_image [0:MAX_READS-1];
    reg [299:0] base_image [0:MAX_READS-1];
    reg [187:0] expect_image [0:MAX_READS-1];
    reg [128:0] reseed_image [0:MAX_READS-1];

    integer read_count;
    integer read_limit;
    integer bad_count;

    initial begin
        $readmemh($sformatf("%s/settings.hex", case_dir), settings);
        read_count = settings[5];
        read_limit = read_count;
        bad_count  = settings[7];
        $readmemh($sformatf("%s/lines.hex", case_dir), line_image, 0, settings[6] - 1);
        $readmemh($sformatf("%s/super.hex", case_dir), super_image);
        $readmemh($sformatf("%s/bad.hex", case_dir), bad_line, 0, bad_count > 0 ? bad_count - 1 : 0);
        $readmemh($sformatf("%s/desc.hex", case_dir), desc_image, 0, read_count - 1);
        $readmemh($sformatf("%s/bases.hex", case_dir), base_image, 0, read_count - 1);
        $readmemh($sformatf("%s/expect.hex", case_dir), expect_image, 0, read_count - 1);
        $readmemh($sformatf("%s/reseed.hex", case_dir), reseed_image, 0, read_count - 1);
        random_state = 32'h9E3779B9 ^ random_seed;
    end

    wire [103:0] c_table  = {settings[3][25:0], settings[2][25:0], settings[1][25:0], settings[0][25:0]};
    wire [24:0]  sentinel = settings[4][24:0];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    reg          in_valid;
    wire         in_ready;
    reg  [DESC_W-1:0] in_desc;
    wire [5:0]   free_whole;
    wire [5:0]   free_seed;

    wire         ho_valid;
    wire         ho_ready;
    wire [DESC_W-1:0] ho_desc;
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
    wire [239:0] res_reseed;
    wire [1:0]   lane_idle;
    wire [1:0]   ev_step;
    wire [1:0]   ev_retry;

    wire         unused_ho_valid;
    wire [DESC_W-1:0] unused_ho_desc;
    wire [15:0]  unused_ho_lines;
    wire [51:0]  unused_ho_seed2;
    wire         unused_ho_seed2_empty;

    assign ho_ready = seed_in_ready && handoff_open;

    fmi_lane #(.SEED_LANE(0), .RESEED(RESEED)) whole (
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
        .res_reseed     (res_reseed[119:0]),
        .idle           (lane_idle[0]),
        .ev_step        (ev_step[0]),
        .ev_retry       (ev_retry[0])
    );

    fmi_lane #(.SEED_LANE(1), .RESEED(RESEED)) seed (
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
        .res_reseed     (res_reseed[239:120]),
        .idle           (lane_idle[1]),
        .ev_step        (ev_step[1]),
        .ev_retry       (ev_retry[1])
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
    integer slot_index;

    // retries started, as the model counts them
    integer retry_pulses;
    integer retries_done;
    integer retries_lost;
    integer serial_retries;
    integer lines_done;

    // Sweep of the reset time over the life of a target read
    integer target_count;
    integer target_admit;
    reg     target_live;
    integer target_retries;
    integer calibration_life;
    integer calibration_retries;
    integer calibration_at [0:15];
    integer schedule [0:SCHEDULE-1];
    integer schedule_size;
    integer sweep_offset;
    integer caught_by_retries [0:15];
    integer caught_in_result;
    integer missed_target;

    task admit_target;
        begin
            target_count   = target_count + 1;
            target_admit   = cycle;
            target_live    = 1'b1;
            target_retries = 0;
            if (sweep_stride > 0 && target_count > 1) begin
                if (target_count - 2 < schedule_size) begin
                    sweep_offset = schedule[target_count - 2];
                    reset_cycle  = cycle + sweep_offset;
                end else begin
                    read_limit = next_read;
                end
            end
        end
    endtask

    task build_schedule;
        integer offset;
        integer event_index;
        reg     take;
        begin
            schedule_size = 0;
            for (offset = 1; offset <= calibration_life + 1; offset = offset + 1) begin
                take = offset % sweep_stride == 0;

                // every cycle around each retry start and the result in a serial run
                if (serial) begin
                    for (event_index = 0; event_index < calibration_retries; event_index = event_index + 1)
                        if (offset >= calibration_at[event_index] - 40 && offset <= calibration_at[event_index] + 4)
                            take = 1'b1;
                    if (offset >= calibration_life - 30)
                        take = 1'b1;
                end
                if (take && schedule_size < SCHEDULE) begin
                    schedule[schedule_size] = offset;
                    schedule_size = schedule_size + 1;
                end
            end
        end
    endtask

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
            for (slot_index = 0; slot_index < 256; slot_index = slot_index + 1)
                if (slot_busy[slot_index]) begin
                    retries_lost = retries_lost + reseed_image[slot_read[slot_index]][127:120];
                    if (serial && serial_retries > reseed_image[slot_read[slot_index]][127:120]) begin
                        errors = errors + 1;
                        $display("ERROR read %0d started %0d retries before the reset, model %0d",
                                 slot_read[slot_index], serial_retries,
                                 reseed_image[slot_read[slot_index]][127:120]);
                    end
                end
            if (target_live) begin
                if (target_retries < 16)
                    caught_by_retries[target_retries] = caught_by_retries[target_retries] + 1;
                if (res_valid[1])
                    caught_in_result = caught_in_result + 1;
            end else if (sweep_stride > 0 && serial && sweep_offset <= calibration_life - 1) begin
                missed_target = missed_target + 1;
            end
            target_live = 1'b0;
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
                serial_retries = 0;
                next_read   = next_read + 1;
                outstanding = outstanding + 1;
                if (reseed_image[next_read - 1][128])
                    admit_target;
            end
            // In a sweep under traffic the next target copy waits for the last
            // to finish or be reset, because each copy owns the pending reset
            // and the first copy's life sets the schedule.
            in_valid <= 1'b0;
            if (next_read < read_limit && !slot_busy[next_read[7:0]]
                && (!serial || outstanding == 0)
                && !(sweep_stride > 0 && target_live && reseed_image[next_read][128])) begin
                in_valid <= 1'b1;
                in_desc  <= RESEED ? desc_image[next_read] : {7'd0, desc_image[next_read][207:0]};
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
        reg [119:0] reseeded;
        reg [187:0] want;
        reg [128:0] want_reseed;
        integer     read;
        begin
            slot     = res_slot[8*lane +: 8];
            status   = res_status[16*lane +: 16];
            lines    = res_lines[16*lane +: 16];
            top      = res_top[78*lane +: 78];
            bottom   = res_bot[78*lane +: 78];
            reseeded = res_reseed[120*lane +: 120];
            if (!slot_busy[slot]) begin
                errors = errors + 1;
                $display("ERROR lane %0d result for idle slot %0d", lane, slot);
            end else begin
                read        = slot_read[slot];
                want        = expect_image[read];
                want_reseed = reseed_image[read];
                if (status !== want[187:172] || lines !== want[171:156]
                    || top !== want[155:78] || bottom !== want[77:0]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d lane %0d: status %h lines %0d top %h bot %h, model status %h lines %0d top %h bot %h",
                                 read, lane, status, lines, top, bottom,
                                 want[187:172], want[171:156], want[155:78], want[77:0]);
                end
                if (reseeded !== want_reseed[119:0]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d lane %0d: reseed 1 outcome %0d e %0d [%h, %h), reseed 2 outcome %0d e %0d [%h, %h), model %0d e %0d [%h, %h), %0d e %0d [%h, %h)",
                                 read, lane,
                                 reseeded[54:52], reseeded[59:55], reseeded[25:0], reseeded[51:26],
                                 reseeded[114:112], reseeded[119:115], reseeded[85:60], reseeded[111:86],
                                 want_reseed[54:52], want_reseed[59:55], want_reseed[25:0], want_reseed[51:26],
                                 want_reseed[114:112], want_reseed[119:115], want_reseed[85:60], want_reseed[111:86]);
                end
                if (lane == 0 && (want[187:172] & 16'h0005) == 0) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d finished in the whole-read lane", read);
                end

                // retries of the one read in flight
                if (serial && serial_retries != want_reseed[127:120]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("ERROR read %0d started %0d retries, model %0d",
                                 read, serial_retries, want_reseed[127:120]);
                end

                // the target read must run as it did on the first copy
                if (want_reseed[128] && target_live) begin
                    target_live = 1'b0;
                    if (target_count == 1) begin
                        calibration_life    = cycle - target_admit;
                        calibration_retries = target_retries;
                        if (sweep_stride > 0)
                            build_schedule;
                    end else if (serial && grant_percent == 100 && cycle - target_admit != calibration_life) begin
                        errors = errors + 1;
                        $display("ERROR target copy %0d took %0d cycles, the first took %0d",
                                 target_count, cycle - target_admit, calibration_life);
                    end
                end

                retries_done = retries_done + want_reseed[127:120];
                lines_done   = lines_done + want[171:156];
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
    // Retry events
    // ------------------------------------------------------------------------
    always @(posedge clk)
        if (!rst) begin
            if (ev_retry[0]) begin
                errors = errors + 1;
                $display("ERROR retry event from the whole-read lane at %0t", $time);
            end
            if (ev_retry[1]) begin
                retry_pulses   = retry_pulses + 1;
                serial_retries = serial_retries + 1;
                if (target_live && serial) begin
                    if (target_count == 1 && target_retries < 16)
                        calibration_at[target_retries] = cycle - target_admit;
                    else if (grant_percent == 100 && target_retries < calibration_retries
                             && cycle - target_admit != calibration_at[target_retries]) begin
                        errors = errors + 1;
                        $display("ERROR target copy %0d started retry %0d after %0d cycles, the first after %0d",
                                 target_count, target_retries, cycle - target_admit,
                                 calibration_at[target_retries]);
                    end
                    target_retries = target_retries + 1;
                end
            end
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
    // Contexts
    // ------------------------------------------------------------------------
    // A context enters the step loop from adm2 and leaves it through the done
    // queue. A second entry before it has left would start a retry while a
    // step of the context is still in flight.
    reg [31:0] context_busy [0:1];
    reg [31:0] in_loop [0:1];
    reg [31:0] finished [0:1];
    reg [31:0] retried [0:1];

    wire       reseed_write;
    wire [4:0] reseed_write_context;

    generate
        if (RESEED) begin : reseed_store
            assign reseed_write         = seed.seed.retry.reseeds.write_enable;
            assign reseed_write_context = seed.seed.retry.reseeds.write_address[4:0];
        end else begin : no_reseed_store
            assign reseed_write         = 1'b0;
            assign reseed_write_context = 5'd0;
        end
    endgenerate

    task context_events(input integer lane, input took, input [4:0] took_id,
                        input freed, input [4:0] freed_id,
                        input enter, input [4:0] enter_id,
                        input leave, input [4:0] leave_id);
        begin
            if (leave) begin
                if (!in_loop[lane][leave_id]) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d context %0d left the loop without entering at %0t",
                             lane, leave_id, $time);
                end
                in_loop[lane][leave_id]  = 1'b0;
                finished[lane][leave_id] = 1'b1;
            end
            if (enter) begin
                if (!context_busy[lane][enter_id] || in_loop[lane][enter_id]) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d context %0d entered the loop while %s at %0t", lane,
                             enter_id, context_busy[lane][enter_id] ? "in flight" : "free", $time);
                end
                if (finished[lane][enter_id])
                    retried[lane][enter_id] = 1'b1;
                in_loop[lane][enter_id] = 1'b1;
            end
            if (freed) begin
                if (!context_busy[lane][freed_id] || in_loop[lane][freed_id]) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d context %0d released while %s at %0t", lane,
                             freed_id, context_busy[lane][freed_id] ? "in the loop" : "free", $time);
                end
                context_busy[lane][freed_id] = 1'b0;
                finished[lane][freed_id]     = 1'b0;
                retried[lane][freed_id]      = 1'b0;
            end
            if (took) begin
                if (context_busy[lane][took_id]) begin
                    errors = errors + 1;
                    $display("ERROR lane %0d context %0d taken twice at %0t", lane, took_id, $time);
                end
                context_busy[lane][took_id] = 1'b1;
            end
        end
    endtask

    always @(posedge clk)
        if (rst) begin
            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
                context_busy[lane_index] = 0;
                in_loop[lane_index]      = 0;
                finished[lane_index]     = 0;
                retried[lane_index]      = 0;
            end
        end else begin
            // The original intervals and the record are written before the
            // context first finishes, and never by a retry.
            if (seed.seed.intervals.write_enable && finished[1][seed.seed.intervals.write_address[4:0]]) begin
                errors = errors + 1;
                $display("ERROR interval store of seed lane context %0d written after its first finish at %0t",
                         seed.seed.intervals.write_address[4:0], $time);
            end
            if (seed.seed.record.write_enable && context_busy[1][seed.seed.record.write_address]) begin
                errors = errors + 1;
                $display("ERROR record store of busy seed lane context %0d written at %0t",
                         seed.seed.record.write_address, $time);
            end

            // The reseed write register follows the done push of a completed
            // retry by one cycle, so a write for a context that never entered
            // the loop again came from an original search.
            if (reseed_write && (!retried[1][reseed_write_context] || in_loop[1][reseed_write_context])) begin
                errors = errors + 1;
                $display("ERROR reseed store of seed lane context %0d written outside a retry end at %0t",
                         reseed_write_context, $time);
            end

            // in flight from the cycle its start is taken to its done push
            if (seed.retry_valid && (in_loop[1][seed.retry_context]
                                     || (seed.start_take && seed.adm2_context == seed.retry_context))) begin
                errors = errors + 1;
                $display("ERROR retry pending for seed lane context %0d while a step of it is in flight at %0t",
                         seed.retry_context, $time);
            end

            context_events(0, whole.accept, whole.free_id, whole.release_context, whole.release_id,
                           whole.start_take, whole.adm2_context,
                           whole.done_queue.push, whole.done_queue.push_data[4:0]);
            context_events(1, seed.accept, seed.free_id, seed.release_context, seed.release_id,
                           seed.start_take, seed.adm2_context,
                           seed.done_queue.push, seed.done_queue.push_data[4:0]);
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

    // A retry leaves the loop at decide stage 1 and comes back through the
    // done queue (3 cycles), the result stage from IDLE to DECIDE (6), the
    // retry register (1), adm2 (1) and decide stage 0 (1). Its first step
    // therefore follows the context's last line 12 cycles later than the
    // 19-cycle loop between steps of one search.
    localparam STEP_LOOP  = 19;
    localparam RETRY_LOOP = STEP_LOOP + 12;

    reg [31:0] retry_entered;
    integer    retry_loop_min;
    integer    retry_loop_max;
    integer    retry_loops;

    always @(posedge clk)
        if (rst) begin
            for (context_index = 0; context_index < 64; context_index = context_index + 1)
                step_end[context_index] = -1;
            retry_entered = 0;
        end else begin
            if (seed.start_take && seed.adm2_retry)
                retry_entered[seed.adm2_context] = 1'b1;

            for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
                steps[lane_index] = steps[lane_index] + ev_step[lane_index];
                if (req_valid[lane_index] && req_ready[lane_index]) begin
                    grants[lane_index] = grants[lane_index] + 1;
                    if (first_grant < 0)
                        first_grant = cycle;
                    last_grant_cycle = cycle;
                    if (completed >= read_limit / 10 && completed < read_limit - read_limit / 10) begin
                        if (window_start < 0)
                            window_start = cycle;
                        window_end    = cycle;
                        window_grants = window_grants + 1;
                    end

                    // gap from the last line of one step to the first of the next
                    context_index = 32 * lane_index + req_tag[8*lane_index +: 5];
                    if (req_tag[8*lane_index+5 +: 2] != 2'd2 && step_end[context_index] >= 0) begin
                        gap = cycle - step_end[context_index];
                        if (lane_index == 1 && retry_entered[context_index - 32]) begin
                            retry_loops = retry_loops + 1;
                            if (gap < retry_loop_min)
                                retry_loop_min = gap;
                            if (gap > retry_loop_max)
                                retry_loop_max = gap;
                        end else begin
                            if (gap < loop_min)
                                loop_min = gap;
                            if (gap > loop_max)
                                loop_max = gap;
                        end
                    end
                    if (lane_index == 1 && req_tag[8*lane_index+5 +: 2] != 2'd2)
                        retry_entered[context_index - 32] = 1'b0;
                    if (req_tag[8*lane_index+5 +: 2] != 2'd1) begin
                        step_end[context_index] = cycle;
                        last_lines[lane_index]  = last_lines[lane_index] + 1;
                    end
                end
            end
            if (whole.release_context)
                step_end[whole.release_id] = -1;
            if (seed.release_context) begin
                step_end[32 + seed.release_id] = -1;
                retry_entered[seed.release_id] = 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer i;
    integer retried_reads;

    initial begin
        errors = 0; completed = 0; outstanding = 0; next_read = 0; handoffs = 0; lost = 0;
        slot_busy = 0;
        retry_pulses = 0; retries_done = 0; retries_lost = 0; serial_retries = 0; lines_done = 0;
        target_count = 0; target_live = 1'b0; target_retries = 0; sweep_offset = 0;
        calibration_life = 0; calibration_retries = 0; schedule_size = 0;
        caught_in_result = 0; missed_target = 0;
        for (i = 0; i < 16; i = i + 1)
            caught_by_retries[i] = 0;
        lane_results[0] = 0; lane_results[1] = 0;
        grants[0] = 0; grants[1] = 0; steps[0] = 0; steps[1] = 0;
        last_lines[0] = 0; last_lines[1] = 0;
        first_grant = -1; last_grant_cycle = 0;
        window_start = -1; window_end = 0; window_grants = 0;
        loop_min = 1 << 30; loop_max = 0;
        retry_loop_min = 1 << 30; retry_loop_max = 0; retry_loops = 0;
        for (i = 0; i < 64; i = i + 1)
            step_end[i] = -1;

        while (completed < read_limit && cycle < max_cycles)
            @(posedge clk);
        repeat (50) @(posedge clk);

        if (completed < read_limit) begin
            errors = errors + 1;
            $display("ERROR time-out after %0d cycles, %0d of %0d reads done",
                     cycle, completed, read_limit);
        end
        retried_reads = 0;
        for (i = 0; i < read_count; i = i + 1)
            if (desc_image[i][214:212] != 3'd0)
                retried_reads = retried_reads + 1;
        if (RESEED == 0 && retried_reads > 0) begin
            errors = errors + 1;
            $display("ERROR %0d reads of the case set R, which needs RESEED = 1", retried_reads);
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
        if (in_loop[0] != 0 || in_loop[1] != 0 || context_busy[0] != 0 || context_busy[1] != 0) begin
            errors = errors + 1;
            $display("ERROR contexts left at the end: in the loop %h %h, busy %h %h",
                     in_loop[0], in_loop[1], context_busy[0], context_busy[1]);
        end

        // retries and lines against the model
        $display("retries started %0d, model %0d for the reads completed, %0d for the reads lost",
                 retry_pulses, retries_done, retries_lost);
        if (resets == 0 ? retry_pulses != retries_done
                        : retry_pulses < retries_done || retry_pulses > retries_done + retries_lost) begin
            errors = errors + 1;
            $display("ERROR retry events do not match the model");
        end
        if (resets == 0 && grants[0] + grants[1] != lines_done) begin
            errors = errors + 1;
            $display("ERROR %0d lines granted for %0d lines reported", grants[0] + grants[1], lines_done);
        end

        if (sweep_stride > 0) begin
            $display("sweep: %0d reset points over %0d cycles, %0d retries in the first copy, %0d resets, result stage %0d",
                     schedule_size, calibration_life, calibration_retries, resets, caught_in_result);
            if (serial)
                for (i = 0; i <= calibration_retries && i < 16; i = i + 1)
                    $display("sweep: resets after %0d retries started: %0d", i, caught_by_retries[i]);
            if (schedule_size == 0 || read_limit == read_count) begin
                errors = errors + 1;
                $display("ERROR sweep incomplete: %0d target copies for %0d reset points",
                         target_count, schedule_size);
            end
            if (missed_target > 0) begin
                errors = errors + 1;
                $display("ERROR %0d sweep resets found the target finished", missed_target);
            end
        end
        if (reset_at >= 0 && lost == 0) begin
            errors = errors + 1;
            $display("ERROR the reset at cycle %0d caught no read in flight", reset_at);
        end
        // one step event per step whose last line was granted
        if (resets == 0 && (steps[0] != last_lines[0] || steps[1] != last_lines[1])) begin
            errors = errors + 1;
            $display("ERROR step events %0d + %0d for %0d + %0d completed steps",
                     steps[0], steps[1], last_lines[0], last_lines[1]);
        end

        // the dependent loop must stay below 24 cycles with the bank free
        if (serial && grant_percent == 100 && (loop_max >= 24 || loop_max == 0)) begin
            errors = errors + 1;
            $display("ERROR step loop of %0d cycles in a serial run", loop_max);
        end
        if (serial && grant_percent == 100 && retries_done > 0
            && (retry_loop_max > RETRY_LOOP || retry_loops == 0)) begin
            errors = errors + 1;
            $display("ERROR step loop of %0d cycles at a retry start in a serial run, %0d measured",
                     retry_loop_max, retry_loops);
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
        if (retry_loops > 0)
            $display("step loop at a retry start: min %0d, max %0d cycles over %0d retries",
                     retry_loop_min, retry_loop_max, retry_loops);
        $display("full lanes: whole %0d cycles, seed %0d cycles", whole_full_seen, seed_full_seen);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
