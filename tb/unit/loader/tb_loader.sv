// ============================================================================
// tb_loader.sv : loader and core register file unit testbench
// ============================================================================
`timescale 1ns/1ps

module tb_loader;
    parameter SELFTEST_WORD_BITS = 10;

    // -------------------------------------------------------------- clock ----
    reg clk = 1'b0;
    always #7.5 clk = ~clk;

    reg rst        = 1'b1;
    reg rst_global = 1'b1;

    // ------------------------------------------------------------ signals ----
    reg  [31:0]  ld_data  = 32'd0;
    reg          ld_last  = 1'b0;
    reg          ld_valid = 1'b0;
    wire         ld_ready;

    wire         load_mode;
    wire         mode_load_req;
    wire         index_valid;
    wire [103:0] c_table;
    wire [24:0]  sentinel;
    wire [24:0]  text_length;
    wire [25:0]  rep_limit;

    wire         mnt_valid_a, mnt_ready_a, mnt_write_a;
    wire [20:0]  mnt_addr_a;
    wire [71:0]  mnt_wdata_a;
    wire         mnt_rsp_valid_a, mnt_rsp_corrected_a, mnt_rsp_error_a;
    wire [143:0] mnt_rsp_raw_a;
    wire [127:0] mnt_rsp_data_a;
    wire         mnt_valid_b, mnt_ready_b, mnt_write_b;
    wire [20:0]  mnt_addr_b;
    wire [71:0]  mnt_wdata_b;
    wire         mnt_rsp_valid_b, mnt_rsp_corrected_b, mnt_rsp_error_b;
    wire [143:0] mnt_rsp_raw_b;
    wire [127:0] mnt_rsp_data_b;

    wire         tbl_valid, tbl_write, tbl_sel, tbl_rvalid;
    wire [13:0]  tbl_addr;
    wire [51:0]  tbl_wdata, tbl_rdata;

    wire         reply_valid;
    reg          reply_ready = 1'b0;
    wire [7:0]   reply_type, reply_status;
    wire [15:0]  reply_seq;
    wire [31:0]  reply_arg;
    wire [127:0] reply_body;
    wire [2:0]   reply_body_words;

    wire         selftest_start, loader_busy, close_done, close_match, selftest_done;
    wire [1:0]   selftest_fail;
    wire [20:0]  selftest_fail_addr_a, selftest_fail_addr_b;
    wire [22:0]  selftest_errors_a, selftest_errors_b;
    wire [63:0]  checksum_a, checksum_b;
    wire         ev_load_refused, ev_ecc_corrected_scan;

    reg          creg_valid = 1'b0;
    reg          creg_write = 1'b0;
    reg  [7:0]   creg_addr  = 8'd0;
    reg  [31:0]  creg_wdata = 32'd0;
    wire         creg_ack;
    wire [31:0]  creg_rdata;
    wire [1:0]   creg_status;

    reg          intake_empty = 1'b1;
    reg  [3:0]   lanes_idle   = 4'hF;
    reg          result_empty = 1'b1;
    reg  [20:0]  events       = 21'd0;
    reg  [1:0]   retry_events = 2'd0;
    wire [2:0]   reseed_retries;

    // register file of the update image, beside the golden one
    wire         creg_ack_update;
    wire [31:0]  creg_rdata_update;
    wire [1:0]   creg_status_update;
    wire         load_mode_update, mode_load_req_update, index_valid_update;
    wire         selftest_start_update;
    wire [103:0] c_table_update;
    wire [24:0]  sentinel_update, text_length_update;
    wire [25:0]  rep_limit_update;
    wire [2:0]   reseed_retries_update;

    // --------------------------------------------------------------- units ----
    fmi_loader #(.SELFTEST_WORD_BITS(SELFTEST_WORD_BITS)) loader (
        .clk(clk), .rst(rst),
        .ld_data(ld_data), .ld_last(ld_last), .ld_valid(ld_valid), .ld_ready(ld_ready),
        .load_mode(load_mode), .c_table(c_table), .sentinel(sentinel), .text_length(text_length),
        .mnt_valid_a(mnt_valid_a), .mnt_ready_a(mnt_ready_a), .mnt_write_a(mnt_write_a),
        .mnt_addr_a(mnt_addr_a), .mnt_wdata_a(mnt_wdata_a),
        .mnt_rsp_valid_a(mnt_rsp_valid_a), .mnt_rsp_raw_a(mnt_rsp_raw_a),
        .mnt_rsp_data_a(mnt_rsp_data_a), .mnt_rsp_corrected_a(mnt_rsp_corrected_a),
        .mnt_rsp_error_a(mnt_rsp_error_a),
        .mnt_valid_b(mnt_valid_b), .mnt_ready_b(mnt_ready_b), .mnt_write_b(mnt_write_b),
        .mnt_addr_b(mnt_addr_b), .mnt_wdata_b(mnt_wdata_b),
        .mnt_rsp_valid_b(mnt_rsp_valid_b), .mnt_rsp_raw_b(mnt_rsp_raw_b),
        .mnt_rsp_data_b(mnt_rsp_data_b), .mnt_rsp_corrected_b(mnt_rsp_corrected_b),
        .mnt_rsp_error_b(mnt_rsp_error_b),
        .tbl_valid(tbl_valid), .tbl_write(tbl_write), .tbl_sel(tbl_sel),
        .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_rvalid(tbl_rvalid), .tbl_rdata(tbl_rdata),
        .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_type(reply_type),
        .reply_status(reply_status), .reply_seq(reply_seq), .reply_arg(reply_arg),
        .reply_body(reply_body), .reply_body_words(reply_body_words),
        .selftest_start(selftest_start), .busy(loader_busy),
        .close_done(close_done), .close_match(close_match),
        .selftest_done(selftest_done), .selftest_fail(selftest_fail),
        .selftest_fail_addr_a(selftest_fail_addr_a), .selftest_fail_addr_b(selftest_fail_addr_b),
        .selftest_errors_a(selftest_errors_a), .selftest_errors_b(selftest_errors_b),
        .checksum_a(checksum_a), .checksum_b(checksum_b),
        .ev_load_refused(ev_load_refused), .ev_ecc_corrected_scan(ev_ecc_corrected_scan)
    );

    fmi_core_regs registers (
        .clk(clk), .rst(rst), .rst_global(rst_global),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .creg_status(creg_status),
        .intake_empty(intake_empty), .lanes_idle(lanes_idle), .result_empty(result_empty),
        .loader_busy(loader_busy),
        .load_mode(load_mode), .mode_load_req(mode_load_req), .index_valid(index_valid),
        .c_table(c_table), .sentinel(sentinel), .text_length(text_length), .rep_limit(rep_limit),
        .selftest_start(selftest_start), .close_done(close_done), .close_match(close_match),
        .selftest_done(selftest_done), .selftest_fail(selftest_fail),
        .selftest_fail_addr_a(selftest_fail_addr_a), .selftest_fail_addr_b(selftest_fail_addr_b),
        .selftest_errors_a(selftest_errors_a), .selftest_errors_b(selftest_errors_b),
        .checksum_a(checksum_a), .checksum_b(checksum_b),
        .ev_corrected_a(events[0]), .ev_corrected_b(events[1]),
        .ev_uncorrectable_a(events[2]), .ev_uncorrectable_b(events[3]),
        .ev_line_a(events[4]), .ev_line_b(events[5]),
        .ev_batch_drop_load(events[6]), .ev_batch_drop_invalid(events[7]),
        .ev_batch_drop_full(events[8]), .ev_frame_unknown(events[9]),
        .ev_record_invalid(events[10]), .ev_read_admitted(events[11]),
        .ev_read_released(events[12]), .ev_result_frame(events[13]),
        .ev_reply_frame(events[14]), .ev_load_refused(ev_load_refused | events[15]),
        .ev_step(events[19:16]), .ev_retry(retry_events), .reseed_retries(reseed_retries)
    );

    fmi_core_regs #(.RESEED(1)) registers_update (
        .clk(clk), .rst(rst), .rst_global(rst_global),
        .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack_update), .creg_rdata(creg_rdata_update),
        .creg_status(creg_status_update),
        .intake_empty(intake_empty), .lanes_idle(lanes_idle), .result_empty(result_empty),
        .loader_busy(loader_busy),
        .load_mode(load_mode_update), .mode_load_req(mode_load_req_update),
        .index_valid(index_valid_update), .c_table(c_table_update), .sentinel(sentinel_update),
        .text_length(text_length_update), .rep_limit(rep_limit_update),
        .selftest_start(selftest_start_update), .close_done(close_done), .close_match(close_match),
        .selftest_done(selftest_done), .selftest_fail(selftest_fail),
        .selftest_fail_addr_a(selftest_fail_addr_a), .selftest_fail_addr_b(selftest_fail_addr_b),
        .selftest_errors_a(selftest_errors_a), .selftest_errors_b(selftest_errors_b),
        .checksum_a(checksum_a), .checksum_b(checksum_b),
        .ev_corrected_a(events[0]), .ev_corrected_b(events[1]),
        .ev_uncorrectable_a(events[2]), .ev_uncorrectable_b(events[3]),
        .ev_line_a(events[4]), .ev_line_b(events[5]),
        .ev_batch_drop_load(events[6]), .ev_batch_drop_invalid(events[7]),
        .ev_batch_drop_full(events[8]), .ev_frame_unknown(events[9]),
        .ev_record_invalid(events[10]), .ev_read_admitted(events[11]),
        .ev_read_released(events[12]), .ev_result_frame(events[13]),
        .ev_reply_frame(events[14]), .ev_load_refused(ev_load_refused | events[15]),
        .ev_step(events[19:16]), .ev_retry(retry_events), .reseed_retries(reseed_retries_update)
    );

    tb_bank_model bank_a (
        .clk(clk), .rst(rst), .load_mode(load_mode),
        .mnt_valid(mnt_valid_a), .mnt_ready(mnt_ready_a), .mnt_write(mnt_write_a),
        .mnt_addr(mnt_addr_a), .mnt_wdata(mnt_wdata_a),
        .mnt_rsp_valid(mnt_rsp_valid_a), .mnt_rsp_raw(mnt_rsp_raw_a),
        .mnt_rsp_data(mnt_rsp_data_a), .mnt_rsp_corrected(mnt_rsp_corrected_a),
        .mnt_rsp_error(mnt_rsp_error_a)
    );

    tb_bank_model bank_b (
        .clk(clk), .rst(rst), .load_mode(load_mode),
        .mnt_valid(mnt_valid_b), .mnt_ready(mnt_ready_b), .mnt_write(mnt_write_b),
        .mnt_addr(mnt_addr_b), .mnt_wdata(mnt_wdata_b),
        .mnt_rsp_valid(mnt_rsp_valid_b), .mnt_rsp_raw(mnt_rsp_raw_b),
        .mnt_rsp_data(mnt_rsp_data_b), .mnt_rsp_corrected(mnt_rsp_corrected_b),
        .mnt_rsp_error(mnt_rsp_error_b)
    );

    tb_table_model tables (
        .clk(clk), .load_mode(load_mode),
        .tbl_valid(tbl_valid), .tbl_write(tbl_write), .tbl_sel(tbl_sel),
        .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_rvalid(tbl_rvalid), .tbl_rdata(tbl_rdata)
    );

    // ---------------------------------------------------------- bookkeeping ----
    integer errors  = 0;
    integer checks  = 0;
    string  case_dir;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("%t ERROR: %s", $time, message);
        end
    endtask

    // Register map
    localparam [7:0] CORE_STATUS = 8'h00, MODE_REQUEST = 8'h04, CONTROL = 8'h08,
                     C_A = 8'h10, C_C = 8'h14, C_G = 8'h18, C_T = 8'h1C,
                     SENTINEL = 8'h20, TEXT_LENGTH = 8'h24, REP_LIMIT = 8'h28,
                     CHECKSUM_A_LO = 8'h30, CHECKSUM_A_HI = 8'h34,
                     CHECKSUM_B_LO = 8'h38, CHECKSUM_B_HI = 8'h3C,
                     SELFTEST_ADDR_A = 8'h40, SELFTEST_ADDR_B = 8'h44,
                     SELFTEST_ERRORS_A = 8'h50, SELFTEST_ERRORS_B = 8'h54,
                     COUNTERS = 8'h80;

    // ------------------------------------------------------- reply checker ----
    reg [207:0] expected [0:1023];
    integer     expected_count = 0;
    integer     reply_index    = 0;
    integer     corrected_scan = 0;

    always @(posedge clk) begin
        reply_ready <= ($urandom % 4) != 0;
        if (ev_ecc_corrected_scan) corrected_scan = corrected_scan + 1;
    end

    always @(negedge clk) begin
        if (rst) begin
            check(!ld_ready && !reply_valid && !mnt_valid_a && !mnt_valid_b && !tbl_valid
                  && !creg_ack, "a port is active during reset");
        end
        if (reply_valid && reply_ready) begin : compare
            reg [207:0] entry;
            if (reply_index >= expected_count) begin
                check(0, $sformatf("unexpected reply type %02x seq %0d", reply_type, reply_seq));
            end else begin
                entry = expected[reply_index];
                check(reply_type == entry[199:192] && reply_status == entry[191:184] &&
                      reply_seq == entry[183:168] && reply_arg == entry[167:128] &&
                      reply_body_words == entry[202:200] &&
                      (!entry[204] || reply_body == entry[127:0]),
                      $sformatf("reply %0d: got %02x st %0d seq %0d arg %0h words %0d body %h, expected %h",
                                reply_index, reply_type, reply_status, reply_seq, reply_arg,
                                reply_body_words, reply_body, entry));
            end
            reply_index = reply_index + 1;
        end
    end

    // ------------------------------------------------- update register file ----
    // The update image's register file sees the same requests and events and
    // must answer as the golden one everywhere but at RESEED and its counters.
    localparam [7:0] RESEED_REG = 8'h2C, RESEEDS_A = 8'hD0, RESEEDS_B = 8'hD4;

    wire update_only = creg_addr == RESEED_REG || creg_addr == RESEEDS_A || creg_addr == RESEEDS_B;

    always @(negedge clk) begin
        if (creg_ack_update !== creg_ack)
            check(0, $sformatf("update register file ack %b, golden %b", creg_ack_update, creg_ack));
        else if (creg_ack && !update_only &&
                 (creg_rdata_update !== creg_rdata || creg_status_update !== creg_status))
            check(0, $sformatf("update register file answers %02x with %h status %0d, golden %h status %0d",
                               creg_addr, creg_rdata_update, creg_status_update, creg_rdata, creg_status));
        if ({load_mode_update, mode_load_req_update, index_valid_update, selftest_start_update,
             c_table_update, sentinel_update, text_length_update, rep_limit_update} !==
            {load_mode, mode_load_req, index_valid, selftest_start,
             c_table, sentinel, text_length, rep_limit})
            check(0, "update register file outputs differ from the golden ones");
        if (reseed_retries !== 3'd0)
            check(0, $sformatf("golden register file drives R = %0d", reseed_retries));
    end

    // -------------------------------------------------------------- stream ----
    reg [33:0] stream [0:65535];

    task automatic load_case(input string name);
        integer i, file;
        reg [33:0]  word;
        reg [207:0] entry;
        for (i = 0; i < 65536; i = i + 1) stream[i] = 34'd0;

        file = $fopen({case_dir, "/", name, ".frames"}, "r");
        check(file != 0, {"cannot open ", name, ".frames"});
        i = 0;
        while (file != 0 && i < 65536 && $fscanf(file, "%h\n", word) == 1) begin
            stream[i] = word;
            i = i + 1;
        end
        if (file != 0) $fclose(file);

        file = $fopen({case_dir, "/", name, ".replies"}, "r");
        check(file != 0, {"cannot open ", name, ".replies"});
        expected_count = 0;
        while (file != 0 && expected_count < 1024 && $fscanf(file, "%h\n", entry) == 1) begin
            expected[expected_count] = entry;
            expected_count = expected_count + 1;
        end
        if (file != 0) $fclose(file);
        reply_index = 0;
    endtask

    // Sends words [0, stop) of the loaded case with random gaps.
    task automatic send(input integer stop, input integer gap_percent);
        integer i;
        i = 0;
        @(posedge clk);
        while (i < stop && stream[i][33]) begin
            while (($urandom % 100) < gap_percent) @(posedge clk);
            #1;
            ld_valid = 1'b1;
            ld_data  = stream[i][31:0];
            ld_last  = stream[i][32];
            @(negedge clk);
            while (!ld_ready) @(negedge clk);
            @(posedge clk);
            #1;
            ld_valid = 1'b0;
            i = i + 1;
        end
    endtask

    task automatic wait_replies(input integer limit);
        integer n;
        n = 0;
        while ((reply_index < expected_count || loader_busy) && n < limit) begin
            @(posedge clk);
            n = n + 1;
        end
        check(n < limit, "replies timed out");
        check(reply_index == expected_count,
              $sformatf("%0d replies of %0d", reply_index, expected_count));
    endtask

    task automatic run_case(input string name);
        load_case(name);
        send(1 << 30, 10);
        wait_replies(2000000);
    endtask

    // ------------------------------------------------------------ registers ----
    reg [31:0] update_rdata;
    reg [1:0]  update_status;

    task automatic creg(input bit write, input [7:0] addr, input [31:0] data,
                        output [31:0] rdata, output [1:0] status);
        integer n;
        @(posedge clk);
        #1;
        creg_valid = 1'b1;
        creg_write = write;
        creg_addr  = addr;
        creg_wdata = data;
        @(posedge clk);
        #1;
        creg_valid = 1'b0;
        n = 1;
        @(negedge clk);
        while (!creg_ack && n < 9) begin
            @(negedge clk);
            n = n + 1;
        end
        check(creg_ack, $sformatf("no ack within 8 cycles at %02x", addr));
        rdata  = creg_rdata;
        status = creg_status;
        update_rdata  = creg_rdata_update;
        update_status = creg_status_update;
    endtask

    // One request to both register files: the golden one must refuse it
    // with status 2, the update one answer with want_status and want_data.
    task automatic reseed_access(input bit write, input [7:0] addr, input [31:0] data,
                                 input [1:0] want_status, input [31:0] want_data,
                                 input string what);
        reg [31:0] rdata;
        reg [1:0]  status;
        creg(write, addr, data, rdata, status);
        check(status == 2'd2, $sformatf("%s: golden status %0d, expected 2", what, status));
        check(update_status == want_status && (write || want_status != 2'd0 || update_rdata == want_data),
              $sformatf("%s: update status %0d data %h, expected %0d and %h", what, update_status,
                        update_rdata, want_status, want_data));
    endtask

    task automatic expect_reseed(input [2:0] want, input string what);
        reseed_access(1'b0, RESEED_REG, 32'd0, 2'd0, {19'd0, 5'd5, 5'd0, want}, what);
        check(reseed_retries_update == want,
              $sformatf("%s: reseed_retries %0d, expected %0d", what, reseed_retries_update, want));
    endtask

    task automatic pulse_retries(input integer count_a, input integer count_b);
        integer k;
        for (k = 0; k < count_a || k < count_b; k = k + 1) begin
            @(posedge clk);
            #1;
            retry_events = {k < count_b, k < count_a};
            @(posedge clk);
            #1;
            retry_events = 2'd0;
        end
        wait_cycles(3);
    endtask

    task automatic expect_retry_counts(input [31:0] want_a, input [31:0] want_b, input string what);
        reseed_access(1'b0, RESEEDS_A, 32'd0, 2'd0, want_a, {what, ", RESEEDS_A"});
        reseed_access(1'b0, RESEEDS_B, 32'd0, 2'd0, want_b, {what, ", RESEEDS_B"});
    endtask

    task automatic reg_write(input [7:0] addr, input [31:0] data, input [1:0] want);
        reg [31:0] rdata;
        reg [1:0]  status;
        creg(1'b1, addr, data, rdata, status);
        check(status == want, $sformatf("write %02x status %0d, expected %0d", addr, status, want));
    endtask

    task automatic reg_read(input [7:0] addr, output [31:0] value);
        reg [1:0] status;
        creg(1'b0, addr, 32'd0, value, status);
        check(status == 2'd0, $sformatf("read %02x status %0d", addr, status));
    endtask

    task automatic expect_reg(input [7:0] addr, input [31:0] want, input string what);
        reg [31:0] value;
        reg_read(addr, value);
        check(value == want, $sformatf("%s: %02x reads %h, expected %h", what, addr, value, want));
    endtask

    task automatic wait_cycles(input integer n);
        repeat (n) @(posedge clk);
    endtask

    // ---------------------------------------------------------- comparisons ----
    reg [71:0] sram_expected  [0:(1 << 21) - 1];
    reg [51:0] jump_expected  [0:16383];
    reg [25:0] super_expected [0:2047];
    reg [63:0] params         [0:7];

    task automatic compare_images(input string what);
        integer i, bad;
        bad = 0;
        for (i = 0; i < 2 * params[1]; i = i + 1)
            if (bank_a.mem[i] !== sram_expected[i] || bank_b.mem[i] !== sram_expected[i]) begin
                if (bad < 4)
                    $display("word %0d: A %h B %h expected %h", i, bank_a.mem[i],
                             bank_b.mem[i], sram_expected[i]);
                bad = bad + 1;
            end
        for (i = 0; i < 16384; i = i + 1)
            if (tables.jump[i] !== jump_expected[i]) bad = bad + 1;
        for (i = 0; i < 2048; i = i + 1)
            if (tables.superblock[i] !== super_expected[i]) bad = bad + 1;
        check(bad == 0, $sformatf("%s: %0d words differ from the model images", what, bad));
    endtask

    // ---------------------------------------------------------- mode helpers ----
    task automatic enter_load_mode;
        integer n;
        reg [31:0] value;
        reg_write(MODE_REQUEST, 32'd1, 2'd0);
        n = 0;
        while (!load_mode && n < 100) begin
            @(posedge clk);
            n = n + 1;
        end
        check(load_mode, "load mode entered");
        reg_read(CORE_STATUS, value);
        check(value[0] && !value[1] && !value[2], $sformatf("status after entering load %h", value));
    endtask

    task automatic write_settings;
        reg_write(C_A, params[3][31:0], 2'd0);
        reg_write(C_C, params[5][31:0], 2'd0);
        reg_write(C_G, params[6][31:0], 2'd0);
        reg_write(C_T, params[7][31:0], 2'd0);
        reg_write(SENTINEL, params[4][31:0], 2'd0);
        reg_write(TEXT_LENGTH, params[0][31:0], 2'd0);
        expect_reg(C_A, params[3][31:0], "C_A");
        expect_reg(C_C, params[5][31:0], "C_C");
        expect_reg(C_G, params[6][31:0], "C_G");
        expect_reg(C_T, params[7][31:0], "C_T");
        expect_reg(SENTINEL, params[4][31:0], "SENTINEL");
        check(c_table == {params[7][25:0], params[6][25:0], params[5][25:0], params[3][25:0]},
              "c_table output");
    endtask

    task automatic core_reset(input integer cycles);
        @(posedge clk);
        #1;
        rst = 1'b1;
        repeat (cycles) @(posedge clk);
        #1;
        rst = 1'b0;
    endtask

    // ------------------------------------------------------------ self-test ----
    task automatic run_selftest(input [1:0] want_fail, input [20:0] want_a, input [20:0] want_b,
                                input [22:0] want_errors_a, input [22:0] want_errors_b);
        integer n, writes_a, reads_a, quiet_a;
        reg [31:0] value;
        writes_a = bank_a.writes;
        reads_a  = bank_a.reads;
        quiet_a  = bank_a.quiet_reads;
        reg_write(CONTROL, 32'd1, 2'd0);
        wait_cycles(2);
        check(!index_valid, "self-test start clears INDEX_VALID");
        reg_read(CORE_STATUS, value);
        check(value[5], "self-test busy in CORE_STATUS");
        n = 0;
        while (!selftest_done && n < 40 * (1 << SELFTEST_WORD_BITS) + 1000) begin
            @(posedge clk);
            n = n + 1;
        end
        check(selftest_done, "self-test finished");
        wait_cycles(2);
        check(bank_a.writes - writes_a == 5 * (1 << SELFTEST_WORD_BITS),
              $sformatf("self-test wrote %0d words", bank_a.writes - writes_a));
        check(bank_a.reads - reads_a == 5 * (1 << (SELFTEST_WORD_BITS - 1)),
              $sformatf("self-test read %0d lines", bank_a.reads - reads_a));
        check(bank_a.quiet_reads - quiet_a == bank_a.reads - reads_a,
              "every self-test read is marked to stay out of the error counts");
        reg_read(CORE_STATUS, value);
        check(!value[5] && value[6] && value[8:7] == want_fail,
              $sformatf("self-test status %h, expected fail %b", value, want_fail));
        if (want_fail[0]) expect_reg(SELFTEST_ADDR_A, {11'd0, want_a}, "first failing word A");
        if (want_fail[1]) expect_reg(SELFTEST_ADDR_B, {11'd0, want_b}, "first failing word B");
        expect_reg(SELFTEST_ERRORS_A, {9'd0, want_errors_a}, "failing line reads in bank A");
        expect_reg(SELFTEST_ERRORS_B, {9'd0, want_errors_b}, "failing line reads in bank B");
    endtask

    // A request followed by a core reset from the next cycle on is answered
    // in the first cycle after the reset, never during it.
    task automatic creg_across_reset(input bit write, input [7:0] addr, input [31:0] data,
                                     input integer delay, input integer length,
                                     input [1:0] want_status, input [31:0] want_data,
                                     input string what);
        @(posedge clk);
        #1;
        creg_valid = 1'b1;
        creg_write = write;
        creg_addr  = addr;
        creg_wdata = data;
        @(posedge clk);
        #1;
        creg_valid = 1'b0;
        repeat (delay) @(posedge clk);
        #1;
        rst = 1'b1;
        repeat (length) @(posedge clk);
        #1;
        check(!creg_ack, {what, ": acknowledged during the reset"});
        rst = 1'b0;
        @(negedge clk);
        check(creg_ack && creg_status == want_status && creg_rdata == want_data,
              $sformatf("%s: ack %b status %0d data %h after the reset", what, creg_ack,
                        creg_status, creg_rdata));
        @(negedge clk);
        check(!creg_ack, {what, ": acknowledged twice"});
    endtask

    // ---------------------------------------------------------------- test ----
    reg [31:0] value;
    integer    i, n;

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "cases";
        for (i = 0; i < 8; i = i + 1) params[i] = 64'd0;
        $readmemh({case_dir, "/params.hex"}, params);
        check(params[1] > 0 && params[1] <= 64'h100000 && !$isunknown(params[2]),
              {"no usable case files in ", case_dir});
        if (errors != 0) $fatal(1, "missing cases");
        $readmemh({case_dir, "/sram.hex"}, sram_expected, 0, 2 * params[1] - 1);
        $readmemh({case_dir, "/jump.hex"}, jump_expected);
        $readmemh({case_dir, "/super.hex"}, super_expected);

        // Global reset
        wait_cycles(4);
        #1;
        rst_global = 1'b0;
        rst = 1'b0;
        check(!load_mode && !index_valid && !mode_load_req, "state after global reset");

        if ($test$plusargs("selftest_only")) begin
            bank_a.stall_percent = 0;
            bank_b.stall_percent = 0;
            enter_load_mode();
            bank_a.stuck_on    = 1'b1;
            bank_a.stuck_addr  = 21'h1ABCDE;
            bank_a.stuck_mask  = 72'h1 << 45;
            bank_a.stuck_value = 72'h0;
            // stuck at 0 fails the two elements that expect 1
            run_selftest(2'b01, 21'h1ABCDE, 21'd0, 23'd2, 23'd0);
        end else begin

            // Search mode, load frames and settings refused
            $display("%t search mode refusals", $time);
            run_case("refused");
            expect_reg(COUNTERS + 8'h3C, 32'd3, "LOAD_REFUSED counter");
            check(bank_a.writes == 0 && bank_b.writes == 0, "no write in search mode");
            reg_write(C_A, 32'd5, 2'd1);
            reg_write(TEXT_LENGTH, 32'd5, 2'd1);
            reg_write(CONTROL, 32'd1, 2'd1);
            reg_write(REP_LIMIT, 32'd1234, 2'd0);
            check(rep_limit == 26'd1234, "REP_LIMIT written in search mode");
            reg_write(8'h0C, 32'd0, 2'd2);
            reg_write(8'h05, 32'd0, 2'd2);
            reg_write(CORE_STATUS, 32'd0, 2'd2);
            expect_reg(C_A, 32'd0, "C_A after refused write");

            // Mode request waits for the drain
            $display("%t mode request with traffic in flight", $time);
            intake_empty = 1'b0;
            lanes_idle   = 4'b1011;
            result_empty = 1'b0;
            reg_write(MODE_REQUEST, 32'd1, 2'd0);
            check(mode_load_req, "mode_load_req follows the request");
            wait_cycles(50);
            check(!load_mode, "load mode waits for the intake");
            reg_read(CORE_STATUS, value);
            check(value[2] && !value[0] && !value[3], $sformatf("pending status %h", value));
            reg_write(C_A, 32'd5, 2'd1);
            intake_empty = 1'b1;
            wait_cycles(20);
            check(!load_mode, "load mode waits for the lanes");
            lanes_idle = 4'hF;
            wait_cycles(20);
            check(!load_mode, "load mode waits for the result unit");
            result_empty = 1'b1;
            #1 @(posedge clk) #1 result_empty = 1'b0;
            wait_cycles(20);
            check(!load_mode, "a one-cycle drained view is not enough");
            result_empty = 1'b1;
            n = 0;
            while (!load_mode && n < 20) begin
                @(posedge clk);
                n = n + 1;
            end
            check(load_mode && n >= 3, $sformatf("load mode entered %0d cycles after drain", n));
            reg_read(CORE_STATUS, value);
            check(value[0] && !value[2], $sformatf("status in load mode %h", value));

            // Whole index
            $display("%t index load", $time);
            write_settings();
            check(text_length == params[0][24:0] && c_table[25:0] == params[3][25:0],
                  "settings written in load mode");
            run_case("load");
            compare_images("after load");

            // Close
            $display("%t close", $time);
            run_case("close_bad");
            check(!index_valid, "wrong checksum leaves INDEX_VALID clear");
            run_case("close_good");
            check(index_valid, "matching checksum sets INDEX_VALID");
            expect_reg(CHECKSUM_A_LO, params[2][31:0], "CHECKSUM_A_LO");
            expect_reg(CHECKSUM_A_HI, params[2][63:32], "CHECKSUM_A_HI");
            expect_reg(CHECKSUM_B_LO, params[2][31:0], "CHECKSUM_B_LO");
            expect_reg(CHECKSUM_B_HI, params[2][63:32], "CHECKSUM_B_HI");

            // Bad ranges and lengths
            $display("%t bad frames", $time);
            run_case("bad");
            compare_images("after bad frames");
            check(!index_valid, "a load frame after the close clears INDEX_VALID");
            run_case("close_good");
            check(index_valid, "close sets INDEX_VALID again");

            // Single error corrected in the scan, double error refused
            $display("%t errors in the scan", $time);
            bank_a.mem[77] = bank_a.mem[77] ^ (72'h1 << 20);
            corrected_scan = 0;
            run_case("close_good");
            check(index_valid && corrected_scan == 1,
                  $sformatf("single error corrected, %0d corrected lines", corrected_scan));
            bank_a.mem[77] = bank_a.mem[77] ^ (72'h1 << 20);
            bank_b.mem[1000] = bank_b.mem[1000] ^ 72'h3;
            run_case("close_ecc");
            check(!index_valid, "uncorrectable line leaves INDEX_VALID clear");
            bank_b.mem[1000] = bank_b.mem[1000] ^ 72'h3;
            run_case("close_good");
            check(index_valid, "INDEX_VALID after repair");

            // Core reset in mid-frame, then traffic in the first cycle after it
            $display("%t core reset in mid-frame", $time);
            load_case("interrupt");
            send(100, 10);
            fork
                begin
                    #1;
                    ld_valid = 1'b1;
                    ld_data  = stream[100][31:0];
                    ld_last  = 1'b0;
                    @(posedge clk);
                    #1;
                    rst = 1'b1;
                    ld_valid = 1'b1;
                    repeat (3) @(posedge clk);
                    #1;
                    rst = 1'b0;
                end
                begin
                    events = 21'h0FFFFF;
                    repeat (3) @(posedge clk);
                end
            join
            events = 21'd0;
            check(!index_valid, "interrupted load leaves INDEX_VALID clear");
            check(load_mode && text_length == params[0][24:0], "mode and settings kept through core reset");
            load_case("again");
            fork
                begin
                    ld_valid = 1'b1;
                    ld_data  = stream[0][31:0];
                    ld_last  = stream[0][32];
                    @(negedge clk);
                    check(ld_ready, "header accepted in the first cycle after reset");
                    while (!ld_ready) @(negedge clk);
                    @(posedge clk);
                    #1;
                    ld_valid = 1'b0;
                end
                begin
                    creg_valid = 1'b1;
                    creg_write = 1'b0;
                    creg_addr  = TEXT_LENGTH;
                    @(posedge clk);
                    #1;
                    creg_valid = 1'b0;
                    n = 0;
                    @(negedge clk);
                    while (!creg_ack && n < 8) begin
                        @(negedge clk);
                        n = n + 1;
                    end
                    check(creg_ack && creg_status == 2'd0 && creg_rdata == params[0][31:0],
                          "register read in the first cycle after reset");
                end
            join
            for (i = 0; i < 65535; i = i + 1) stream[i] = stream[i + 1];
            send(1 << 30, 10);
            wait_replies(100000);
            compare_images("after interrupted load");
            check(!index_valid, "INDEX_VALID clear after the interrupted load");
            for (i = 0; i < 20; i = i + 1) begin
                reg_read(COUNTERS + 4 * i, value);
                check(value == 32'd0, $sformatf("counter %0d reads %0d after core reset", i, value));
            end
            run_case("close_good");
            check(index_valid, "close after the interrupted load");

            // Counters
            $display("%t counters", $time);
            for (n = 0; n < 7; n = n + 1) begin
                @(posedge clk);
                #1;
                events = n[0] ? 21'h0AAAAA : 21'h055555;
            end
            @(posedge clk);
            #1;
            events = 21'd0;
            wait_cycles(3);
            for (i = 0; i < 20; i = i + 1) begin
                reg_read(COUNTERS + 4 * i, value);
                check(value == ((i % 2 == 0) ? 32'd4 : 32'd3),
                      $sformatf("counter %0d reads %0d", i, value));
            end
            reg_write(CONTROL, 32'd2, 2'd0);
            for (i = 0; i < 20; i = i + 1) begin
                reg_read(COUNTERS + 4 * i, value);
                check(value == 32'd0, $sformatf("counter %0d reads %0d after clear", i, value));
            end
            reg_write(8'hD0, 32'd0, 2'd2);

            // RESEED and the retry counters, status 2 in the golden build
            $display("%t reseed register and retry counters", $time);
            expect_reseed(3'd0, "RESEED after the global reset");
            for (i = 0; i <= 4; i = i + 1) begin
                reseed_access(1'b1, RESEED_REG, i, 2'd0, 32'd0, $sformatf("RESEED write %0d", i));
                expect_reseed(i, $sformatf("RESEED after writing %0d", i));
            end
            for (i = 5; i <= 7; i = i + 1) begin
                reseed_access(1'b1, RESEED_REG, i, 2'd2, 32'd0, $sformatf("RESEED write %0d", i));
                expect_reseed(3'd4, $sformatf("RESEED after refusing %0d", i));
            end
            reseed_access(1'b1, RESEED_REG, 32'hFFFF_E0F2, 2'd0, 32'd0, "RESEED write with high bits set");
            expect_reseed(3'd2, "RESEED reads the step in bits 12..8");
            core_reset(3);
            expect_reseed(3'd2, "RESEED kept through a core reset");

            pulse_retries(5, 3);
            expect_retry_counts(32'd5, 32'd3, "retry pulses counted");
            reg_write(CONTROL, 32'd2, 2'd0);
            expect_retry_counts(32'd0, 32'd0, "after CONTROL bit 1");
            pulse_retries(2, 7);
            expect_retry_counts(32'd2, 32'd7, "retry pulses counted again");
            core_reset(3);
            expect_retry_counts(32'd0, 32'd0, "after a core reset");
            reseed_access(1'b1, RESEEDS_A, 32'd0, 2'd2, 32'd0, "write to RESEEDS_A");
            reseed_access(1'b1, 8'hD8, 32'd0, 2'd2, 32'd0, "write past the last counter");
            reseed_access(1'b0, 8'hD8, 32'd0, 2'd2, 32'd0, "read past the last counter");
            reseed_access(1'b1, RESEED_REG, 32'd4, 2'd0, 32'd0, "RESEED write 4 before the global reset");

            // Self-test requested while a close scan runs
            $display("%t self-test behind a close", $time);
            fork
                run_case("close_good");
                begin
                    wait_cycles(300);
                    reg_write(CONTROL, 32'd1, 2'd0);
                end
                begin
                    while (!close_done) @(posedge clk);
                    wait_cycles(2);
                    check(!index_valid, "no INDEX_VALID while a self-test waits");
                end
            join
            wait_cycles(2);
            check(!index_valid && !loader_busy,
                  $sformatf("a self-test queued behind a close leaves INDEX_VALID clear (%b %b)",
                            index_valid, loader_busy));

            // Self-test with stuck bits in both banks, then clean
            $display("%t self-test", $time);
            bank_a.stuck_on    = 1'b1;
            bank_a.stuck_addr  = 21'd341;
            bank_a.stuck_mask  = 72'h1 << 37;
            bank_a.stuck_value = 72'h1 << 37;
            bank_b.stuck_on    = 1'b1;
            bank_b.stuck_addr  = 21'd200;
            bank_b.stuck_mask  = 72'h1 << 70;
            bank_b.stuck_value = 72'h0;
            // Stuck at 1 fails the three elements that expect 0, stuck at 0
            // the two that expect 1.
            run_selftest(2'b11, 21'd341, 21'd200, 23'd3, 23'd2);
            bank_a.stuck_on = 1'b0;
            bank_b.stuck_on = 1'b0;
            run_selftest(2'b00, 21'd0, 21'd0, 23'd0, 23'd0);
            n = 0;
            for (i = 0; i < (1 << SELFTEST_WORD_BITS); i = i + 1)
                if (bank_a.mem[i] !== 72'd0 || bank_b.mem[i] !== 72'd0) n = n + 1;
            check(n == 0, $sformatf("%0d words not zero after the self-test", n));
            check(!index_valid, "INDEX_VALID clear after the self-test");

            // Back to search mode
            $display("%t search mode", $time);
            reg_write(MODE_REQUEST, 32'd0, 2'd0);
            n = 0;
            while (load_mode && n < 100) begin
                @(posedge clk);
                n = n + 1;
            end
            check(!load_mode && !mode_load_req, "search mode entered");
            reg_write(SENTINEL, 32'd9, 2'd1);
            reg_write(CONTROL, 32'd1, 2'd1);

            // Global reset clears the kept state
            @(posedge clk);
            #1;
            rst_global = 1'b1;
            rst = 1'b1;
            wait_cycles(3);
            #1;
            rst_global = 1'b0;
            rst = 1'b0;
            check(!index_valid && !load_mode && text_length == 25'd0 && c_table == 104'd0 &&
                  rep_limit == 26'd64, "global reset clears settings");
            expect_reseed(3'd0, "RESEED after a global reset");

            // Register requests meeting a core reset
            $display("%t register requests across a core reset", $time);
            creg_across_reset(1'b1, C_A, 32'd5, 0, 5, 2'd1, 32'd0, "refused setting write");
            creg_across_reset(1'b1, 8'h0C, 32'd5, 1, 5, 2'd2, 32'd0, "write to an unassigned offset");
            creg_across_reset(1'b1, REP_LIMIT, 32'd99, 0, 5, 2'd0, 32'd0, "REP_LIMIT write");
            check(rep_limit == 26'd99, "REP_LIMIT write across a core reset took effect");
            creg_across_reset(1'b1, C_A, 32'd5, 0, 1, 2'd1, 32'd0, "refused write, one reset cycle");
            creg_across_reset(1'b0, REP_LIMIT, 32'd0, 0, 5, 2'd1, 32'd0, "read, reset at once");
            creg_across_reset(1'b0, REP_LIMIT, 32'd0, 1, 5, 2'd1, 32'd0, "read, reset a cycle later");
            creg_across_reset(1'b0, REP_LIMIT, 32'd0, 0, 1, 2'd1, 32'd0, "read, one reset cycle");
            expect_reg(C_A, 32'd0, "C_A after the refused write");

            // Lines and tables survive a global reset, the settings do not,
            // so a close with only TEXT_LENGTH written again must not match.
            $display("%t close with the settings lost", $time);
            enter_load_mode();
            reg_write(TEXT_LENGTH, params[0][31:0], 2'd0);
            run_case("load");
            compare_images("reload after the global reset");
            i = bank_a.quiet_reads;
            run_case("close_settings");
            check(!index_valid, "close without C, SENTINEL leaves INDEX_VALID clear");
            check(bank_a.quiet_reads == i, "scan reads are counted reads");
            write_settings();
            run_case("close_good");
            check(index_valid, "close with every setting sets INDEX_VALID");

            // A setting written after a close clears INDEX_VALID, and one
            // written while the loader is busy is refused.
            reg_write(SENTINEL, params[4][31:0], 2'd0);
            check(!index_valid, "a setting write clears INDEX_VALID");
            fork
                run_case("close_good");
                begin
                    while (!loader_busy) @(posedge clk);
                    wait_cycles(200);
                    reg_write(C_A, 32'd77, 2'd1);
                    reg_write(REP_LIMIT, 32'd64, 2'd0);
                end
            join
            check(index_valid && c_table[25:0] == params[3][25:0],
                  "setting write refused during the scan, close matches");

            // A scan with both banks always ready reads one line per cycle.
            $display("%t close without stalls", $time);
            bank_a.stall_percent = 0;
            bank_b.stall_percent = 0;
            wait_cycles(2);
            longest_read_run = 0;
            run_case("close_good");
            check(index_valid && longest_read_run == (text_length >> 5) + 1,
                  $sformatf("scan without stalls: %0d reads in one run, expected %0d",
                            longest_read_run, (text_length >> 5) + 1));
        end

        wait_cycles(10);
        check(bank_a.protocol_errors == 0 && bank_b.protocol_errors == 0 &&
              tables.protocol_errors == 0, "port protocol");
        if (errors == 0) begin
            $display("TB RESULT: PASS (%0d checks)", checks);
            $finish;
        end else begin
            $display("TB RESULT: FAIL (%0d of %0d checks failed)", errors, checks);
            $fatal(1, "failed");
        end
    end

    // ------------------------------------------------------------ read runs ----
    integer read_run         = 0;
    integer longest_read_run = 0;

    always @(posedge clk)
        if (mnt_valid_a && mnt_ready_a && !mnt_write_a && mnt_valid_b && mnt_ready_b) begin
            read_run <= read_run + 1;
            if (read_run + 1 > longest_read_run)
                longest_read_run <= read_run + 1;
        end else begin
            read_run <= 0;
        end

    // ------------------------------------------------------------ watchdog ----
    // Several waits on ld_ready, close_done and loader_busy have no bound of
    // their own, so a stalled loader ends the run here with a failure line.
    localparam integer STALL_CYCLES = 100000;
    localparam real    RUN_LIMIT_NS = 1.0e8 + 60.0 * 15.0 * (2.0 ** SELFTEST_WORD_BITS);

    integer idle_cycles = 0;

    always @(posedge clk) begin
        if (rst || (ld_valid && ld_ready) || (mnt_valid_a && mnt_ready_a) ||
                (mnt_valid_b && mnt_ready_b) || mnt_rsp_valid_a || mnt_rsp_valid_b ||
                tbl_valid || creg_ack || (reply_valid && reply_ready))
            idle_cycles <= 0;
        else
            idle_cycles <= idle_cycles + 1;
        if (idle_cycles == STALL_CYCLES) begin
            $display("%t ERROR: watchdog, no transfer at any port for %0d cycles", $time,
                     STALL_CYCLES);
            $display("TB RESULT: FAIL (watchdog)");
            $fatal(1, "watchdog");
        end
    end

    initial begin
        #(RUN_LIMIT_NS);
        $display("%t ERROR: watchdog, run longer than %0.0f ns", $time, RUN_LIMIT_NS);
        $display("TB RESULT: FAIL (watchdog)");
        $fatal(1, "watchdog");
    end
endmodule
