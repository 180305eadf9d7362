// ============================================================================
// fmi_core_regs.v : core registers, mode control and event counters
// ============================================================================
`include "fmi_defs.vh"

module fmi_core_regs #(
    parameter RESEED = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_global,

    // register bridge, core side
    input  wire         creg_valid,
    input  wire         creg_write,
    input  wire [7:0]   creg_addr,
    // No register is wider than 26 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  creg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         creg_ack,
    output reg  [31:0]  creg_rdata,
    output reg  [1:0]   creg_status,

    // drain inputs
    input  wire         intake_empty,
    input  wire [3:0]   lanes_idle,
    input  wire         result_empty,
    input  wire         loader_busy,

    // mode and index settings
    output reg          load_mode,
    output wire         mode_load_req,
    output reg          index_valid,
    output reg  [103:0] c_table,
    output reg  [24:0]  sentinel,
    output reg  [24:0]  text_length,
    output reg  [25:0]  rep_limit,
    output wire [2:0]   reseed_retries,

    // loader
    output reg          selftest_start,
    input  wire         close_done,
    input  wire         close_match,
    input  wire         selftest_done,
    input  wire [1:0]   selftest_fail,
    input  wire [20:0]  selftest_fail_addr_a,
    input  wire [20:0]  selftest_fail_addr_b,
    input  wire [22:0]  selftest_errors_a,
    input  wire [22:0]  selftest_errors_b,
    input  wire [63:0]  checksum_a,
    input  wire [63:0]  checksum_b,

    // capture calibration, {step, run, fail, done} per bank
    input  wire [14:0]  calibration_a,
    input  wire [14:0]  calibration_b,

    // event strobes
    input  wire         ev_corrected_a,
    input  wire         ev_corrected_b,
    input  wire         ev_uncorrectable_a,
    input  wire         ev_uncorrectable_b,
    input  wire         ev_line_a,
    input  wire         ev_line_b,
    input  wire         ev_batch_drop_load,
    input  wire         ev_batch_drop_invalid,
    input  wire         ev_batch_drop_full,
    input  wire         ev_frame_unknown,
    input  wire         ev_record_invalid,
    input  wire         ev_read_admitted,
    input  wire         ev_read_released,
    input  wire         ev_result_frame,
    input  wire         ev_reply_frame,
    input  wire         ev_load_refused,
    input  wire [3:0]   ev_step,
    input  wire [1:0]   ev_retry
);

    // ------------------------------------------------------- register map ----
    localparam [7:0] R_CORE_STATUS     = 8'h00,
                     R_MODE_REQUEST    = 8'h04,
                     R_CONTROL         = 8'h08,
                     R_C_A             = 8'h10,
                     R_C_C             = 8'h14,
                     R_C_G             = 8'h18,
                     R_C_T             = 8'h1C,
                     R_SENTINEL        = 8'h20,
                     R_TEXT_LENGTH     = 8'h24,
                     R_REP_LIMIT       = 8'h28,
                     R_RESEED          = 8'h2C,
                     R_CHECKSUM_A_LO   = 8'h30,
                     R_CHECKSUM_A_HI   = 8'h34,
                     R_CHECKSUM_B_LO   = 8'h38,
                     R_CHECKSUM_B_HI   = 8'h3C,
                     R_SELFTEST_ADDR_A = 8'h40,
                     R_SELFTEST_ADDR_B = 8'h44,
                     R_CALIBRATION     = 8'h48,
                     R_SELFTEST_ERR_A  = 8'h50,
                     R_SELFTEST_ERR_B  = 8'h54,
                     R_COUNTERS        = 8'h80;

    // RESEEDS_A and RESEEDS_B follow the golden counters
    localparam COUNTERS = RESEED != 0 ? 22 : 20;

    localparam [1:0] ST_OK       = 2'd0,
                     ST_REFUSED  = 2'd1,
                     ST_BAD_ADDR = 2'd2;

    // --------------------------------------------------------- mode state ----
    reg         mode_target;
    reg  [1:0]  drain_cycles;
    reg         busy_before;
    reg         selftest_busy;
    reg         selftest_complete;
    reg  [1:0]  selftest_failed;

    assign mode_load_req = mode_target | load_mode;

    wire mode_pending = mode_target != load_mode;
    wire settled_load = load_mode & mode_target;
    wire drained      = intake_empty & (&lanes_idle) & result_empty;

    // A drained view must hold for four cycles before load mode is entered,
    // because a read can sit for a cycle in a register between two units
    // whose empty flags are both already high.
    wire enter_load = mode_target & ~load_mode & drained & (drain_cycles == 2'd3);
    wire leave_load = ~mode_target & load_mode & ~loader_busy;

    // ------------------------------------------------------ request decode ----
    wire request = creg_valid & ~rst;
    wire aligned = creg_addr[1:0] == 2'b00;

    wire is_setting  = creg_addr == R_C_A || creg_addr == R_C_C ||
                       creg_addr == R_C_G || creg_addr == R_C_T ||
                       creg_addr == R_SENTINEL || creg_addr == R_TEXT_LENGTH;
    wire is_golden   = is_setting || creg_addr == R_MODE_REQUEST ||
                       creg_addr == R_CONTROL || creg_addr == R_REP_LIMIT;
    wire is_writable;
    wire is_counter  = creg_addr >= R_COUNTERS && creg_addr < R_COUNTERS + 4 * COUNTERS;
    wire is_readable = is_writable || is_counter ||
                       creg_addr == R_CORE_STATUS ||
                       creg_addr == R_CHECKSUM_A_LO || creg_addr == R_CHECKSUM_A_HI ||
                       creg_addr == R_CHECKSUM_B_LO || creg_addr == R_CHECKSUM_B_HI ||
                       creg_addr == R_SELFTEST_ADDR_A || creg_addr == R_SELFTEST_ADDR_B ||
                       creg_addr == R_CALIBRATION ||
                       creg_addr == R_SELFTEST_ERR_A || creg_addr == R_SELFTEST_ERR_B;

    reg  [1:0] golden_status;
    wire [1:0] request_status;

    always @(*) begin
        if (!aligned || !(creg_write ? is_writable : is_readable))
            golden_status = ST_BAD_ADDR;
        else if (creg_write && is_setting && (!settled_load || loader_busy))
            golden_status = ST_REFUSED;
        else if (creg_write && creg_addr == R_CONTROL && creg_wdata[0] && !settled_load)
            golden_status = ST_REFUSED;
        else
            golden_status = ST_OK;
    end

    // A write takes effect at the edge that samples creg_valid, so the
    // bridge can record it as executed in that same cycle.
    wire write_ok       = request & creg_write & (request_status == ST_OK);
    wire write_setting  = write_ok & is_setting;
    wire write_start    = write_ok & (creg_addr == R_CONTROL) & creg_wdata[0];
    wire clear_counters = write_ok & (creg_addr == R_CONTROL) & creg_wdata[1];

    // ----------------------------------------- settings and mode, kept state ----
    always @(posedge clk) begin
        if (rst_global) begin
            load_mode   <= 1'b0;
            mode_target <= 1'b0;
            index_valid <= 1'b0;
            sentinel    <= 25'd0;
            text_length <= 25'd0;
            // REP_LIMIT starts at the reference model's default
            rep_limit   <= 26'd64;
            c_table     <= 104'd0;
        end else if (!rst) begin

            // Settings
            if (write_ok) begin
                case (creg_addr)
                    R_MODE_REQUEST: mode_target <= creg_wdata[0];
                    R_C_A:          c_table[25:0]   <= creg_wdata[25:0];
                    R_C_C:          c_table[51:26]  <= creg_wdata[25:0];
                    R_C_G:          c_table[77:52]  <= creg_wdata[25:0];
                    R_C_T:          c_table[103:78] <= creg_wdata[25:0];
                    R_SENTINEL:     sentinel    <= creg_wdata[24:0];
                    R_TEXT_LENGTH:  text_length <= creg_wdata[24:0];
                    R_REP_LIMIT:    rep_limit   <= creg_wdata[25:0];
                    default: ;
                endcase
            end

            // Mode change
            if (enter_load)
                load_mode <= 1'b1;
            else if (leave_load)
                load_mode <= 1'b0;

            // Index valid
            // Any loader activity in load mode clears INDEX_VALID, so lines
            // written after a close need a new close. The end of a self-test
            // clears it again in case a close finished while the test waited.
            // A setting is written only while the loader is idle, so a close
            // always folds the settings that follow it into its checksum.
            if (enter_load || write_start || write_setting || selftest_done ||
                (load_mode && loader_busy && !busy_before))
                index_valid <= 1'b0;
            else if (close_done && close_match && load_mode)
                index_valid <= 1'b1;
        end
    end

    // ------------------------------------------ drain, self-test, pulses ----
    always @(posedge clk) begin
        if (rst) begin
            drain_cycles      <= 2'd0;
            busy_before       <= 1'b0;
            selftest_start    <= 1'b0;
            selftest_busy     <= 1'b0;
            selftest_complete <= 1'b0;
            selftest_failed   <= 2'b00;
        end else begin
            busy_before    <= loader_busy;
            selftest_start <= write_start;

            if (!drained)
                drain_cycles <= 2'd0;
            else if (drain_cycles != 2'd3)
                drain_cycles <= drain_cycles + 2'd1;

            if (write_start) begin
                selftest_busy     <= 1'b1;
                selftest_complete <= 1'b0;
                selftest_failed   <= 2'b00;
            end else if (selftest_done) begin
                selftest_busy     <= 1'b0;
                selftest_complete <= 1'b1;
                selftest_failed   <= selftest_fail;
            end
        end
    end

    // ------------------------------------------------------------- counters ----
    // Every counter is 32 bits and wraps.
    reg  [COUNTERS-1:0] events;
    reg  [32*COUNTERS-1:0] counter;

    wire [19:0] golden_events = {ev_step,
                                 ev_load_refused, ev_reply_frame, ev_result_frame,
                                 ev_read_released, ev_read_admitted,
                                 ev_record_invalid, ev_frame_unknown,
                                 ev_batch_drop_full, ev_batch_drop_invalid, ev_batch_drop_load,
                                 ev_line_b, ev_line_a,
                                 ev_uncorrectable_b, ev_uncorrectable_a,
                                 ev_corrected_b, ev_corrected_a};
    wire [COUNTERS-1:0] event_inputs;

    always @(posedge clk) begin
        if (rst)
            events <= {COUNTERS{1'b0}};
        else
            events <= event_inputs;
    end

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : count
            always @(posedge clk) begin
                if (rst || clear_counters)
                    counter[32*i +: 32] <= 32'd0;
                else if (events[i])
                    counter[32*i +: 32] <= counter[32*i +: 32] + 32'd1;
            end
        end
    endgenerate

    // ----------------------------------------------------------- read path ----
    reg         held_request;
    reg         held_write;
    reg  [7:0]  held_addr;
    reg  [1:0]  held_status;
    reg  [31:0] read_value;

    wire [4:0]  counter_index = held_addr[6:2] - R_COUNTERS[6:2];
    wire [31:0] counter_value = counter[32*counter_index +: 32];

    wire [31:0] core_status = {23'd0,
                               selftest_failed, selftest_complete, selftest_busy,
                               loader_busy, drained, mode_pending,
                               index_valid, load_mode};

    always @(*) begin
        case (held_addr)
            R_CORE_STATUS:     read_value = core_status;
            R_MODE_REQUEST:    read_value = {31'd0, mode_target};
            R_CONTROL:         read_value = 32'd0;
            R_C_A:             read_value = {6'd0, c_table[25:0]};
            R_C_C:             read_value = {6'd0, c_table[51:26]};
            R_C_G:             read_value = {6'd0, c_table[77:52]};
            R_C_T:             read_value = {6'd0, c_table[103:78]};
            R_SENTINEL:        read_value = {7'd0, sentinel};
            R_TEXT_LENGTH:     read_value = {7'd0, text_length};
            R_REP_LIMIT:       read_value = {6'd0, rep_limit};
            R_CHECKSUM_A_LO:   read_value = checksum_a[31:0];
            R_CHECKSUM_A_HI:   read_value = checksum_a[63:32];
            R_CHECKSUM_B_LO:   read_value = checksum_b[31:0];
            R_CHECKSUM_B_HI:   read_value = checksum_b[63:32];
            R_SELFTEST_ADDR_A: read_value = {11'd0, selftest_fail_addr_a};
            R_SELFTEST_ADDR_B: read_value = {11'd0, selftest_fail_addr_b};
            R_CALIBRATION:     read_value = {1'b0, calibration_b, 1'b0, calibration_a};
            R_SELFTEST_ERR_A:  read_value = {9'd0, selftest_errors_a};
            R_SELFTEST_ERR_B:  read_value = {9'd0, selftest_errors_b};
            default:           read_value = counter_value;
        endcase
    end

    wire [31:0] read_data;

    // ---------------------------------------------------- reseed register ----
    // The golden build keeps its own decode and read path untouched, so the
    // reseed register lives in a generate branch of its own.
    generate
        if (RESEED != 0) begin : reseed
            reg  [2:0] value;
            wire       is_reseed = creg_addr == R_RESEED;

            assign is_writable    = is_golden || is_reseed;
            assign request_status = (creg_write && is_reseed && creg_wdata[2:0] > 3'd4) ?
                                    ST_BAD_ADDR : golden_status;

            // kept through the core reset
            always @(posedge clk) begin
                if (rst_global)
                    value <= 3'd0;
                else if (!rst && write_ok && is_reseed)
                    value <= creg_wdata[2:0];
            end

            // bits 12..8 give the step of five bases
            assign read_data      = held_addr == R_RESEED ? {19'd0, 5'd5, 5'd0, value} : read_value;
            assign reseed_retries = value;
            assign event_inputs   = {ev_retry, golden_events};
        end else begin : golden
            wire unused_retry = ^ev_retry;

            assign is_writable    = is_golden;
            assign request_status = golden_status;
            assign read_data      = read_value;
            assign reseed_retries = 3'd0;
            assign event_inputs   = golden_events;
        end
    endgenerate

    // An answer is never given while rst is high. A request taken before a
    // core reset keeps its answer through the reset and is acknowledged in
    // the first cycle after it, so the bridge reports a refused write as
    // refused. A read that meets the reset is answered as refused.
    reg         answer_due;
    reg         answer_read;

    assign creg_ack = answer_due & ~rst;

    always @(posedge clk) begin
        if (rst_global) begin
            held_request <= 1'b0;
            held_write   <= 1'b0;
            held_addr    <= 8'd0;
            held_status  <= ST_OK;
            answer_due   <= 1'b0;
            answer_read  <= 1'b0;
            creg_rdata   <= 32'd0;
            creg_status  <= ST_OK;
        end else begin
            held_request <= request;
            held_write   <= creg_write;
            held_addr    <= creg_addr;
            held_status  <= request_status;

            if (held_request) begin
                answer_due  <= 1'b1;
                answer_read <= !held_write;
                creg_status <= (!held_write && rst) ? ST_REFUSED : held_status;
                creg_rdata  <= (held_write || rst || held_status != ST_OK) ? 32'd0 : read_data;
            end else if (!rst) begin
                answer_due  <= 1'b0;
            end else if (answer_read) begin
                creg_status <= ST_REFUSED;
                creg_rdata  <= 32'd0;
            end
        end
    end

endmodule
