// ============================================================================
// fmi_result.v : reorder buffer, in-order release and frame builder
// ============================================================================
`include "fmi_defs.vh"

module fmi_result #(
    parameter FLUSH_CYCLES       = 256,
    parameter FRAME_RECORDS      = 45,
    parameter FRAME_RECORDS_LONG = 30,
    parameter RESEED             = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         adm_valid,
    input  wire [7:0]   adm_slot,
    input  wire [31:0]  adm_id,

    input  wire [4:0]   res_valid,
    output wire [4:0]   res_ready,
    input  wire [39:0]  res_slot,
    input  wire [79:0]  res_status,
    input  wire [79:0]  res_lines,
    input  wire [389:0] res_top,
    input  wire [389:0] res_bot,
    input  wire [599:0] res_reseed,

    output reg          release_pulse,
    output wire         empty,

    input  wire         reseed_level,
    input  wire [31:0]  credit_limit,
    input  wire         probe_req,

    input  wire         reply_valid,
    output wire         reply_ready,
    input  wire [7:0]   reply_type,
    input  wire [7:0]   reply_status,
    input  wire [15:0]  reply_seq,
    input  wire [31:0]  reply_arg,
    input  wire [127:0] reply_body,
    input  wire [2:0]   reply_body_words,

    output reg  [31:0]  tx_data,
    output reg          tx_last,
    output wire         tx_valid,
    input  wire         tx_ready,

    output reg          ev_result_frame,
    output reg          ev_reply_frame
);

    localparam       RECORD_W         = (RESEED != 0) ? 308 : 188;
    localparam       WORD_W           = (RESEED != 0) ? 4 : 3;
    localparam [5:0] FRAME_LIMIT      = FRAME_RECORDS;
    localparam [5:0] FRAME_LIMIT_LONG = FRAME_RECORDS_LONG;

    localparam [2:0] IDLE          = 3'd0,
                     RESULT_HEAD0  = 3'd1,
                     RESULT_HEAD1  = 3'd2,
                     RESULT_RECORD = 3'd3,
                     REPLY_HEAD0   = 3'd4,
                     REPLY_HEAD1   = 3'd5,
                     REPLY_BODY    = 3'd6;

    // ------------------------------------------------------------------------
    // Writer arbitration
    // ------------------------------------------------------------------------

    reg  [2:0] last_grant;
    reg  [2:0] grant_index;
    reg  [2:0] candidate;
    reg        grant_any;
    integer    k;

    function [2:0] writer_after;
        input [2:0] from;
        input [2:0] step;
        reg   [3:0] sum;
        begin
            sum = {1'b0, from} + {1'b0, step};
            if (sum >= 4'd5)
                sum = sum - 4'd5;
            writer_after = sum[2:0];
        end
    endfunction

    // round robin, the writer after the last grant first
    always @* begin
        grant_any   = 1'b0;
        grant_index = 3'd0;
        candidate   = 3'd0;
        for (k = 5; k >= 1; k = k - 1) begin
            candidate = writer_after(last_grant, k[2:0]);
            if (res_valid[candidate]) begin
                grant_any   = 1'b1;
                grant_index = candidate;
            end
        end
    end

    assign res_ready = (rst || !grant_any) ? 5'd0 : (5'd1 << grant_index);

    // write stage
    reg                 write_valid;
    reg  [7:0]          write_slot;
    reg  [RECORD_W-1:0] write_data;

    wire [77:0]  granted_top = res_top[grant_index * 78 +: 78];
    wire [77:0]  granted_bot = res_bot[grant_index * 78 +: 78];
    wire [187:0] granted_result = {res_status[grant_index * 16 +: 16],
                                   res_lines[grant_index * 16 +: 16],
                                   granted_top[25:0],  granted_bot[25:0],
                                   granted_top[51:26], granted_bot[51:26],
                                   granted_top[77:52], granted_bot[77:52]};
    wire [RECORD_W-1:0] granted_record;

    // long record words 8 to 11 above the short record
    generate
        if (RESEED != 0) begin : reseed_write
            wire [119:0] granted_reseed = res_reseed[grant_index * 120 +: 120];

            assign granted_record = {granted_reseed[54:52],   granted_reseed[25:0],
                                     granted_reseed[59:55],   granted_reseed[51:26],
                                     granted_reseed[114:112], granted_reseed[85:60],
                                     granted_reseed[119:115], granted_reseed[111:86],
                                     granted_result};
        end else begin : batch_write
            wire unused_reseed = ^res_reseed;

            assign granted_record = granted_result;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            last_grant  <= 3'd4;
        end else begin
            write_valid <= grant_any;
            if (grant_any)
                last_grant <= grant_index;
        end

        write_slot <= res_slot[grant_index * 8 +: 8];
        write_data <= granted_record;
    end

    // ------------------------------------------------------------------------
    // Stores and done bits
    // ------------------------------------------------------------------------

    reg  [8:0]   head;
    reg  [8:0]   scan;
    reg  [8:0]   admitted;
    reg  [255:0] done;
    wire         store_read;
    wire         fetch;

    reg  [31:0]         id_store     [0:255];
    reg  [RECORD_W-1:0] result_store [0:255];
    reg  [31:0]         id_q;
    reg  [RECORD_W-1:0] result_q;
    reg  [31:0]         record_id;
    reg  [RECORD_W-1:0] record_result;

    always @(posedge clk)
        if (adm_valid && !rst)
            id_store[adm_slot] <= adm_id;

    always @(posedge clk)
        if (write_valid)
            result_store[write_slot] <= write_data;

    // Copy the store outputs into a fabric register before the word select,
    // because the stores have no output register and spread over many
    // columns. The stores are read one word ahead of the fetch. The head slot
    // stays held until the fetch, so neither store is written at head in
    // between.
    always @(posedge clk)
        if (store_read) begin
            id_q     <= id_store[head[7:0]];
            result_q <= result_store[head[7:0]];
        end

    always @(posedge clk)
        if (fetch) begin
            record_id     <= id_q;
            record_result <= result_q;
        end

    always @(posedge clk)
        if (rst) begin
            done <= 256'd0;
        end else begin
            if (fetch)
                done[head[7:0]] <= 1'b0;
            if (write_valid)
                done[write_slot] <= 1'b1;
        end

    // ready run behind head
    wire [8:0] ready_count = scan - head;
    wire       scan_step   = done[scan[7:0]] && !ready_count[8];

    always @(posedge clk)
        if (rst) begin
            head          <= 9'd0;
            scan          <= 9'd0;
            admitted      <= 9'd0;
            release_pulse <= 1'b0;
        end else begin
            if (fetch)
                head <= head + 9'd1;
            if (scan_step)
                scan <= scan + 9'd1;
            if (adm_valid)
                admitted <= admitted + 9'd1;
            release_pulse <= fetch;
        end

    // ------------------------------------------------------------------------
    // Frame decisions
    // ------------------------------------------------------------------------

    reg  [2:0]        phase;
    reg  [WORD_W-1:0] word;
    reg  [5:0]        frame_count;
    reg  [5:0]        remaining;
    reg  [8:0]        flush_timer;
    reg               probe_pending;
    reg               prefer_reply;
    reg  [15:0]       result_seq;
    reg               tx_is_result;
    reg               tx_valid_q;

    wire              long_records;
    wire [5:0]        frame_limit;
    wire [WORD_W-1:0] read_word;
    wire [WORD_W-1:0] last_word;

    // The record kind is taken as a level from the intake. The intake changes
    // it only while empty is high, so it never changes inside a frame.
    generate
        if (RESEED != 0) begin : reseed_kind
            assign long_records = reseed_level;
            assign frame_limit  = reseed_level ? FRAME_LIMIT_LONG : FRAME_LIMIT;
            assign read_word    = reseed_level ? 4'd10 : 4'd6;
            assign last_word    = reseed_level ? 4'd11 : 4'd7;
        end else begin : batch_kind
            wire unused_level = reseed_level;

            assign long_records = 1'b0;
            assign frame_limit  = FRAME_LIMIT;
            assign read_word    = 3'd6;
            assign last_word    = 3'd7;
        end
    endgenerate

    wire       advance       = !tx_valid_q || tx_ready;
    wire       timer_expired = flush_timer == FLUSH_CYCLES;
    wire       full_frame    = ready_count >= {3'd0, frame_limit};
    wire       result_due    = full_frame || (ready_count != 9'd0 && timer_expired) || probe_pending;
    wire       open_reply    = phase == IDLE && reply_valid && (!result_due || prefer_reply);
    wire       open_result   = phase == IDLE && result_due && !open_reply;
    wire [5:0] open_count    = full_frame ? frame_limit : ready_count[5:0];
    wire [2:0] body_words    = (reply_body_words > 3'd4) ? 3'd4 : reply_body_words;
    wire       last_body     = word[2:0] == body_words - 3'd1;
    wire       last_record   = word == last_word;

    // a frame without records is always a RESULT_BATCH
    wire [7:0] frame_type    = (long_records && frame_count != 6'd0) ? `FMI_T_RESULT_RESEED
                                                                    : `FMI_T_RESULT_BATCH;

    assign store_read = !rst && advance && remaining != 6'd0
                        && (phase == RESULT_HEAD0 || (phase == RESULT_RECORD && word == read_word));

    assign fetch      = !rst && advance && remaining != 6'd0
                        && (phase == RESULT_HEAD1 || (phase == RESULT_RECORD && last_record));

    assign reply_ready = !rst && advance
                         && ((phase == REPLY_HEAD1 && body_words == 3'd0)
                             || (phase == REPLY_BODY && last_body));

    always @(posedge clk)
        if (rst || open_result)
            flush_timer <= 9'd0;
        else if (ready_count != 9'd0 && !timer_expired)
            flush_timer <= flush_timer + 9'd1;

    always @(posedge clk)
        if (rst)
            probe_pending <= 1'b0;
        else
            probe_pending <= probe_req || (probe_pending && !open_result);

    // ------------------------------------------------------------------------
    // Frame builder
    // ------------------------------------------------------------------------

    reg  [31:0] short_word;
    wire [31:0] record_word;
    reg  [31:0] next_data;
    reg         next_last;
    reg         load_word;

    always @* begin
        case (word[2:0])
            3'd0:    short_word = record_id;
            3'd1:    short_word = record_result[187:156];
            3'd2:    short_word = {6'd0, record_result[155:130]};
            3'd3:    short_word = {6'd0, record_result[129:104]};
            3'd4:    short_word = {6'd0, record_result[103:78]};
            3'd5:    short_word = {6'd0, record_result[77:52]};
            3'd6:    short_word = {6'd0, record_result[51:26]};
            default: short_word = {6'd0, record_result[25:0]};
        endcase
    end

    generate
        if (RESEED != 0) begin : reseed_select
            reg [31:0] long_word;

            always @*
                case (word[1:0])
                    2'd0:    long_word = {3'd0, record_result[307:279]};
                    2'd1:    long_word = {1'd0, record_result[278:248]};
                    2'd2:    long_word = {3'd0, record_result[247:219]};
                    default: long_word = {1'd0, record_result[218:188]};
                endcase

            assign record_word = word[WORD_W-1] ? long_word : short_word;
        end else begin : batch_select
            assign record_word = short_word;
        end
    endgenerate

    always @* begin
        load_word = advance;
        next_last = 1'b0;
        case (phase)
            RESULT_HEAD0:  next_data = {frame_type, 2'b00, frame_count, result_seq};
            RESULT_HEAD1: begin
                next_data = credit_limit;
                next_last = frame_count == 6'd0;
            end
            RESULT_RECORD: begin
                next_data = record_word;
                next_last = last_record && remaining == 6'd0;
            end
            REPLY_HEAD0:   next_data = {reply_type, reply_status, reply_seq};
            REPLY_HEAD1: begin
                next_data = reply_arg;
                next_last = body_words == 3'd0;
            end
            REPLY_BODY: begin
                next_data = reply_body[127 - 32 * word[2:0] -: 32];
                next_last = last_body;
            end
            default: begin
                next_data = 32'd0;
                load_word = 1'b0;
            end
        endcase
    end

    always @(posedge clk)
        if (rst) begin
            phase        <= IDLE;
            word         <= {WORD_W{1'b0}};
            frame_count  <= 6'd0;
            remaining    <= 6'd0;
            prefer_reply <= 1'b0;
            result_seq   <= 16'd0;
        end else begin
            if (fetch)
                remaining <= remaining - 6'd1;

            case (phase)
                IDLE:
                    if (open_reply) begin
                        phase        <= REPLY_HEAD0;
                        prefer_reply <= 1'b0;
                    end else if (open_result) begin
                        phase        <= RESULT_HEAD0;
                        frame_count  <= open_count;
                        remaining    <= open_count;
                        prefer_reply <= 1'b1;
                    end

                RESULT_HEAD0:
                    if (advance) begin
                        phase      <= RESULT_HEAD1;
                        result_seq <= result_seq + 16'd1;
                    end

                RESULT_HEAD1:
                    if (advance) begin
                        word  <= {WORD_W{1'b0}};
                        phase <= (frame_count == 6'd0) ? IDLE : RESULT_RECORD;
                    end

                RESULT_RECORD:
                    if (advance) begin
                        word <= (RESEED != 0 && last_record) ? {WORD_W{1'b0}} : word + 1'b1;
                        if (last_record && remaining == 6'd0)
                            phase <= IDLE;
                    end

                REPLY_HEAD0:
                    if (advance)
                        phase <= REPLY_HEAD1;

                REPLY_HEAD1:
                    if (advance) begin
                        word  <= {WORD_W{1'b0}};
                        phase <= (body_words == 3'd0) ? IDLE : REPLY_BODY;
                    end

                REPLY_BODY:
                    if (advance) begin
                        word <= word + 1'b1;
                        if (last_body)
                            phase <= IDLE;
                    end

                default:
                    phase <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Output register and event strobes
    // ------------------------------------------------------------------------

    always @(posedge clk)
        if (rst) begin
            tx_valid_q      <= 1'b0;
            tx_last         <= 1'b0;
            tx_is_result    <= 1'b0;
            ev_result_frame <= 1'b0;
            ev_reply_frame  <= 1'b0;
        end else begin
            if (advance) begin
                tx_valid_q   <= load_word;
                tx_last      <= next_last;
                tx_is_result <= !phase[2];
            end
            ev_result_frame <= tx_valid_q && tx_ready && tx_last && tx_is_result;
            ev_reply_frame  <= tx_valid_q && tx_ready && tx_last && !tx_is_result;
        end

    always @(posedge clk)
        if (rst)
            tx_data <= 32'd0;
        else if (advance)
            tx_data <= next_data;

    // The output register is cleared by the reset edge, but a word held in the
    // reset cycle itself must not be taken, so valid is gated by rst as well.
    assign tx_valid = tx_valid_q && !rst;

    assign empty = admitted == head && phase == IDLE && !tx_valid_q;

endmodule
