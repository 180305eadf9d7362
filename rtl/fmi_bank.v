// ============================================================================
// fmi_bank.v : SRAM bank controller with ECC and arbitration
// ============================================================================

`include "fmi_defs.vh"

/* verilator lint_off PROCASSINIT */

module fmi_bank #(
    // core cycles between calibrations in search mode, about 1.007 s
    parameter RECALIBRATION_CYCLES = 67108864
) (
    input          clk_core,
    input          clk_sram,
    input          clk_capture,
    input          rst,
    input          rst_global,

    input          load_mode,

    // lanes, index 0 whole-read, 1 seed
    input  [1:0]   req_valid,
    output [1:0]   req_ready,
    input  [39:0]  req_line,
    input  [3:0]   req_symbol,
    input  [15:0]  req_tag,

    output reg [1:0]  rsp_valid,
    output reg [7:0]  rsp_tag,
    output reg [63:0] rsp_word0,
    output reg [63:0] rsp_word1,
    output reg [25:0] rsp_super,
    output reg        rsp_error,

    // superblock table
    output reg [10:0] sb_addr,
    input  [25:0]  sb_data,

    // maintenance
    input          mnt_valid,
    output         mnt_ready,
    input          mnt_write,
    input  [20:0]  mnt_addr,
    input  [71:0]  mnt_wdata,

    output reg         mnt_rsp_valid,
    output reg [143:0] mnt_rsp_raw,
    output     [127:0] mnt_rsp_data,
    output             mnt_rsp_corrected,
    output             mnt_rsp_error,

    // event strobes
    output reg     ev_corrected,
    output reg     ev_uncorrectable,
    output reg     ev_line,

    // capture phase calibration
    output reg        capture_step     = 1'b0,
    output reg        capture_later    = 1'b0,
    output reg        calibration_done = 1'b0,
    output reg        calibration_fail = 1'b0,
    output reg  [6:0] calibration_run  = 7'd0,
    output      [5:0] calibration_step,

    // SRAM pins
    output [20:0]  sram_addr,
    output         sram_ce_n,
    output         sram_we_n,
    output         sram_adv_ld_n,
    output         sram_oe_n,
    output         sram_clk,
    inout  [71:0]  sram_dq
);

    // Read data reach the core capture register six edges after the grant,
    // as set by the SRAM latency and the capture phase.
    localparam CAPTURE_STAGE = 6;
    localparam LAST_STAGE    = `FMI_BANK_LATENCY - 1;
    localparam SUPER_STAGE   = 2 + `FMI_TABLE_LATENCY;
    localparam META_W        = 30;

    // ------------------------------------------------------------ grant ----
    reg  issue_read;
    reg  issue_write;
    reg  last_lane;

    wire calibration_wanted;
    wire calibrating;
    reg  calibrated = 1'b0;

    wire lanes_open = ~rst & ~load_mode & ~issue_write & ~calibrating & calibrated;
    wire [1:0] grant;

    assign grant[0] = lanes_open & req_valid[0] & (~req_valid[1] | last_lane);
    assign grant[1] = lanes_open & req_valid[1] & (~req_valid[0] | ~last_lane);
    assign req_ready = grant;

    // Turning the DQ bus around costs one idle core cycle in each direction.
    wire maintenance_held;

    assign mnt_ready = ~rst & load_mode & ~maintenance_held &
                       (mnt_write ? ~issue_read : ~issue_write);

    wire mnt_take  = mnt_valid & mnt_ready;
    wire lane_take = |grant;

    // The calibration takes the maintenance path while the port is closed.
    wire        calibration_valid;
    wire        calibration_write;
    wire        calibration_read;
    wire [20:0] calibration_addr;
    reg  [71:0] calibration_wdata;

    reg  [CAPTURE_STAGE:1] calibration_stage_read = {CAPTURE_STAGE{1'b0}};
    reg  [CAPTURE_STAGE:1] calibration_stage_line = {CAPTURE_STAGE{1'b0}};

    wire        command_take  = calibrating ? calibration_valid : mnt_take;
    wire        command_write = calibrating ? calibration_write : mnt_write;
    wire [20:0] command_addr  = calibrating ? calibration_addr  : mnt_addr;
    wire [71:0] command_wdata = calibrating ? calibration_wdata : mnt_wdata;

    // ------------------------------------------------------------ issue ----
    reg  [19:0] issue_line;
    reg  [7:0]  issue_tag;
    reg         issue_lane;
    reg         issue_mnt;
    reg  [20:0] issue_waddr;
    reg  [71:0] issue_wdata;

    wire [19:0] granted_line   = grant[1] ? req_line[39:20]  : req_line[19:0];
    wire [1:0]  granted_symbol = grant[1] ? req_symbol[3:2]  : req_symbol[1:0];
    wire [7:0]  granted_tag    = grant[1] ? req_tag[15:8]    : req_tag[7:0];

    always @(posedge clk_core) begin
        if (rst) begin
            issue_read  <= 1'b0;
            issue_write <= 1'b0;
            last_lane   <= 1'b1;
        end else begin
            issue_read  <= lane_take | (command_take & ~command_write);
            issue_write <= command_take & command_write;
            if (lane_take)
                last_lane <= grant[1];
        end

        issue_lane  <= grant[1];
        issue_mnt   <= ~lane_take;
        issue_line  <= lane_take ? granted_line : command_addr[20:1];
        issue_tag   <= granted_tag;
        issue_waddr <= command_addr;
        issue_wdata <= command_wdata;
        sb_addr     <= {granted_line[19:11], granted_symbol};
    end

    // ------------------------------------------------------ SRAM command ---
    // A read loads in the first half and advances the burst in the second.
    // A write is placed in the second half so that its data, driven from
    // fabric one core cycle later, has setup and hold at the SRAM write edge.
    wire [20:0] pin_addr     = issue_write ? issue_waddr : {issue_line, 1'b0};
    wire [1:0]  pin_ce_n     = issue_read  ? 2'b00 : issue_write ? 2'b01 : 2'b11;
    wire [1:0]  pin_we_n     = issue_write ? 2'b01 : 2'b11;
    wire [1:0]  pin_adv_ld_n = issue_read  ? 2'b10 : 2'b00;

    // Both halves leave on rising clk_sram edges, so the clk_core duty cycle
    // stays out of the address eye. They are taken at the clk_sram edge in
    // the middle of the core cycle, 7.5 ns after the issue registers, and the
    // second half follows one SRAM cycle later.
    localparam [23:0] COMMAND_IDLE = {1'b0, 1'b1, 1'b1, 21'd0};

    reg core_toggle = 1'b0;

    always @(posedge clk_core)
        core_toggle <= ~core_toggle;

    // The core toggle is sampled on falling clk_sram edges, 3.75 ns clear of
    // every core edge, and middle_next is a clk_sram register. The core
    // values that change on a core edge therefore reach the command
    // registers only through a select held low across that edge, and no
    // core path needs hold at a shared edge.
    (* keep *) reg toggle_fall = 1'b0;
    (* keep *) reg toggle_rise = 1'b0;
    (* keep *) reg middle_next = 1'b0;

    always @(negedge clk_sram)
        toggle_fall <= core_toggle;

    (* keep *) reg [23:0] command_pins   = COMMAND_IDLE;
    (* keep *) reg [23:0] command_second = COMMAND_IDLE;

    (* keep *)
    always @(posedge clk_sram) begin
        toggle_rise <= toggle_fall;
        middle_next <= toggle_fall ~^ toggle_rise;
        if (middle_next) begin
            command_pins   <= {pin_adv_ld_n[0], pin_we_n[0], pin_ce_n[0], pin_addr};
            command_second <= {pin_adv_ld_n[1], pin_we_n[1], pin_ce_n[1], pin_addr};
        end else begin
            command_pins   <= command_second;
        end
    end

    // -------------------------------------------------------- SRAM cells ---
    reg  [71:0] write_data;
    reg         write_drive;

    always @(posedge clk_core) begin
        write_data <= issue_wdata;
        if (rst) write_drive <= 1'b0;
        else     write_drive <= issue_write;
    end

    wire [71:0] read_first;
    wire [71:0] read_second;

    fmi_sram_io io (
        .clk_core      (clk_core),
        .clk_sram      (clk_sram),
        .clk_capture   (clk_capture),
        .rst           (rst),
        .addr          (command_pins[20:0]),
        .ce_n          (command_pins[21]),
        .we_n          (command_pins[22]),
        .adv_ld_n      (command_pins[23]),
        .write_data    (write_data),
        .write_drive   (write_drive),
        .read_first    (read_first),
        .read_second   (read_second),
        .sram_addr     (sram_addr),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_oe_n     (sram_oe_n),
        .sram_clk      (sram_clk),
        .sram_dq       (sram_dq)
    );

    // ----------------------------------------------------- read pipeline ---
    // Stage k holds a read k core edges after its grant. Stage 1 is the issue
    // register, the last stage holds the syndrome, and the response register
    // after it gives the bank latency.
    reg               stage_valid [1:LAST_STAGE];
    reg  [META_W-1:0] stage_meta  [1:LAST_STAGE];
    reg  [25:0]       stage_super [SUPER_STAGE:LAST_STAGE];
    integer k;

    always @(*) begin
        stage_valid[1] = issue_read & ~calibration_stage_read[1];
        stage_meta[1]  = {issue_mnt, issue_lane, issue_tag, issue_line};
    end

    always @(posedge clk_core) begin
        for (k = 2; k <= LAST_STAGE; k = k + 1) begin
            stage_valid[k] <= rst ? 1'b0 : stage_valid[k - 1];
            stage_meta[k]  <= stage_meta[k - 1];
        end

        stage_super[SUPER_STAGE] <= sb_data;
        for (k = SUPER_STAGE + 1; k <= LAST_STAGE; k = k + 1)
            stage_super[k] <= stage_super[k - 1];
    end

    // capture to core
    // The calibrated capture phase lies anywhere from -4.0 to +4.5 ns, so the
    // IDDRX1F outputs are first taken on the falling core edge, 7.5 ns after
    // the core edge they follow, and reach raw_word on the rising edge as
    // before. No logic may sit on either transfer.
    reg [71:0] settled_word0;
    reg [71:0] settled_word1;
    reg [71:0] raw_word0;
    reg [71:0] raw_word1;

    always @(negedge clk_core) begin
        settled_word0 <= read_first;
        settled_word1 <= read_second;
    end

    always @(posedge clk_core) begin
        raw_word0 <= settled_word0;
        raw_word1 <= settled_word1;
    end

    wire [3:0] capture_low = stage_meta[CAPTURE_STAGE][3:0];

    // ------------------------------------------------------ calibration ---
    // The capture phase is swept over one whole capture period, 64 PLL
    // steps, two reserved lines are read at each step, and the phase is left
    // at the centre of the longest passing run, which may wrap round the end
    // of the sweep. Calibration runs after configuration, after every core
    // global reset, on every entry into load mode and once a period in
    // search mode. A core reset during the sweep leaves it pending, and the
    // lanes stay closed until a calibration has passed.
    localparam [5:0] LAST_POSITION   = 6'd63;
    localparam       MIN_RUN         = 7;
    localparam       POSITION_CYCLES = 40;
    localparam       READS           = 8;
    localparam       QUIET_WAIT      = 65536;
    localparam       TIMER_W         = $clog2(RECALIBRATION_CYCLES + QUIET_WAIT + 1);

    localparam [TIMER_W-1:0] TIMER_DUE  = RECALIBRATION_CYCLES;
    localparam [TIMER_W-1:0] TIMER_LAST = RECALIBRATION_CYCLES + QUIET_WAIT;

    localparam [2:0] STATE_IDLE   = 3'd0,
                     STATE_WRITE  = 3'd1,
                     STATE_SWEEP  = 3'd2,
                     STATE_MERGE  = 3'd3,
                     STATE_AIM    = 3'd4,
                     STATE_MOVE   = 3'd5;

    // Lines 0xFFFFE and 0xFFFFF lie above the largest index. Every DQ line
    // toggles between their words and the two lines differ, so a capture one
    // SRAM cycle or one core cycle off fails as well.
    localparam [71:0] PATTERN_X0 = {18{4'hA}};
    localparam [71:0] PATTERN_X1 = {18{4'h5}};
    localparam [71:0] PATTERN_Y0 = {18{4'h3}};
    localparam [71:0] PATTERN_Y1 = {18{4'hC}};

    reg  [2:0]  calibration_state   = STATE_IDLE;
    reg  [5:0]  calibration_count   = 6'd0;
    reg  [5:0]  position            = 6'd0;
    reg  [3:0]  matched             = 4'd0;
    reg  [5:0]  run_start           = 6'd0;
    reg  [6:0]  run_length          = 7'd0;
    reg  [5:0]  best_start          = 6'd0;
    reg  [6:0]  best_length         = 7'd0;
    reg  [6:0]  first_length        = 7'd0;
    reg         first_open          = 1'b0;
    reg  [5:0]  steps_left          = 6'd0;
    reg         steps_later         = 1'b0;
    reg         load_mode_seen      = 1'b0;
    reg         calibration_pending = 1'b1;
    reg         count_stale         = 1'b0;

    reg  [TIMER_W-1:0] recalibration_timer = {TIMER_W{1'b0}};
    reg                recalibration_ripe  = 1'b0;
    reg                recalibration_late  = 1'b0;

    wire sweeping   = calibration_state == STATE_SWEEP;
    wire mode_entry = load_mode & ~load_mode_seen;

    // periodic recalibration
    // It waits for a cycle in which neither lane asks for a line, but no
    // longer than QUIET_WAIT cycles. Load mode has none, so one that falls
    // due there runs as load mode ends, before the lanes open. The timer is
    // compared a cycle ahead to keep it off the port paths.
    wire recalibration_due = ~load_mode & recalibration_ripe &
                             (req_valid == 2'b00 | recalibration_late | load_mode_seen);

    assign calibration_wanted = calibration_pending | mode_entry | recalibration_due;
    assign calibrating        = (calibration_state != STATE_IDLE) | calibration_wanted;
    assign maintenance_held   = (calibration_state != STATE_IDLE) | calibration_pending | mode_entry;

    // step requests
    // The PLL keeps its phase through every design reset, and fmi_clocks
    // serves a request taken here even when a reset follows, so the step
    // count and the spacing timer have no reset either. A step is counted in
    // the cycle it is requested, and PHASESTEP falls within 10 cycles.
    reg  [3:0] step_timer   = 4'd0;
    reg  [5:0] phase_offset = 6'd0;

    wire moving       = calibration_state == STATE_MOVE;
    wire step_request = ~rst &
                        ((moving & (steps_left != 6'd0) & (step_timer == 4'd0)) |
                         (sweeping & (calibration_count == 6'd0) & (position != 6'd0)));
    wire step_later   = sweeping | steps_later;
    wire steps_done   = (steps_left == 6'd0) & (step_timer == 4'd0);

    // After a core global reset the count starts again from the phase in
    // force, once any step asked for before the reset has been taken.
    wire count_restart = (calibration_state == STATE_WRITE) & (calibration_count >= 6'd7) &
                         (step_timer == 4'd0) & count_stale & ~rst;

    assign calibration_step = phase_offset;

    always @(posedge clk_core) begin
        capture_step <= step_request;
        if (step_request)
            capture_later <= step_later;

        if (count_restart)
            phase_offset <= 6'd0;
        else if (step_request)
            phase_offset <= step_later ? phase_offset + 6'd1 : phase_offset - 6'd1;

        if (step_request)
            step_timer <= 4'd1;
        else if (step_timer != 4'd0)
            step_timer <= step_timer + 4'd1;
    end

    // commands
    wire [1:0] calibration_word = calibration_count[1:0] - 2'd2;

    assign calibration_write = (calibration_state == STATE_WRITE) &
                               (calibration_count >= 6'd2) & (calibration_count < 6'd6);
    assign calibration_read  = sweeping & (calibration_count >= 6'd24) & (calibration_count < 6'd32);
    assign calibration_valid = calibration_write | calibration_read;
    assign calibration_addr  = calibration_write ? {19'h7FFFF, calibration_word}
                                                 : {19'h7FFFF, calibration_count[0], 1'b0};

    always @(*)
        case (calibration_word)
            2'd0:    calibration_wdata = PATTERN_X0;
            2'd1:    calibration_wdata = PATTERN_X1;
            2'd2:    calibration_wdata = PATTERN_Y0;
            default: calibration_wdata = PATTERN_Y1;
        endcase

    // comparison
    always @(posedge clk_core) begin
        calibration_stage_read <= {calibration_stage_read[CAPTURE_STAGE-1:1], calibration_read};
        calibration_stage_line <= {calibration_stage_line[CAPTURE_STAGE-1:1], calibration_addr[1]};
    end

    wire line_y      = calibration_stage_line[CAPTURE_STAGE];
    wire words_match = line_y ? (raw_word0 == PATTERN_Y0) & (raw_word1 == PATTERN_Y1)
                              : (raw_word0 == PATTERN_X0) & (raw_word1 == PATTERN_X1);
    wire passed      = matched == READS;

    // A run still open at the last position continues into the run that
    // opened the sweep. Every position passing means the phase never moved.
    wire [6:0] wrapped_length = run_length + first_length;
    wire       wraps          = (run_length != 7'd0) & ~first_open & (first_length != 7'd0);
    wire       everywhere     = first_open;

    wire [5:0] centre = best_start + best_length[6:1] - {5'd0, ~best_length[0]};
    wire       short  = best_length < MIN_RUN;
    wire [5:0] target = (short | everywhere) ? 6'd0 : centre;
    wire [5:0] ahead  = target - LAST_POSITION;

    // The keep stops synthesis from merging this flip-flop with the one in
    // the other bank. A merged copy sits beside one bank and puts the far
    // bank's mnt_ready across the device.
    (* keep *)
    always @(posedge clk_core)
        load_mode_seen <= load_mode;

    // sequence
    always @(posedge clk_core) begin
        if (rst_global) begin
            calibration_pending <= 1'b1;
            calibrated          <= 1'b0;
            count_stale         <= 1'b1;
        end else if (calibration_wanted) begin
            calibration_pending <= 1'b1;
        end

        if (count_restart)
            count_stale <= 1'b0;

        if (calibration_state == STATE_IDLE && calibration_wanted && !rst)
            recalibration_timer <= {TIMER_W{1'b0}};
        else if (recalibration_timer != TIMER_LAST)
            recalibration_timer <= recalibration_timer + 1'b1;

        recalibration_ripe <= recalibration_timer >= TIMER_DUE - 1'b1 &&
                              !(calibration_state == STATE_IDLE && calibration_wanted && !rst);
        recalibration_late <= recalibration_timer >= TIMER_LAST - 1'b1;

        if (rst) begin
            calibration_state <= STATE_IDLE;
        end else begin
            case (calibration_state)
                STATE_IDLE:
                    if (calibration_wanted) begin
                        calibration_state <= STATE_WRITE;
                        calibration_count <= 6'd0;
                        calibration_done  <= 1'b0;
                        calibrated        <= 1'b0;
                    end

                // The sweep starts only once the last step has been taken.
                STATE_WRITE: begin
                    calibration_count <= calibration_count + 6'd1;
                    if (calibration_count >= 6'd7 && step_timer == 4'd0) begin
                        calibration_state <= STATE_SWEEP;
                        calibration_count <= 6'd0;
                        position          <= 6'd0;
                        matched           <= 4'd0;
                        run_length        <= 7'd0;
                        best_length       <= 7'd0;
                        first_length      <= 7'd0;
                        first_open        <= 1'b1;
                    end
                end

                STATE_SWEEP: begin
                    calibration_count <= calibration_count + 6'd1;
                    if (calibration_stage_read[CAPTURE_STAGE] && words_match)
                        matched <= matched + 4'd1;

                    if (calibration_count == POSITION_CYCLES - 1) begin
                        calibration_count <= 6'd0;
                        matched           <= 4'd0;
                        position          <= position + 6'd1;
                        if (position == LAST_POSITION)
                            calibration_state <= STATE_MERGE;

                        if (passed) begin
                            run_length <= run_length + 7'd1;
                            if (run_length == 7'd0)
                                run_start <= position;
                            if (run_length + 7'd1 > best_length) begin
                                best_length <= run_length + 7'd1;
                                best_start  <= (run_length == 7'd0) ? position : run_start;
                            end
                            if (first_open)
                                first_length <= first_length + 7'd1;
                        end else begin
                            run_length <= 7'd0;
                            first_open <= 1'b0;
                        end
                    end
                end

                STATE_MERGE: begin
                    calibration_state <= STATE_AIM;
                    if (wraps && wrapped_length > best_length) begin
                        best_length <= wrapped_length;
                        best_start  <= run_start;
                    end
                end

                // A run too short to keep the margin returns to the phase
                // the sweep started from, one step after its last position.
                STATE_AIM: begin
                    calibration_state <= STATE_MOVE;
                    calibration_run   <= everywhere ? 7'd64 : best_length;
                    calibration_fail  <= short & ~everywhere;
                    steps_later       <= ~ahead[5] | (ahead == 6'd32);
                    steps_left        <= (~ahead[5] | (ahead == 6'd32)) ? ahead : 6'd0 - ahead;
                end

                STATE_MOVE: begin
                    if (step_request)
                        steps_left <= steps_left - 6'd1;
                    if (steps_done) begin
                        calibration_state   <= STATE_IDLE;
                        calibration_done    <= 1'b1;
                        calibration_pending <= 1'b0;
                        calibrated          <= ~calibration_fail;
                    end
                end

                default:
                    calibration_state <= STATE_IDLE;
            endcase
        end
    end

    // syndrome and correction
    wire [63:0] fixed_word0;
    wire [63:0] fixed_word1;
    wire        corrected0, corrected1;
    wire        uncorrectable0, uncorrectable1;

    fmi_secded_decode decode0 (
        .clk           (clk_core),
        .word          (raw_word0),
        .addr          ({capture_low, 1'b0}),
        .data          (fixed_word0),
        .corrected     (corrected0),
        .uncorrectable (uncorrectable0)
    );

    fmi_secded_decode decode1 (
        .clk           (clk_core),
        .word          (raw_word1),
        .addr          ({capture_low, 1'b1}),
        .data          (fixed_word1),
        .corrected     (corrected1),
        .uncorrectable (uncorrectable1)
    );

    reg [143:0] raw_line;

    always @(posedge clk_core)
        raw_line <= {raw_word1, raw_word0};

    wire        line_valid    = stage_valid[LAST_STAGE];
    wire        line_mnt      = stage_meta[LAST_STAGE][29];
    wire        line_lane     = stage_meta[LAST_STAGE][28];
    wire [7:0]  line_tag      = stage_meta[LAST_STAGE][27:20];
    wire [15:0] expected_tag  = stage_meta[LAST_STAGE][19:4];
    wire        tag_mismatch  = fixed_word0[63:48] != expected_tag;
    wire        line_error    = uncorrectable0 | uncorrectable1 | tag_mismatch;

    // -------------------------------------------------------- responses ---
    reg rsp_corrected;

    always @(posedge clk_core) begin
        if (rst) begin
            rsp_valid     <= 2'b00;
            mnt_rsp_valid <= 1'b0;
        end else begin
            rsp_valid     <= {line_valid & ~line_mnt &  line_lane,
                              line_valid & ~line_mnt & ~line_lane};
            mnt_rsp_valid <= line_valid & line_mnt;
        end

        rsp_tag       <= line_tag;
        rsp_word0     <= fixed_word0;
        rsp_word1     <= fixed_word1;
        rsp_super     <= stage_super[LAST_STAGE];
        rsp_error     <= line_error;
        rsp_corrected <= corrected0 | corrected1;
        mnt_rsp_raw   <= raw_line;
    end

    assign mnt_rsp_data      = {rsp_word1, rsp_word0};
    assign mnt_rsp_corrected = rsp_corrected;
    assign mnt_rsp_error     = rsp_error;

    // ----------------------------------------------------------- events ---
    // A maintenance read with address bit 0 set is a self-test read. Its raw
    // patterns carry no valid check bits, so it raises no error event.
    reg  [LAST_STAGE:1] quiet_stage;

    always @(posedge clk_core)
        quiet_stage <= {quiet_stage[LAST_STAGE-1:1], mnt_take & ~mnt_write & mnt_addr[0]};

    wire line_counted = line_valid & ~quiet_stage[LAST_STAGE];

    // Two corrected words in one line give two strobes, so the second waits
    // in a small backlog that drains on the following cycles. The flags are
    // registered first to keep the counter off the correction path.
    reg        fixed_now0, fixed_now1;
    reg  [7:0] corrected_backlog;
    wire [8:0] corrected_sum  = {1'b0, corrected_backlog} + {8'd0, fixed_now0} + {8'd0, fixed_now1};
    wire       corrected_any  = corrected_sum != 9'd0;
    wire [8:0] corrected_left = corrected_sum - {8'd0, corrected_any};

    always @(posedge clk_core) begin
        if (rst) begin
            fixed_now0        <= 1'b0;
            fixed_now1        <= 1'b0;
            ev_corrected      <= 1'b0;
            ev_uncorrectable  <= 1'b0;
            ev_line           <= 1'b0;
            corrected_backlog <= 8'd0;
        end else begin
            fixed_now0        <= line_counted & corrected0;
            fixed_now1        <= line_counted & corrected1;
            ev_corrected      <= corrected_any;
            ev_uncorrectable  <= line_counted & line_error;
            ev_line           <= line_valid & ~line_mnt;
            corrected_backlog <= corrected_left[8] ? 8'hFF : corrected_left[7:0];
        end
    end

endmodule
