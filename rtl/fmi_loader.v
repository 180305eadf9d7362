// ============================================================================
// fmi_loader.v : index loader, load-close scan and SRAM self-test
// ============================================================================
`include "fmi_defs.vh"

module fmi_loader #(
    // word address bits covered by the self-test, 21 in the device
    parameter SELFTEST_WORD_BITS = 21
) (
    input  wire         clk,
    input  wire         rst,

    // load frames
    input  wire [31:0]  ld_data,
    input  wire         ld_last,
    input  wire         ld_valid,
    output wire         ld_ready,

    // mode and index settings
    input  wire         load_mode,
    input  wire [103:0] c_table,
    input  wire [24:0]  sentinel,
    input  wire [24:0]  text_length,

    // bank A maintenance port
    output wire         mnt_valid_a,
    input  wire         mnt_ready_a,
    output wire         mnt_write_a,
    output wire [20:0]  mnt_addr_a,
    output wire [71:0]  mnt_wdata_a,
    input  wire         mnt_rsp_valid_a,
    input  wire [143:0] mnt_rsp_raw_a,
    input  wire [127:0] mnt_rsp_data_a,
    input  wire         mnt_rsp_corrected_a,
    input  wire         mnt_rsp_error_a,

    // bank B maintenance port
    output wire         mnt_valid_b,
    input  wire         mnt_ready_b,
    output wire         mnt_write_b,
    output wire [20:0]  mnt_addr_b,
    output wire [71:0]  mnt_wdata_b,
    input  wire         mnt_rsp_valid_b,
    input  wire [143:0] mnt_rsp_raw_b,
    input  wire [127:0] mnt_rsp_data_b,
    input  wire         mnt_rsp_corrected_b,
    input  wire         mnt_rsp_error_b,

    // table port
    output reg          tbl_valid,
    output reg          tbl_write,
    output reg          tbl_sel,
    output reg  [13:0]  tbl_addr,
    output reg  [51:0]  tbl_wdata,
    input  wire         tbl_rvalid,
    input  wire [51:0]  tbl_rdata,

    // replies
    output wire         reply_valid,
    input  wire         reply_ready,
    output wire [7:0]   reply_type,
    output wire [7:0]   reply_status,
    output wire [15:0]  reply_seq,
    output wire [31:0]  reply_arg,
    output wire [127:0] reply_body,
    output wire [2:0]   reply_body_words,

    // control and results
    input  wire         selftest_start,
    output wire         busy,
    output reg          close_done,
    output reg          close_match,
    output reg          selftest_done,
    output reg  [1:0]   selftest_fail,
    output reg  [20:0]  selftest_fail_addr_a,
    output reg  [20:0]  selftest_fail_addr_b,
    output reg  [22:0]  selftest_errors_a,
    output reg  [22:0]  selftest_errors_b,
    output reg  [63:0]  checksum_a,
    output reg  [63:0]  checksum_b,
    output reg          ev_load_refused,
    output reg          ev_ecc_corrected_scan
);

    // ---------------------------------------------------------- constants ----
    localparam [3:0] S_IDLE     = 4'd0,
                     S_ARG      = 4'd1,
                     S_CHECK    = 4'd2,
                     S_BODY     = 4'd3,
                     S_DRAIN    = 4'd4,
                     S_FLUSH    = 4'd5,
                     S_REPLY    = 4'd6,
                     S_SCAN     = 4'd7,
                     S_TABLES   = 4'd8,
                     S_SETTINGS = 4'd9,
                     S_COMPARE  = 4'd10,
                     S_MARCH    = 4'd11;

    localparam [2:0] ST_OK            = 3'd0,
                     ST_REFUSED       = 3'd1,
                     ST_BAD           = 3'd2,
                     ST_MISMATCH      = 3'd3,
                     ST_UNCORRECTABLE = 3'd4;

    localparam [14:0] TABLE_ENTRIES = 15'd18432;

    localparam        MARCH_LINE_BITS = SELFTEST_WORD_BITS - 1;
    localparam [19:0] MARCH_LAST_LINE = 20'hFFFFF >> (20 - MARCH_LINE_BITS);

    function [63:0] rotate_xor;
        input [63:0] accumulator;
        input [63:0] value;
        begin
            rotate_xor = {accumulator[62:0], accumulator[63]} ^ value;
        end
    endfunction

    // --------------------------------------------------------- frame state ----
    reg  [3:0]   state;
    reg  [7:0]   frame_type;
    reg  [7:0]   frame_count;
    reg  [15:0]  frame_seq;
    reg  [31:0]  frame_arg;
    reg          frame_ended;
    reg  [2:0]   status;
    reg  [8:0]   words_left;
    reg  [1:0]   word_phase;
    reg  [31:0]  upper_word;
    reg  [19:0]  pointer;
    reg  [63:0]  host_checksum;
    reg          selftest_pending;

    wire is_lines = frame_type == `FMI_T_LOAD_LINES;
    wire is_jump  = frame_type == `FMI_T_LOAD_JUMP;
    wire is_super = frame_type == `FMI_T_LOAD_SUPER;
    wire is_close = frame_type == `FMI_T_LOAD_CLOSE;

    // Header checks
    wire [20:0] line_end  = {1'b0, frame_arg[19:0]} + {13'd0, frame_count};
    wire [14:0] jump_end  = {1'b0, frame_arg[13:0]} + {7'd0, frame_count};
    wire [11:0] super_end = {1'b0, frame_arg[10:0]} + {4'd0, frame_count};

    wire count_lines_ok = frame_count != 8'd0 && frame_count <= 8'd64;
    wire count_table_ok = frame_count != 8'd0 && frame_count <= 8'd128;

    // Lines 0xFFFFE and 0xFFFFF belong to the capture calibration.
    wire lines_ok = count_lines_ok && frame_arg[31:20] == 12'd0 && line_end <= 21'h0FFFFE;
    wire jump_ok  = count_table_ok && frame_arg[31:14] == 18'd0 && jump_end <= 15'h4000;
    wire super_ok = count_table_ok && frame_arg[31:11] == 21'd0 && super_end <= 12'h800;

    wire header_ok = is_lines ? lines_ok :
                     is_jump  ? jump_ok  :
                     is_super ? super_ok : is_close;

    wire [8:0] body_words = is_lines ? {frame_count[6:0], 2'b00} :
                            is_close ? 9'd2 : {frame_count, 1'b0};

    // ---------------------------------------------------------- bank command ----
    // One command goes to both banks. Each bank accepts it in its own cycle,
    // and the next command waits until both have it.
    reg          cmd_valid;
    reg          cmd_write;
    reg  [20:0]  cmd_addr;
    reg  [71:0]  cmd_wdata;
    reg          taken_a;
    reg          taken_b;

    assign mnt_valid_a = cmd_valid & ~taken_a & ~rst;
    assign mnt_valid_b = cmd_valid & ~taken_b & ~rst;
    assign mnt_write_a = cmd_write;
    assign mnt_write_b = cmd_write;
    assign mnt_addr_a  = cmd_addr;
    assign mnt_addr_b  = cmd_addr;
    assign mnt_wdata_a = cmd_wdata;
    assign mnt_wdata_b = cmd_wdata;

    wire cmd_done  = cmd_valid & (taken_a | mnt_ready_a) & (taken_b | mnt_ready_b);
    wire cmd_moves = ~cmd_valid | cmd_done;

    // Skid register
    // The issue logic waits on skid_valid alone, so the far banks' mnt_ready
    // stops at the command and skid registers. A command issued while the
    // command register is held waits here and follows on the cycle that
    // both banks have taken its predecessor, keeping one command per cycle.
    reg          skid_valid;
    reg          skid_write;
    reg  [20:0]  skid_addr;
    reg  [71:0]  skid_wdata;

    wire cmd_free    = ~skid_valid;
    wire cmd_pending = cmd_valid | skid_valid;

    // --------------------------------------------------------- input stage ----
    // The load stream is registered on entry, with a spare slot for the word
    // in flight when the loader stalls. Data and ready then each cross from
    // the intake in a register, because the two units are placed apart.
    reg  [31:0]  word_data;
    reg          word_last;
    reg          word_valid;
    reg  [31:0]  spare_data;
    reg          spare_last;
    reg          spare_valid;

    wire word_ready = (state == S_IDLE && !selftest_pending) ||
                      state == S_ARG || state == S_DRAIN ||
                      (state == S_BODY && !(is_lines && word_phase[0] && cmd_pending));

    wire word_fire = word_valid & word_ready;

    assign ld_ready = ~rst & ~spare_valid;

    wire ld_fire = ld_valid & ld_ready;

    always @(posedge clk) begin
        if (rst) begin
            word_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (word_fire || !word_valid) begin
            word_valid  <= spare_valid | ld_fire;
            spare_valid <= 1'b0;
        end else if (ld_fire) begin
            spare_valid <= 1'b1;
        end

        if (word_fire || !word_valid) begin
            word_data <= spare_valid ? spare_data : ld_data;
            word_last <= spare_valid ? spare_last : ld_last;
        end
        if (!spare_valid) begin
            spare_data <= ld_data;
            spare_last <= ld_last;
        end
    end

    // Body words
    wire [63:0] body_value = {upper_word, word_data};
    wire [7:0]  body_check;

    fmi_secded_encode encoder (
        .data  (body_value),
        .addr  ({pointer[3:0], word_phase[1]}),
        .check (body_check)
    );

    wire        jump_value_ok  = upper_word[31:26] == 6'd0 && word_data[31:26] == 6'd0;
    wire        super_value_ok = upper_word == 32'd0 && word_data[31:26] == 6'd0;

    // ------------------------------------------------------------ scan state ----
    reg  [20:0]  issue_left;
    reg  [20:0]  responses_left_a;
    reg  [20:0]  responses_left_b;
    reg  [63:0]  accumulator_a;
    reg  [63:0]  accumulator_b;
    reg          scan_error;
    reg  [14:0]  table_issue;
    reg  [14:0]  table_response;
    reg          table_issued;
    reg  [1:0]   settings_index;

    wire [20:0] scan_lines = {1'b0, text_length[24:5]} + 21'd1;

    wire [63:0] line_word0_a = mnt_rsp_data_a[63:0];
    wire [63:0] line_word1_a = mnt_rsp_data_a[127:64];
    wire [63:0] line_word0_b = mnt_rsp_data_b[63:0];
    wire [63:0] line_word1_b = mnt_rsp_data_b[127:64];

    wire [63:0] table_value = table_response[14] ?
                              {38'd0, tbl_rdata[25:0]} :
                              {6'd0, tbl_rdata[51:26], 6'd0, tbl_rdata[25:0]};

    // Settings the search reads, after the tables
    wire [63:0] settings_value =
        settings_index == 2'd0 ? {6'd0, c_table[25:0],  6'd0, c_table[51:26]}  :
        settings_index == 2'd1 ? {6'd0, c_table[77:52], 6'd0, c_table[103:78]} :
                                 {7'd0, sentinel, 7'd0, text_length};

    // ----------------------------------------------------------- march state ----
    // March C- with each line of two words taken as one 144-bit cell:
    // w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
    reg  [2:0]   element;
    reg  [1:0]   march_phase;
    reg          march_issued;
    reg  [19:0]  response_line_a;
    reg  [19:0]  response_line_b;

    wire element_reads  = element != 3'd0;
    wire element_writes = element != 3'd5;
    wire element_down   = element == 3'd3 || element == 3'd4;
    wire write_ones     = element == 3'd1 || element == 3'd3;
    wire expect_ones    = element == 3'd2 || element == 3'd4;
    wire [19:0] element_end = element_down ? 20'd0 : MARCH_LAST_LINE;

    wire [2:0] next_element      = element + 3'd1;
    wire       next_element_down = next_element == 3'd3 || next_element == 3'd4;
    wire [19:0] next_start       = next_element_down ? MARCH_LAST_LINE : 20'd0;

    wire [71:0] expect_word = {72{expect_ones}};
    wire bad_word0_a = mnt_rsp_raw_a[71:0]   != expect_word;
    wire bad_word1_a = mnt_rsp_raw_a[143:72] != expect_word;
    wire bad_word0_b = mnt_rsp_raw_b[71:0]   != expect_word;
    wire bad_word1_b = mnt_rsp_raw_b[143:72] != expect_word;

    // The raw line arrives from the bank at the far side of the device, so
    // each check is registered before it updates the results.
    reg          check_a;
    reg          check_b;
    reg          wrong0_a, wrong1_a;
    reg          wrong0_b, wrong1_b;
    reg  [19:0]  check_line_a;
    reg  [19:0]  check_line_b;

    always @(posedge clk) begin
        check_a      <= !rst && state == S_MARCH && mnt_rsp_valid_a;
        check_b      <= !rst && state == S_MARCH && mnt_rsp_valid_b;
        wrong0_a     <= bad_word0_a;
        wrong1_a     <= bad_word1_a;
        wrong0_b     <= bad_word0_b;
        wrong1_b     <= bad_word1_b;
        check_line_a <= response_line_a;
        check_line_b <= response_line_b;
    end

    wire line_last_op = march_phase == 2'd2 || (march_phase == 2'd0 && !element_writes);

    // ----------------------------------------------------------------- issue ----
    wire issue_body  = state == S_BODY && word_fire && word_phase[0] && is_lines;
    wire issue_scan  = state == S_SCAN && issue_left != 21'd0 && cmd_free;
    wire issue_march = state == S_MARCH && !march_issued && cmd_free;
    wire issue       = issue_body | issue_scan | issue_march;

    wire [20:0] body_addr  = {pointer, word_phase[1]};
    wire [20:0] scan_addr  = {pointer, 1'b0};
    wire [20:0] march_addr = {pointer, march_phase != 2'd1};

    wire        issue_write = issue_body | (issue_march & (march_phase != 2'd0));
    wire [20:0] issue_addr  = issue_body ? body_addr : issue_scan ? scan_addr : march_addr;
    wire [71:0] issue_wdata = issue_body ? {body_check, body_value} : {72{write_ones}};

    always @(posedge clk)
        if (issue) begin
            skid_write <= issue_write;
            skid_addr  <= issue_addr;
            skid_wdata <= issue_wdata;
        end

    // ---------------------------------------------------------------- replies ----
    reg  [2:0]   reply_words;

    assign reply_valid      = (state == S_REPLY) & ~rst;
    assign reply_type       = `FMI_REPLY | frame_type;
    assign reply_status     = {5'd0, status};
    assign reply_seq        = frame_seq;
    assign reply_arg        = frame_arg;
    assign reply_body       = {checksum_a, checksum_b};
    assign reply_body_words = reply_words;

    assign busy = (state != S_IDLE) | selftest_pending;

    // --------------------------------------------------------------- control ----
    always @(posedge clk) begin
        if (rst) begin
            state                 <= S_IDLE;
            frame_type            <= 8'd0;
            frame_count           <= 8'd0;
            frame_seq             <= 16'd0;
            frame_arg             <= 32'd0;
            frame_ended           <= 1'b0;
            status                <= ST_OK;
            words_left            <= 9'd0;
            word_phase            <= 2'd0;
            pointer               <= 20'd0;
            selftest_pending      <= 1'b0;
            cmd_valid             <= 1'b0;
            cmd_write             <= 1'b0;
            cmd_addr              <= 21'd0;
            cmd_wdata             <= 72'd0;
            taken_a               <= 1'b0;
            taken_b               <= 1'b0;
            skid_valid            <= 1'b0;
            tbl_valid             <= 1'b0;
            tbl_write             <= 1'b0;
            tbl_sel               <= 1'b0;
            tbl_addr              <= 14'd0;
            tbl_wdata             <= 52'd0;
            issue_left            <= 21'd0;
            responses_left_a      <= 21'd0;
            responses_left_b      <= 21'd0;
            accumulator_a         <= 64'd0;
            accumulator_b         <= 64'd0;
            scan_error            <= 1'b0;
            table_issue           <= 15'd0;
            table_response        <= 15'd0;
            table_issued          <= 1'b0;
            settings_index        <= 2'd0;
            element               <= 3'd0;
            march_phase           <= 2'd0;
            march_issued          <= 1'b0;
            response_line_a       <= 20'd0;
            response_line_b       <= 20'd0;
            reply_words           <= 3'd0;
            close_done            <= 1'b0;
            close_match           <= 1'b0;
            selftest_done         <= 1'b0;
            selftest_fail         <= 2'b00;
            selftest_fail_addr_a  <= 21'd0;
            selftest_fail_addr_b  <= 21'd0;
            selftest_errors_a     <= 23'd0;
            selftest_errors_b     <= 23'd0;
            checksum_a            <= 64'd0;
            checksum_b            <= 64'd0;
            ev_load_refused       <= 1'b0;
            ev_ecc_corrected_scan <= 1'b0;
        end else begin
            close_done            <= 1'b0;
            selftest_done         <= 1'b0;
            ev_load_refused       <= 1'b0;
            ev_ecc_corrected_scan <= 1'b0;
            tbl_valid             <= 1'b0;

            // Bank command handshake
            if (cmd_moves) begin
                cmd_valid  <= skid_valid | issue;
                taken_a    <= 1'b0;
                taken_b    <= 1'b0;
                skid_valid <= 1'b0;
            end else begin
                if (mnt_valid_a && mnt_ready_a)
                    taken_a <= 1'b1;
                if (mnt_valid_b && mnt_ready_b)
                    taken_b <= 1'b1;
                if (issue)
                    skid_valid <= 1'b1;
            end

            if (cmd_moves && (skid_valid || issue)) begin
                cmd_write <= skid_valid ? skid_write : issue_write;
                cmd_addr  <= skid_valid ? skid_addr  : issue_addr;
                cmd_wdata <= skid_valid ? skid_wdata : issue_wdata;
            end

            if (selftest_start && load_mode)
                selftest_pending <= 1'b1;

            // Self-test results, a cycle behind the responses
            if (check_a && (wrong0_a || wrong1_a)) begin
                selftest_errors_a <= selftest_errors_a + 23'd1;
                if (!selftest_fail[0]) begin
                    selftest_fail[0]     <= 1'b1;
                    selftest_fail_addr_a <= {check_line_a, !wrong0_a};
                end
            end
            if (check_b && (wrong0_b || wrong1_b)) begin
                selftest_errors_b <= selftest_errors_b + 23'd1;
                if (!selftest_fail[1]) begin
                    selftest_fail[1]     <= 1'b1;
                    selftest_fail_addr_b <= {check_line_b, !wrong0_b};
                end
            end

            case (state)

            // Header
            S_IDLE: begin
                if (selftest_pending) begin
                    selftest_pending     <= 1'b0;
                    selftest_fail        <= 2'b00;
                    selftest_fail_addr_a <= 21'd0;
                    selftest_fail_addr_b <= 21'd0;
                    selftest_errors_a    <= 23'd0;
                    selftest_errors_b    <= 23'd0;
                    element              <= 3'd0;
                    march_phase          <= 2'd1;
                    march_issued         <= 1'b0;
                    pointer              <= 20'd0;
                    responses_left_a     <= 21'd0;
                    responses_left_b     <= 21'd0;
                    state                <= S_MARCH;
                end else if (word_fire) begin
                    frame_type  <= word_data[31:24];
                    frame_count <= word_data[23:16];
                    frame_seq   <= word_data[15:0];
                    frame_arg   <= 32'd0;
                    status      <= ST_OK;
                    reply_words <= 3'd0;
                    if (word_last) begin
                        status <= ST_BAD;
                        state  <= S_REPLY;
                    end else begin
                        state  <= S_ARG;
                    end
                end
            end

            S_ARG: begin
                if (word_fire) begin
                    frame_arg   <= word_data;
                    frame_ended <= word_last;
                    state       <= S_CHECK;
                end
            end

            // The accumulators are cleared here, on the state alone, to keep
            // the frame stream out of their clock enables.
            S_CHECK: begin
                words_left    <= body_words;
                word_phase    <= 2'd0;
                pointer       <= frame_arg[19:0];
                accumulator_a <= 64'd0;
                accumulator_b <= 64'd0;
                if (!load_mode) begin
                    status          <= ST_REFUSED;
                    ev_load_refused <= 1'b1;
                    state           <= frame_ended ? S_REPLY : S_DRAIN;
                end else if (!header_ok || frame_ended) begin
                    status <= ST_BAD;
                    state  <= frame_ended ? S_REPLY : S_DRAIN;
                end else begin
                    state  <= S_BODY;
                end
            end

            // Body
            S_BODY: begin
                if (word_fire) begin
                    words_left <= words_left - 9'd1;
                    word_phase <= word_phase + 2'd1;
                    if (!word_phase[0])
                        upper_word <= word_data;

                    if (word_phase[0]) begin
                        if (is_lines) begin
                            if (word_phase[1])
                                pointer <= pointer + 20'd1;
                        end else if (is_jump || is_super) begin
                            if (is_jump ? jump_value_ok : super_value_ok) begin
                                tbl_valid <= 1'b1;
                                tbl_write <= 1'b1;
                                tbl_sel   <= is_super;
                                tbl_addr  <= pointer[13:0];
                                tbl_wdata <= is_super ? {26'd0, word_data[25:0]} :
                                                        {upper_word[25:0], word_data[25:0]};
                            end else begin
                                status <= ST_BAD;
                            end
                            pointer <= pointer + 20'd1;
                        end else begin
                            host_checksum <= body_value;
                        end
                    end

                    if (words_left == 9'd1) begin
                        if (!word_last) begin
                            status <= ST_BAD;
                            state  <= S_DRAIN;
                        end else if (is_close) begin
                            pointer          <= 20'd0;
                            issue_left       <= scan_lines;
                            responses_left_a <= scan_lines;
                            responses_left_b <= scan_lines;
                            scan_error       <= 1'b0;
                            state            <= S_SCAN;
                        end else begin
                            state <= S_FLUSH;
                        end
                    end else if (word_last) begin
                        status <= ST_BAD;
                        state  <= S_FLUSH;
                    end
                end
            end

            S_DRAIN: begin
                if (word_fire && word_last)
                    state <= S_FLUSH;
            end

            // Reply after the last write has reached both banks
            S_FLUSH: begin
                if (!cmd_pending)
                    state <= S_REPLY;
            end

            S_REPLY: begin
                if (reply_ready)
                    state <= S_IDLE;
            end

            // Close scan, lines of both banks
            S_SCAN: begin
                if (issue_left != 21'd0 && cmd_free) begin
                    pointer    <= pointer + 20'd1;
                    issue_left <= issue_left - 21'd1;
                end

                if (mnt_rsp_valid_a) begin
                    accumulator_a    <= rotate_xor(rotate_xor(accumulator_a, line_word0_a), line_word1_a);
                    responses_left_a <= responses_left_a - 21'd1;
                end
                if (mnt_rsp_valid_b) begin
                    accumulator_b    <= rotate_xor(rotate_xor(accumulator_b, line_word0_b), line_word1_b);
                    responses_left_b <= responses_left_b - 21'd1;
                end
                if ((mnt_rsp_valid_a && mnt_rsp_error_a) || (mnt_rsp_valid_b && mnt_rsp_error_b))
                    scan_error <= 1'b1;
                ev_ecc_corrected_scan <= (mnt_rsp_valid_a & mnt_rsp_corrected_a) |
                                         (mnt_rsp_valid_b & mnt_rsp_corrected_b);

                if (issue_left == 21'd0 && !cmd_pending &&
                    responses_left_a == 21'd0 && responses_left_b == 21'd0) begin
                    table_issue    <= 15'd0;
                    table_response <= 15'd0;
                    table_issued   <= 1'b0;
                    state          <= S_TABLES;
                end
            end

            // Close scan, jump then superblock table
            S_TABLES: begin
                if (!table_issued) begin
                    tbl_valid   <= 1'b1;
                    tbl_write   <= 1'b0;
                    tbl_sel     <= table_issue[14];
                    tbl_addr    <= table_issue[13:0];
                    table_issue <= table_issue + 15'd1;
                    if (table_issue == TABLE_ENTRIES - 15'd1)
                        table_issued <= 1'b1;
                end

                if (tbl_rvalid) begin
                    accumulator_a  <= rotate_xor(accumulator_a, table_value);
                    accumulator_b  <= rotate_xor(accumulator_b, table_value);
                    table_response <= table_response + 15'd1;
                    if (table_response == TABLE_ENTRIES - 15'd1) begin
                        settings_index <= 2'd0;
                        state          <= S_SETTINGS;
                    end
                end
            end

            // Close scan, settings
            S_SETTINGS: begin
                accumulator_a  <= rotate_xor(accumulator_a, settings_value);
                accumulator_b  <= rotate_xor(accumulator_b, settings_value);
                settings_index <= settings_index + 2'd1;
                if (settings_index == 2'd2)
                    state <= S_COMPARE;
            end

            S_COMPARE: begin
                checksum_a  <= accumulator_a;
                checksum_b  <= accumulator_b;
                reply_words <= 3'd4;
                close_done  <= 1'b1;
                if (scan_error) begin
                    status      <= ST_UNCORRECTABLE;
                    close_match <= 1'b0;
                end else if (accumulator_a == host_checksum && accumulator_b == host_checksum) begin
                    status      <= ST_OK;
                    close_match <= !selftest_pending;
                end else begin
                    status      <= ST_MISMATCH;
                    close_match <= 1'b0;
                end
                state <= S_REPLY;
            end

            // Self-test
            S_MARCH: begin
                // A read carries address bit 0 set, which keeps it out of the
                // bank's error events. Its line is checked here, raw.
                if (!march_issued && cmd_free) begin
                    if (line_last_op) begin
                        march_phase <= element_reads ? 2'd0 : 2'd1;
                        if (pointer == element_end)
                            march_issued <= 1'b1;
                        else
                            pointer <= element_down ? pointer - 20'd1 : pointer + 20'd1;
                    end else begin
                        march_phase <= march_phase + 2'd1;
                    end
                end

                if (mnt_rsp_valid_a) begin
                    responses_left_a <= responses_left_a - 21'd1;
                    response_line_a  <= element_down ? response_line_a - 20'd1 : response_line_a + 20'd1;
                end
                if (mnt_rsp_valid_b) begin
                    responses_left_b <= responses_left_b - 21'd1;
                    response_line_b  <= element_down ? response_line_b - 20'd1 : response_line_b + 20'd1;
                end

                // Next element once every read of this one has returned
                if (march_issued && !cmd_pending &&
                    responses_left_a == 21'd0 && responses_left_b == 21'd0) begin
                    if (element == 3'd5) begin
                        selftest_done <= 1'b1;
                        state         <= S_IDLE;
                    end else begin
                        element          <= next_element;
                        march_phase      <= 2'd0;
                        march_issued     <= 1'b0;
                        pointer          <= next_start;
                        response_line_a  <= next_start;
                        response_line_b  <= next_start;
                        responses_left_a <= {1'b0, MARCH_LAST_LINE} + 21'd1;
                        responses_left_b <= {1'b0, MARCH_LAST_LINE} + 21'd1;
                    end
                end
            end

            default: state <= S_IDLE;

            endcase
        end
    end

endmodule
