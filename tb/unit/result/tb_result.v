// ============================================================================
// tb_result.v : self-checking testbench for fmi_result
// ============================================================================
`timescale 1ns/1ps
`include "fmi_defs.vh"

module tb_result;

    parameter  RESEED             = 0;
    localparam FLUSH_CYCLES       = 256;
    localparam FRAME_RECORDS      = 45;
    localparam FRAME_RECORDS_LONG = 30;
    localparam RING          = 1024;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // DUT
    // ------------------------------------------------------------------------

    reg          rst;
    reg          adm_valid;
    reg  [7:0]   adm_slot;
    reg  [31:0]  adm_id;
    reg  [4:0]   res_valid;
    wire [4:0]   res_ready;
    reg  [39:0]  res_slot;
    reg  [79:0]  res_status;
    reg  [79:0]  res_lines;
    reg  [389:0] res_top;
    reg  [389:0] res_bot;
    reg  [599:0] res_reseed;
    reg          reseed_level;
    wire         release_pulse;
    wire         empty;
    reg  [31:0]  credit_limit;
    reg          probe_req;
    reg          reply_valid;
    wire         reply_ready;
    reg  [7:0]   reply_type;
    reg  [7:0]   reply_status;
    reg  [15:0]  reply_seq;
    reg  [31:0]  reply_arg;
    reg  [127:0] reply_body;
    reg  [2:0]   reply_body_words;
    wire [31:0]  tx_data;
    wire         tx_last;
    wire         tx_valid;
    reg          tx_ready_drive;
    wire         tx_ready;
    wire         ev_result_frame;
    wire         ev_reply_frame;

    fmi_result #(.FLUSH_CYCLES(FLUSH_CYCLES), .FRAME_RECORDS(FRAME_RECORDS),
                 .FRAME_RECORDS_LONG(FRAME_RECORDS_LONG), .RESEED(RESEED)) dut (
        .clk(clk), .rst(rst),
        .adm_valid(adm_valid), .adm_slot(adm_slot), .adm_id(adm_id),
        .res_valid(res_valid), .res_ready(res_ready), .res_slot(res_slot),
        .res_status(res_status), .res_lines(res_lines), .res_top(res_top), .res_bot(res_bot),
        .res_reseed(res_reseed), .reseed_level(reseed_level),
        .release_pulse(release_pulse), .empty(empty),
        .credit_limit(credit_limit), .probe_req(probe_req),
        .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_type(reply_type),
        .reply_status(reply_status), .reply_seq(reply_seq), .reply_arg(reply_arg),
        .reply_body(reply_body), .reply_body_words(reply_body_words),
        .tx_data(tx_data), .tx_last(tx_last), .tx_valid(tx_valid), .tx_ready(tx_ready),
        .ev_result_frame(ev_result_frame), .ev_reply_frame(ev_reply_frame)
    );

    // ------------------------------------------------------------------------
    // Pseudo-random source
    // ------------------------------------------------------------------------

    reg [31:0] rng;

    function [31:0] xorshift;
        input [31:0] x;
        reg   [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    task next_random;
        output [31:0] value;
        begin
            rng   = xorshift(rng);
            value = rng;
        end
    endtask

    // expected record fields, derived from the read number
    function [31:0] mix;
        input [31:0] n;
        input [31:0] salt;
        begin
            mix = xorshift(xorshift(n * 32'h9E3779B1 + salt) + 32'h7F4A7C15);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard state
    // ------------------------------------------------------------------------

    integer errors;
    integer cycle;

    // reads by admission number
    reg [31:0] read_id     [0:RING-1];
    reg        read_long   [0:RING-1];
    integer    read_writer [0:RING-1];
    reg        read_done   [0:RING-1];
    integer    slot_read   [0:255];
    reg        slot_ready_to_finish [0:255];
    integer    admitted;
    integer    released;
    integer    sent;
    integer    outstanding;

    // writer queues of slots
    integer    queue      [0:4][0:255];
    integer    queue_head [0:4];
    integer    queue_tail [0:4];

    // loader replies in flight
    reg [7:0]   expected_reply_type   [0:15];
    reg [7:0]   expected_reply_status [0:15];
    reg [15:0]  expected_reply_seq    [0:15];
    reg [31:0]  expected_reply_arg    [0:15];
    reg [127:0] expected_reply_body   [0:15];
    reg [2:0]   expected_reply_words  [0:15];
    integer     reply_put;
    integer     reply_get;
    integer     reply_number;

    // stream parser
    localparam P_HEAD0 = 0, P_RESULT_HEAD1 = 1, P_RECORD = 2, P_REPLY_HEAD1 = 3, P_REPLY_BODY = 4;
    integer    parse_state;
    integer    parse_left;
    integer    parse_word;
    integer    parse_words;
    integer    expected_frame_seq;
    integer    result_frames;
    integer    reply_frames;
    integer    result_events;
    integer    reply_events;
    integer    records_sent;
    integer    last_frame_count;
    reg [7:0]  last_frame_type;
    integer    last_frame_open_cycle;
    integer    empty_frames;
    integer    frame_gaps;
    reg        in_frame;
    reg [31:0] limit_at_load;
    integer    parse_record_words;
    integer    long_frames;
    integer    long_records;

    // stimulus controls
    integer    admit_pending;
    integer    reply_pending;
    integer    reply_words_request;
    integer    stall_left;
    reg        tx_ready_level;
    reg        random_mode;
    integer    random_stall_left;
    integer    reset_left;
    reg        first_after_reset;
    reg        second_after_reset;
    integer    mark_slot;
    reg        auto_finish;
    reg        verbose;
    reg        probe_request;
    integer    reset_edges;

    // kind level as the intake drives it, and the last word of each frame
    // held in the output register for stall_last cycles
    reg        level_request;
    reg        level_random;
    reg        empty_q;
    integer    since_admission;
    integer    stall_last;
    integer    last_held;
    wire       last_hold = stall_last > 0 && tx_valid && tx_last && parse_state == P_RECORD
                           && last_held < stall_last;

    assign tx_ready = tx_ready_drive && !last_hold;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    task clear_model;
        integer i;
        begin
            admitted    = 0;
            released    = 0;
            sent        = 0;
            outstanding = 0;
            for (i = 0; i < 256; i = i + 1) begin
                slot_read[i] = -1;
                slot_ready_to_finish[i] = 1'b0;
            end
            for (i = 0; i < RING; i = i + 1)
                read_done[i] = 1'b0;
            for (i = 0; i < 5; i = i + 1) begin
                queue_head[i] = 0;
                queue_tail[i] = 0;
            end
            reply_put          = 0;
            reply_get          = 0;
            parse_state        = P_HEAD0;
            expected_frame_seq = 0;
            reseed_level      <= 1'b0;
            level_request      = 1'b0;
            empty_q            = 1'b1;
            since_admission    = 2;
            result_frames      = 0;
            reply_frames       = 0;
            result_events      = 0;
            reply_events       = 0;
            in_frame           = 1'b0;
        end
    endtask

    // Queue up to count finished reads on a writer; order 0 oldest first,
    // 1 newest first, 2 random. Writer -1 picks a writer per read.
    task finish_reads;
        input integer count;
        input integer order;
        input integer writer;
        integer n, i, pick, w, candidates;
        reg [31:0] r;
        begin
            for (n = 0; n < count; n = n + 1) begin
                candidates = 0;
                for (i = released; i < admitted; i = i + 1)
                    if (slot_ready_to_finish[i % 256])
                        candidates = candidates + 1;
                if (candidates != 0) begin
                    pick = -1;
                    if (order == 0) begin
                        for (i = admitted - 1; i >= released; i = i - 1)
                            if (slot_ready_to_finish[i % 256]) pick = i;
                    end else if (order == 1) begin
                        for (i = released; i < admitted; i = i + 1)
                            if (slot_ready_to_finish[i % 256]) pick = i;
                    end else begin
                        next_random(r);
                        candidates = r % candidates;
                        for (i = released; i < admitted; i = i + 1)
                            if (slot_ready_to_finish[i % 256]) begin
                                if (candidates == 0) pick = i;
                                candidates = candidates - 1;
                            end
                    end
                    if (writer < 0) begin
                        next_random(r);
                        w = r % 5;
                    end else begin
                        w = writer;
                    end
                    slot_ready_to_finish[pick % 256] = 1'b0;
                    read_writer[pick % RING] = w;
                    queue[w][queue_tail[w] % 256] = pick % 256;
                    queue_tail[w] = queue_tail[w] + 1;
                end
            end
        end
    endtask

    task drive_writer;
        input integer w;
        integer s, n;
        reg [31:0] status, lines, top0, top1, top2, bot0, bot1, bot2;
        begin
            if (queue_head[w] != queue_tail[w]) begin
                s = queue[w][queue_head[w] % 256];
                n = slot_read[s];
                status = mix(n, 1);
                lines  = mix(n, 2);
                top0   = mix(n, 3);
                top1   = mix(n, 4);
                top2   = mix(n, 5);
                bot0   = mix(n, 6);
                bot1   = mix(n, 7);
                bot2   = mix(n, 8);
                res_valid[w]            <= 1'b1;
                res_slot[w*8 +: 8]      <= s;
                res_status[w*16 +: 16]  <= status[15:0];
                res_lines[w*16 +: 16]   <= lines[15:0];
                res_top[w*78 +: 78]     <= {top2[25:0], top1[25:0], top0[25:0]};
                res_bot[w*78 +: 78]     <= {bot2[25:0], bot1[25:0], bot0[25:0]};
                res_reseed[w*120 +: 120] <= reseed_fields(n, w);
            end else begin
                res_valid[w] <= 1'b0;
            end
        end
    endtask

    // Seed lanes drive the reseeded slots, whole-read lanes and the intake zeros.
    function [119:0] reseed_fields;
        input integer n;
        input integer w;
        reg [127:0] words;
        begin
            words = {mix(n, 9), mix(n, 10), mix(n, 11), mix(n, 12)};
            if (w == 1 || w == 3)
                reseed_fields = words[119:0];
            else
                reseed_fields = 120'd0;
        end
    endfunction

    function [31:0] expected_word;
        input integer n;
        input integer k;
        reg [31:0]  status, lines;
        reg [119:0] fields;
        begin
            status = mix(n, 1);
            lines  = mix(n, 2);
            fields = reseed_fields(n, read_writer[n % RING]);
            case (k)
                8:  expected_word = {3'd0, fields[54:52], fields[25:0]};
                9:  expected_word = {1'd0, fields[59:55], fields[51:26]};
                10: expected_word = {3'd0, fields[114:112], fields[85:60]};
                11: expected_word = {1'd0, fields[119:115], fields[111:86]};
                0: expected_word = read_id[n % RING];
                1: expected_word = {status[15:0], lines[15:0]};
                2: expected_word = mix(n, 3) & 32'h3FFFFFF;
                3: expected_word = mix(n, 6) & 32'h3FFFFFF;
                4: expected_word = mix(n, 4) & 32'h3FFFFFF;
                5: expected_word = mix(n, 7) & 32'h3FFFFFF;
                6: expected_word = mix(n, 5) & 32'h3FFFFFF;
                default: expected_word = mix(n, 8) & 32'h3FFFFFF;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stream parser, one accepted word
    // ------------------------------------------------------------------------

    task parse_word_in;
        input [31:0] data;
        input        last;
        integer k;
        begin
            case (parse_state)
                P_HEAD0: begin
                    if (last) fail("header word 0 marked last");
                    if (data[31:24] == `FMI_T_RESULT_BATCH || data[31:24] == `FMI_T_RESULT_RESEED) begin
                        if (data[31:24] == `FMI_T_RESULT_RESEED) begin
                            if (RESEED == 0) fail("RESULT_RESEED frame from a build without reseeding");
                            if (data[23:16] == 8'd0) fail("RESULT_RESEED frame without records");
                            if (data[23:16] > FRAME_RECORDS_LONG) fail("RESULT_RESEED frame holds more than 30 records");
                            long_frames = long_frames + 1;
                        end
                        if (data[23:16] > FRAME_RECORDS) fail("frame holds more than 45 records");
                        if (data[23:16] != 8'd0 && sent < admitted &&
                            (data[31:24] == `FMI_T_RESULT_RESEED) != read_long[sent % RING])
                            fail("frame type differs from the kind of its records");
                        if (data[15:0] != expected_frame_seq[15:0]) fail("result frame seq out of step");
                        expected_frame_seq = expected_frame_seq + 1;
                        parse_left  = data[23:16];
                        last_frame_count = parse_left;
                        last_frame_type  = data[31:24];
                        if (verbose) $display("cycle %0d: result frame %0d with %0d records", cycle, data[15:0], parse_left);
                        if (parse_left == 0) empty_frames = empty_frames + 1;
                        parse_state = P_RESULT_HEAD1;
                    end else begin
                        if (reply_get == reply_put) fail("reply frame with no reply offered");
                        k = reply_get % 16;
                        if (data != {expected_reply_type[k], expected_reply_status[k], expected_reply_seq[k]})
                            fail("reply header word 0 wrong");
                        parse_state = P_REPLY_HEAD1;
                    end
                end
                P_RESULT_HEAD1: begin
                    if (data != limit_at_load) fail("arg is not the limit at header time");
                    if (last != (parse_left == 0)) fail("last flag wrong on result header");
                    parse_word  = 0;
                    if (parse_left == 0) begin
                        parse_state   = P_HEAD0;
                        result_frames = result_frames + 1;
                    end else begin
                        parse_state = P_RECORD;
                    end
                end
                P_RECORD: begin
                    if (sent >= released) fail("record sent before its slot was released");
                    if (data != expected_word(sent, parse_word)) begin
                        fail("record word differs from the read's result");
                        if (verbose) $display("       read %0d word %0d got %h expected %h",
                                              sent, parse_word, data, expected_word(sent, parse_word));
                    end
                    parse_record_words = read_long[sent % RING] ? 12 : 8;
                    if (parse_word == parse_record_words - 1) begin
                        if (read_long[sent % RING]) long_records = long_records + 1;
                        sent        = sent + 1;
                        records_sent = records_sent + 1;
                        parse_left  = parse_left - 1;
                        parse_word  = 0;
                        if (last != (parse_left == 0)) fail("last flag wrong on record");
                        if (parse_left == 0) begin
                            parse_state   = P_HEAD0;
                            result_frames = result_frames + 1;
                        end
                    end else begin
                        if (last) fail("last flag inside a record");
                        parse_word = parse_word + 1;
                    end
                end
                P_REPLY_HEAD1: begin
                    k = reply_get % 16;
                    if (data != expected_reply_arg[k]) fail("reply arg wrong");
                    parse_words = (expected_reply_words[k] > 4) ? 4 : expected_reply_words[k];
                    parse_word  = 0;
                    if (last != (parse_words == 0)) fail("last flag wrong on reply header");
                    if (parse_words == 0) begin
                        parse_state  = P_HEAD0;
                        reply_get    = reply_get + 1;
                        reply_frames = reply_frames + 1;
                    end else begin
                        parse_state = P_REPLY_BODY;
                    end
                end
                default: begin
                    k = reply_get % 16;
                    if (data != expected_reply_body[k][127 - 32 * parse_word -: 32]) fail("reply body word wrong");
                    parse_word = parse_word + 1;
                    if (last != (parse_word == parse_words)) fail("last flag wrong on reply body");
                    if (parse_word == parse_words) begin
                        parse_state  = P_HEAD0;
                        reply_get    = reply_get + 1;
                        reply_frames = reply_frames + 1;
                    end
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // One clock of the environment
    // ------------------------------------------------------------------------

    integer    w;
    reg [31:0] r;
    reg        admit_now;
    reg [31:0] level_draw;

    always @(posedge clk) begin
        cycle = cycle + 1;

        // ports quiet in reset
        if (rst) begin
            if (res_ready != 5'd0)  fail("res_ready asserted in reset");
            if (reply_ready)        fail("reply_ready asserted in reset");
            if (tx_valid)           fail("tx_valid asserted in reset");
            if (release_pulse && reset_edges > 0) fail("release pulse after the first reset edge");
            reset_edges = reset_edges + 1;
            in_frame    = 1'b0;
        end else begin
            reset_edges = 0;
            // strobes
            if (ev_result_frame) result_events = result_events + 1;
            if (ev_reply_frame)  reply_events  = reply_events + 1;

            // tx stream
            if (last_hold)
                last_held = last_held + 1;
            else if (tx_valid && tx_ready)
                last_held = 0;
            if (tx_valid && tx_ready) begin
                parse_word_in(tx_data, tx_last);
                in_frame = !tx_last;
            end else if (in_frame && !tx_valid) begin
                frame_gaps = frame_gaps + 1;
            end
            if (!tx_valid || tx_ready)
                limit_at_load = credit_limit;

            // release in order
            if (release_pulse) begin
                if (released >= admitted) fail("release with no read held");
                else if (!read_done[released % RING]) fail("release before the head result was written");
                released = released + 1;
            end

            // result handshakes
            if ((res_ready & ~res_valid) != 5'd0) fail("res_ready to an idle writer");
            if (res_ready != 5'd0 && (res_ready & (res_ready - 5'd1)) != 5'd0) fail("res_ready not one-hot");
            for (w = 0; w < 5; w = w + 1)
                if (res_valid[w] && res_ready[w]) begin
                    read_done[slot_read[res_slot[w*8 +: 8]] % RING] = 1'b1;
                    queue_head[w] = queue_head[w] + 1;
                end

            // replies
            if (reply_ready) begin
                if (!reply_valid) fail("reply_ready without a reply");
                reply_valid <= 1'b0;
            end

            if (empty && ((admitted - (adm_valid ? 1 : 0)) != (released + (release_pulse ? 1 : 0)) || tx_valid))
                fail("empty while a read or word is held");
        end

        // ---------------------------------------------------------- drive ---
        next_random(r);
        credit_limit <= credit_limit + r[1:0];

        // rst stays high for reset_left cycles
        if (reset_left > 0) begin
            if (rst)
                reset_left = reset_left - 1;
            rst        <= 1'b1;
            adm_valid  <= 1'b0;
            probe_req  <= 1'b0;
            tx_ready_drive <= r[2];

            // offer everything; nothing may be taken while in reset
            res_valid   <= 5'b11111;
            res_slot    <= {r[7:0], r[15:8], r[23:16], r[31:24], r[7:0]};
            reply_valid <= 1'b1;
            if (reset_left == 0) begin
                rst               <= 1'b0;
                res_valid         <= 5'd0;
                reply_valid       <= 1'b0;
                clear_model;
                mark_slot         = -1;
                first_after_reset = 1'b1;
            end
        end

        // The edge that ends reset already drives the first cycle after it.
        if (reset_left == 0) begin
            // a read may finish from the cycle after its admission
            if (mark_slot >= 0) begin
                slot_ready_to_finish[mark_slot] = 1'b1;
                if (auto_finish) finish_reads(1, 1, -1);
            end
            mark_slot = -1;

            // admission
            next_random(r);
            admit_now = (admit_pending > 0 || (random_mode && r[3:0] < 5) || first_after_reset)
                        && (outstanding - (release_pulse ? 1 : 0)) < 256;

            // The intake changes the level on the edge of an admission, once
            // its registered copy of empty is high and two cycles passed
            // without an admission.
            // drawn only when asked for, so that the other cases keep their sequence
            if (level_random)
                next_random(level_draw);
            if (level_random && random_mode && level_draw[11:0] == 0 && level_request == reseed_level)
                level_request = !level_request;
            if (level_request != reseed_level) begin
                if (empty_q && since_admission >= 2 && !first_after_reset) begin
                    if (parse_state != P_HEAD0 || sent != admitted || tx_valid)
                        fail("kind level changed with a frame open");
                    reseed_level <= level_request;
                end else begin
                    admit_now = 1'b0;
                end
            end
            since_admission = admit_now ? 0 : since_admission + 1;
            empty_q = empty;
            outstanding = outstanding + (admit_now ? 1 : 0) - ((release_pulse && !rst) ? 1 : 0);
            adm_valid <= admit_now;
            if (admit_now) begin
                next_random(r);
                adm_slot <= admitted % 256;
                adm_id   <= r;
                read_id[admitted % RING]   = r;
                read_long[admitted % RING] = RESEED != 0 && level_request;
                read_done[admitted % RING] = 1'b0;
                slot_read[admitted % 256]  = admitted;
                mark_slot = admitted % 256;
                if (admit_pending > 0) admit_pending = admit_pending - 1;
                admitted = admitted + 1;
            end

            // finish reads admitted in earlier cycles
            if (random_mode) begin
                next_random(r);
                if (r[4:0] < 6) finish_reads(1, 2, -1);
            end
            if (second_after_reset) finish_reads(1, 0, 4);

            for (w = 0; w < 5; w = w + 1) begin
                next_random(r);
                if (!res_valid[w] || res_ready[w]) begin
                    if (!random_mode || r[1:0] != 0)
                        drive_writer(w);
                    else
                        res_valid[w] <= 1'b0;
                end
            end

            // tx back-pressure
            next_random(r);
            if (stall_left > 0) begin
                stall_left = stall_left - 1;
                tx_ready_drive <= 1'b0;
            end else if (random_mode) begin
                if (random_stall_left > 0) begin
                    random_stall_left = random_stall_left - 1;
                    tx_ready_drive <= 1'b0;
                end else begin
                    if (r[9:0] == 0) random_stall_left = 2000 + r[21:10];
                    tx_ready_drive <= r[12:11] != 0;
                end
            end else begin
                tx_ready_drive <= tx_ready_level;
            end

            // probes and replies
            next_random(r);
            probe_req <= first_after_reset || probe_request || (random_mode && r[8:0] == 0);
            probe_request = 1'b0;
            if ((!reply_valid || reply_ready || first_after_reset)
                && (reply_pending > 0 || first_after_reset || (random_mode && r[15:10] == 0))) begin
                next_random(r);
                reply_valid      <= 1'b1;
                reply_type       <= 8'h90 + r[1:0];
                reply_status     <= r[10:8];
                reply_seq        <= reply_number;
                reply_arg        <= xorshift(r);
                reply_body       <= {xorshift(r + 1), xorshift(r + 2), xorshift(r + 3), xorshift(r + 4)};
                reply_body_words <= (reply_words_request >= 0) ? reply_words_request : r[31:29];
                record_reply(r);
                if (reply_pending > 0) reply_pending = reply_pending - 1;
            end

            second_after_reset = first_after_reset;
            first_after_reset  = 1'b0;
        end
    end

    task record_reply;
        input [31:0] r;
        integer k;
        begin
            k = reply_put % 16;
            expected_reply_type[k]   = 8'h90 + r[1:0];
            expected_reply_status[k] = r[10:8];
            expected_reply_seq[k]    = reply_number;
            expected_reply_arg[k]    = xorshift(r);
            expected_reply_body[k]   = {xorshift(r + 1), xorshift(r + 2), xorshift(r + 3), xorshift(r + 4)};
            expected_reply_words[k]  = (reply_words_request >= 0) ? reply_words_request : r[31:29];
            reply_put    = reply_put + 1;
            reply_number = reply_number + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Case script
    // ------------------------------------------------------------------------

    task wait_cycles;
        input integer n;
        integer j;
        begin
            for (j = 0; j < n; j = j + 1)
                @(posedge clk);
        end
    endtask

    // wait until every admitted read and reply has left on the stream
    task wait_idle;
        input integer limit;
        integer j;
        begin
            j = 0;
            while (j < limit && !(empty && sent == admitted && reply_get == reply_put
                                  && !reply_valid && parse_state == P_HEAD0 && admit_pending == 0)) begin
                @(posedge clk);
                j = j + 1;
            end
            if (j == limit) fail("unit did not drain");
        end
    endtask

    reg [8*32-1:0]  command;
    integer         file;
    integer         fields;
    integer         a, b, c;
    integer         character;
    integer         commands;
    integer         checks;
    integer         sign;
    integer         value;

    // One case line: a command word and up to three signed integers. A
    // hand-made reader keeps the parse the same in Icarus and Verilator.
    task read_line;
        integer field;
        reg     in_token;
        begin
            command  = 0;
            a = 0; b = 0; c = 0;
            fields   = 0;
            field    = 0;
            in_token = 1'b0;
            sign     = 1;
            value    = 0;
            character = $fgetc(file);
            while (character != -1 && character != 10) begin
                if (character == " " || character == 9 || character == 13) begin
                    if (in_token) begin
                        if (field == 1) a = sign * value;
                        if (field == 2) b = sign * value;
                        if (field == 3) c = sign * value;
                        field    = field + 1;
                        in_token = 1'b0;
                    end
                end else begin
                    if (!in_token) begin
                        in_token = 1'b1;
                        sign     = 1;
                        value    = 0;
                        fields   = field + 1;
                    end
                    if (field == 0)
                        command = {command[8*31-1:0], character[7:0]};
                    else if (character == "-")
                        sign = -1;
                    else
                        value = value * 10 + (character - "0");
                end
                character = $fgetc(file);
            end
            if (in_token) begin
                if (field == 1) a = sign * value;
                if (field == 2) b = sign * value;
                if (field == 3) c = sign * value;
            end
            if (is_comment(command))
                command = "#";
        end
    endtask

    function is_comment;
        input [8*32-1:0] word;
        integer j;
        begin
            is_comment = 1'b0;
            for (j = 31; j >= 0; j = j - 1)
                if (word[8*j +: 8] != 0) begin
                    is_comment = word[8*j +: 8] == "#";
                    j = -1;
                end
        end
    endfunction
    integer         start_cycle;
    integer         frames_before;
    integer         j;
    reg [8*256-1:0] case_file;

    initial begin
        errors = 0;
        cycle = 0;
        rng = 32'h1234_5678;
        if ($value$plusargs("seed=%d", a)) rng = a ^ 32'h5A5A_0F0F;
        if (rng == 0) rng = 1;
        reply_number = 0;
        records_sent = 0;
        empty_frames = 0;
        frame_gaps = 0;
        admit_pending = 0;
        reply_pending = 0;
        reply_words_request = -1;
        stall_left = 0;
        random_stall_left = 0;
        tx_ready_level = 1'b1;
        random_mode = 1'b0;
        first_after_reset = 1'b0;
        second_after_reset = 1'b0;
        mark_slot = -1;
        auto_finish = 1'b0;
        verbose = $test$plusargs("verbose");
        probe_request = 1'b0;
        commands = 0;
        checks = 0;
        reset_edges = 0;
        limit_at_load = 0;
        rst = 1'b1;
        adm_valid = 1'b0; adm_slot = 0; adm_id = 0;
        res_valid = 5'd0; res_slot = 0; res_status = 0; res_lines = 0; res_top = 0; res_bot = 0;
        credit_limit = 32'd16384;
        probe_req = 1'b0;
        reply_valid = 1'b0; reply_type = 0; reply_status = 0; reply_seq = 0; reply_arg = 0;
        reply_body = 0; reply_body_words = 0;
        tx_ready_drive = 1'b1;
        res_reseed = 600'd0;
        level_random = 1'b0;
        stall_last = 0;
        last_held = 0;
        long_frames = 0;
        long_records = 0;
        for (a = 0; a < RING; a = a + 1) begin
            read_long[a] = 1'b0;
            read_writer[a] = 0;
        end
        clear_model;
        reset_left = 4;
        wait_cycles(6);

        if (!$value$plusargs("case=%s", case_file)) begin
            $display("ERROR: no +case=FILE given");
            $finish;
        end
        file = $fopen(case_file, "r");
        if (file == 0) begin
            $display("ERROR: cannot open case file");
            $finish;
        end

        while (!$feof(file)) begin
            read_line;
            if (fields <= 0 || command == "#") begin
                // comment or blank line
            end else begin
                commands = commands + 1;
            end

            if (fields <= 0 || command == "#") begin
            end else if (command == "admit") begin
                admit_pending = admit_pending + a;
                while (admit_pending > 0) @(posedge clk);
            end else if (command == "queue") begin
                admit_pending = admit_pending + a;
            end else if (command == "expect_admitted") begin
                checks = checks + 1;
                if (admitted != a) begin
                    fail("admitted count differs");
                    $display("       admitted %0d, expected %0d", admitted, a);
                end
            end else if (command == "finish") begin
                // count, order (0 oldest, 1 newest, 2 random), writer (-1 any)
                wait_cycles(2);
                finish_reads(a, b, c);
            end else if (command == "wait") begin
                wait_cycles(a);
            end else if (command == "stall") begin
                stall_left = a;
            end else if (command == "level") begin
                level_request = a;
                j = 0;
                while (reseed_level != a && j < 200000) begin
                    @(posedge clk);
                    j = j + 1;
                end
                if (reseed_level != a) fail("kind level did not change");
            end else if (command == "level_random") begin
                level_random = a;
            end else if (command == "stall_last") begin
                stall_last = a;
            end else if (command == "expect_last_type") begin
                checks = checks + 1;
                if (last_frame_type != a) begin
                    fail("result frame of the wrong type");
                    $display("       got %h, expected %h", last_frame_type, a);
                end
            end else if (command == "expect_long_records") begin
                checks = checks + 1;
                if (long_records != a) begin
                    fail("long record count differs");
                    $display("       got %0d long records, expected %0d", long_records, a);
                end
            end else if (command == "tx_ready") begin
                tx_ready_level = a;
            end else if (command == "probe") begin
                probe_request = 1'b1;
                while (probe_request) @(posedge clk);
            end else if (command == "reply") begin
                reply_words_request = a;
                reply_pending = reply_pending + 1;
                while (reply_pending > 0) @(posedge clk);
                reply_words_request = -1;
            end else if (command == "reset") begin
                reset_left = a;
                while (reset_left > 0) @(posedge clk);
                @(posedge clk);
            end else if (command == "random") begin
                random_mode = 1'b1;
                wait_cycles(a);
                random_mode = 1'b0;
                stall_left = 0;
                random_stall_left = 0;
                finish_reads(256, 0, -1);
            end else if (command == "expect_idle") begin
                checks = checks + 1;
                finish_reads(256, 0, -1);
                auto_finish = 1'b1;
                wait_idle(a > 0 ? a : 200000);
                auto_finish = 1'b0;
                wait_cycles(2);
                if (result_events != result_frames || reply_events != reply_frames) begin
                    fail("frame strobes differ from frames sent");
                    $display("       strobes %0d and %0d, frames %0d and %0d",
                             result_events, reply_events, result_frames, reply_frames);
                end
            end else if (command == "expect_frame") begin
                checks = checks + 1;
                // next result frame opens within a..b cycles and holds c records
                start_cycle = cycle;
                frames_before = expected_frame_seq;
                while (expected_frame_seq == frames_before && cycle - start_cycle <= b) @(posedge clk);
                if (expected_frame_seq == frames_before) fail("expected result frame did not come");
                else begin
                    if (cycle - start_cycle < a) fail("result frame came too early");
                    if (c >= 0 && last_frame_count != c) begin
                        fail("result frame holds the wrong record count");
                        $display("       got %0d records, expected %0d", last_frame_count, c);
                    end
                end
            end else if (command == "expect_no_gaps") begin
                checks = checks + 1;
                if (frame_gaps != 0) fail("stream paused inside a frame with tx_ready high");
            end else if (command == "expect_release") begin
                checks = checks + 1;
                if (released != a) begin
                    fail("release count differs");
                    $display("       released %0d, expected %0d", released, a);
                end
            end else begin
                $display("ERROR: unknown case command %0s", command);
                errors = errors + 1;
            end
        end
        $fclose(file);
        if (commands == 0 || checks == 0) begin
            $display("ERROR: case ran %0d commands and %0d checks", commands, checks);
            errors = errors + 1;
        end

        $display("admitted %0d, records %0d (long %0d), result frames %0d (empty %0d, long %0d), reply frames %0d, cycles %0d",
                 admitted, records_sent, long_records, expected_frame_seq, empty_frames, long_frames,
                 reply_number, cycle);
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d error(s)", errors);
        $finish;
    end

endmodule
