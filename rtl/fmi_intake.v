// ============================================================================
// fmi_intake.v : read intake, admission and dispatch
// ============================================================================
`include "fmi_defs.vh"

module fmi_intake #(
    parameter RESEED = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_global,

    input  wire [31:0]  rx_data,
    input  wire         rx_last,
    input  wire         rx_valid,
    output wire         rx_ready,

    output wire [31:0]  ld_data,
    output wire         ld_last,
    output wire         ld_valid,
    input  wire         ld_ready,

    input  wire         mode_load,
    input  wire         index_valid,
    input  wire [25:0]  rep_limit,
    input  wire [2:0]   reseed_retries,

    output reg          adm_valid,
    output reg  [7:0]   adm_slot,
    output reg  [31:0]  adm_id,
    input  wire         release_pulse,
    input  wire         result_empty,
    output wire         reseed_level,

    output reg  [13:0]  jump_addr,
    input  wire [51:0]  jump_data,

    output reg  [1:0]   disp_valid,
    input  wire [1:0]   disp_ready,
    output wire [214:0] disp_desc,
    input  wire [5:0]   free_a,
    input  wire [5:0]   free_b,

    input  wire         base_rd_en_a,
    input  wire [7:0]   base_rd_slot_a,
    input  wire [7:0]   base_rd_pos_a,
    output wire [1:0]   base_rd_data_a,
    input  wire         base_rd_en_b,
    input  wire [7:0]   base_rd_slot_b,
    input  wire [7:0]   base_rd_pos_b,
    output wire [1:0]   base_rd_data_b,

    output reg          res_valid,
    input  wire         res_ready,
    output reg  [7:0]   res_slot,
    output wire [15:0]  res_status,
    output wire [15:0]  res_lines,
    output wire [77:0]  res_top,
    output wire [77:0]  res_bot,

    output reg  [31:0]  credit_limit,
    output reg          probe_req,
    output wire         empty,

    output reg          ev_batch_drop_load,
    output reg          ev_batch_drop_invalid,
    output reg          ev_batch_drop_full,
    output reg          ev_frame_unknown,
    output reg          ev_record_invalid,
    output reg          ev_read_admitted
);

    localparam BUFFER_WORDS = `FMI_INPUT_WORDS;
    localparam MIN_LENGTH   = 8'd75;
    localparam MAX_LENGTH   = 8'd150;

    // ========================================================================
    // Input register with skid
    // ========================================================================
    reg  [31:0] head_data;
    reg         head_last;
    reg         head_valid;
    reg  [31:0] skid_data;
    reg         skid_last;
    reg         skid_valid;
    wire        head_ready;

    assign rx_ready = !rst && !skid_valid;

    wire rx_fire   = rx_valid && rx_ready;
    wire head_fire = head_valid && head_ready;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (head_fire || !head_valid) begin
            head_valid <= skid_valid || rx_fire;
            skid_valid <= 1'b0;
        end else if (rx_fire) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (head_fire || !head_valid) begin
            if (skid_valid) begin
                head_data <= skid_data;
                head_last <= skid_last;
            end else begin
                head_data <= rx_data;
                head_last <= rx_last;
            end
        end else if (rx_fire) begin
            skid_data <= rx_data;
            skid_last <= rx_last;
        end
    end

    // ========================================================================
    // Frame routing
    // ========================================================================
    localparam RX_TYPE = 2'd0;
    localparam RX_ARG  = 2'd1;
    localparam RX_BODY = 2'd2;

    localparam ROUTE_DROP  = 2'd0;
    localparam ROUTE_LOAD  = 2'd1;
    localparam ROUTE_BATCH = 2'd2;

    reg [1:0] rx_state;
    reg [1:0] rx_route;

    wire [7:0] head_type  = head_data[31:24];
    wire       type_load  = head_type[7:2] == 6'b000100;
    wire       type_batch = head_type == `FMI_T_READ_BATCH;
    wire       route_load = (rx_state == RX_TYPE) ? type_load : (rx_route == ROUTE_LOAD);

    assign head_ready = !rst && (route_load ? ld_ready : 1'b1);
    assign ld_valid   = head_valid && route_load && !rst;
    assign ld_data    = head_data;
    assign ld_last    = head_last;

    // ========================================================================
    // Batch check and speculative buffer write
    // ========================================================================
    reg  [14:0] write_ptr;
    reg  [14:0] commit_ptr;
    reg  [14:0] consume_ptr;

    reg  [7:0]  records_left;
    reg         record_open;
    reg  [6:0]  record_body_left;
    reg         record_at_length;
    reg         batch_bad;
    reg         batch_overflow;
    reg  [31:0] batch_arg;
    reg  [31:0] t_latest;

    wire [7:0]  word_length = head_data[31:24];
    wire [7:0]  word_ncount = head_data[23:16];
    // The rounding sums keep only the bits that survive the shift.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  length_round  = {1'b0, word_length} + 9'd3;
    wire [8:0]  payload_bytes = {2'b0, length_round[8:2]} + {1'b0, word_ncount};
    wire [9:0]  payload_round = {1'b0, payload_bytes} + 10'd3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  payload_words = payload_round[8:2];

    wire        buffer_full = write_ptr - consume_ptr == BUFFER_WORDS[14:0];

    wire batch_word  = head_fire && rx_state == RX_BODY && rx_route == ROUTE_BATCH;
    wire extra_word  = batch_word && records_left == 8'd0;
    wire buffer_write = batch_word && !extra_word && !batch_bad && !batch_overflow && !buffer_full;
    wire word_lost   = batch_word && !extra_word && buffer_full;

    // record boundary tracking
    // Only L = 0 with no positions gives a record without payload words.
    wire record_closes = batch_word && !extra_word &&
                         ((record_at_length && head_data[31:16] == 16'd0) ||
                          (record_open && record_body_left == 7'd1));

    wire [7:0] records_after = records_left - {7'd0, record_closes};
    reg        records_none;
    reg        records_one;

    // frame end
    wire arg_last   = head_fire && head_last && rx_state == RX_ARG  && rx_route == ROUTE_BATCH;
    wire body_last  = head_fire && head_last && rx_state == RX_BODY && rx_route == ROUTE_BATCH;
    wire batch_end  = arg_last || body_last;
    wire batch_good = arg_last ? records_none :
                      (!batch_bad && !extra_word && records_one && record_closes);

    // The verdict on a batch is taken one cycle after its last word. The next
    // word is a frame header, so no buffer write can fall in that cycle.
    reg         end_valid;
    reg         end_good;
    reg         end_probe;
    reg         end_overflow;
    reg  [31:0] end_arg;

    always @(posedge clk) begin
        if (rst)
            end_valid <= 1'b0;
        else
            end_valid <= batch_end;
        end_good     <= batch_good;
        end_probe    <= arg_last;
        end_overflow <= batch_overflow || word_lost;
        end_arg      <= arg_last ? head_data : batch_arg;
    end

    wire [31:0] t_step      = end_arg - t_latest;
    wire        t_advances  = t_step != 32'd0 && !t_step[31];

    wire end_batch    = end_valid && end_good && !end_probe;
    wire drop_load    = end_batch && mode_load;
    wire drop_invalid = end_batch && !mode_load && !index_valid;
    wire drop_full    = end_batch && !mode_load && index_valid && end_overflow;
    wire commit       = end_batch && !mode_load && index_valid && !end_overflow;

    wire unknown_end  = head_fire && head_last &&
                        ((rx_state == RX_TYPE && !type_load) ||
                         (rx_state != RX_TYPE && rx_route == ROUTE_DROP) ||
                         (batch_end && !batch_good));

    always @(posedge clk) begin
        if (rst) begin
            rx_state         <= RX_TYPE;
            rx_route         <= ROUTE_DROP;
            write_ptr        <= 15'd0;
            commit_ptr       <= 15'd0;
            records_left     <= 8'd0;
            record_open      <= 1'b0;
            record_at_length <= 1'b0;
            record_body_left <= 7'd0;
            batch_bad        <= 1'b0;
            batch_overflow   <= 1'b0;
        end else if (head_fire) begin
            case (rx_state)
                RX_TYPE: begin
                    rx_route         <= type_load ? ROUTE_LOAD : (type_batch ? ROUTE_BATCH : ROUTE_DROP);
                    rx_state         <= head_last ? RX_TYPE : RX_ARG;
                    records_left     <= head_data[23:16];
                    records_none     <= head_data[23:16] == 8'd0;
                    records_one      <= head_data[23:16] == 8'd1;
                    record_open      <= 1'b0;
                    record_at_length <= 1'b0;
                    batch_bad        <= 1'b0;
                    batch_overflow   <= 1'b0;
                end

                RX_ARG: begin
                    batch_arg <= head_data;
                    rx_state  <= head_last ? RX_TYPE : RX_BODY;
                end

                default: begin
                    if (head_last)
                        rx_state <= RX_TYPE;

                    if (rx_route == ROUTE_BATCH) begin
                        if (extra_word)
                            batch_bad <= 1'b1;
                        if (word_lost)
                            batch_overflow <= 1'b1;

                        if (!extra_word) begin
                            if (record_closes) begin
                                record_open      <= 1'b0;
                                record_at_length <= 1'b0;
                            end else if (record_at_length) begin
                                record_at_length <= 1'b0;
                                record_open      <= 1'b1;
                                record_body_left <= payload_words;
                            end else if (record_open) begin
                                record_body_left <= record_body_left - 7'd1;
                            end else begin
                                record_at_length <= 1'b1;
                            end
                        end
                        records_left <= records_after;
                        records_none <= records_after == 8'd0;
                        records_one  <= records_after == 8'd1;
                    end
                end
            endcase
        end

        if (!rst) begin
            if (commit)
                commit_ptr <= write_ptr;

            if (end_valid && !commit)
                write_ptr <= commit_ptr;
            else if (buffer_write)
                write_ptr <= write_ptr + 15'd1;
        end
    end

    // T_latest survives the core reset
    always @(posedge clk) begin
        if (rst_global)
            t_latest <= 32'd0;
        else if (!rst && end_valid && end_good && t_advances)
            t_latest <= end_arg;
    end

    // ========================================================================
    // Input buffer
    // ========================================================================
    reg [31:0] buffer_mem [0:BUFFER_WORDS-1];

    always @(posedge clk)
        if (buffer_write)
            buffer_mem[write_ptr[13:0]] <= head_data;

    // prefetch into a four-entry queue
    reg  [14:0] fetch_ptr;
    reg         fetch_pending;
    reg  [31:0] fetch_data;
    reg  [31:0] queue_data [0:3];
    reg  [1:0]  queue_wr;
    reg  [1:0]  queue_rd;
    reg  [2:0]  queue_count;
    wire        queue_pop;

    wire fetch_issue = fetch_ptr != commit_ptr &&
                       ({1'b0, queue_count} + {3'd0, fetch_pending}) < 4'd4;

    always @(posedge clk)
        if (fetch_issue)
            fetch_data <= buffer_mem[fetch_ptr[13:0]];

    always @(posedge clk) begin
        if (fetch_pending)
            queue_data[queue_wr] <= fetch_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            fetch_ptr     <= 15'd0;
            fetch_pending <= 1'b0;
            queue_wr      <= 2'd0;
            queue_rd      <= 2'd0;
            queue_count   <= 3'd0;
            consume_ptr   <= 15'd0;
        end else begin
            fetch_pending <= fetch_issue;
            if (fetch_issue)
                fetch_ptr <= fetch_ptr + 15'd1;
            if (fetch_pending)
                queue_wr <= queue_wr + 2'd1;
            if (queue_pop) begin
                queue_rd    <= queue_rd + 2'd1;
                consume_ptr <= consume_ptr + 15'd1;
            end
            queue_count <= queue_count + {2'd0, fetch_pending} - {2'd0, queue_pop};
        end
    end

    wire [31:0] queue_head  = queue_data[queue_rd];
    wire        queue_valid = queue_count != 3'd0;

    // ========================================================================
    // Credit
    // ========================================================================
    wire [14:0] buffered_words = commit_ptr - consume_ptr;

    always @(posedge clk)
        credit_limit <= t_latest - {17'd0, buffered_words} + BUFFER_WORDS;

    // ========================================================================
    // Admission parser
    // ========================================================================
    localparam AP_ID     = 3'd0;
    localparam AP_LENGTH = 3'd1;
    localparam AP_SETUP  = 3'd2;
    localparam AP_BODY   = 3'd3;
    localparam AP_DONE   = 3'd4;

    reg  [2:0]  ap_state;
    reg  [8:0]  admitted;
    reg  [8:0]  released;
    wire [8:0]  outstanding = admitted - released;
    wire        slot_free = outstanding != `FMI_RESULT_SLOTS;

    reg  [7:0]  cur_slot;
    reg  [31:0] cur_id;
    reg  [7:0]  cur_length;
    reg  [7:0]  cur_ncount;
    reg  [7:0]  cur_third;
    reg  [7:0]  cur_two_thirds;
    reg         cur_length_ok;
    reg  [6:0]  cur_base_bytes;
    reg  [8:0]  cur_payload_end;
    reg  [6:0]  cur_words;
    reg  [4:0]  cur_base_words;
    reg  [6:0]  cur_word;
    reg  [8:0]  cur_byte;
    reg  [31:0] prev_bases;
    reg  [3:0]  cur_n_flags;
    reg         cur_bad_position;
    reg  [7:0]  whole_last_base;
    reg  [7:0]  seed0_last_base;
    reg  [7:0]  seed1_last_base;
    reg  [15:0] window_whole;
    reg  [15:0] window_seed0;
    reg  [15:0] window_seed1;

    // record hand-off
    reg         rec_valid;
    reg  [7:0]  rec_slot;
    reg  [31:0] rec_id;
    reg  [7:0]  rec_length;
    reg  [3:0]  rec_flags;
    reg         rec_invalid;
    reg  [25:0] rec_rep_limit;
    reg  [15:0] rec_window_whole;
    reg  [15:0] rec_window_seed0;
    reg  [15:0] rec_window_seed1;
    wire        rec_take;
    wire        admit_open;

    assign queue_pop = queue_valid &&
                       ((ap_state == AP_ID && slot_free) ||
                        ap_state == AP_LENGTH || ap_state == AP_BODY);

    wire rec_load = ap_state == AP_DONE && (!rec_valid || rec_take);

    // floor(L / 3) as (L * 171) >> 9, exact for L below 256
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] length_times_171 = {8'd0, cur_length} + {7'd0, cur_length, 1'b0} +
                                   {5'd0, cur_length, 3'b0} + {3'd0, cur_length, 5'b0} +
                                   {1'b0, cur_length, 7'b0};
    wire [7:0]  third = {1'b0, length_times_171[15:9]};

    // record sizes in bytes and words
    wire [8:0]  setup_length_round = {1'b0, cur_length} + 9'd3;
    wire [6:0]  setup_base_bytes   = setup_length_round[8:2];
    wire [8:0]  setup_payload_end  = {2'd0, setup_base_bytes} + {1'b0, cur_ncount};
    wire [9:0]  setup_payload_round = {1'b0, setup_payload_end} + 10'd3;
    wire [6:0]  setup_words        = setup_payload_round[8:2];
    wire [8:0]  setup_length_words = {1'b0, cur_length} + 9'd15;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  setup_base_words   = setup_length_words[8:4];

    // word index and base offset of the last base of each string, b - 1
    wire [7:0]  setup_whole_last = cur_length - 8'd1;
    wire [7:0]  setup_seed0_last = third - 8'd1;
    wire [7:0]  setup_seed1_last = {third[6:0], 1'b0} - 8'd1;

    // body word in base order, base 16w + i in bits 2i + 1 .. 2i
    wire [31:0] head_bases = {queue_head[7:0], queue_head[15:8], queue_head[23:16], queue_head[31:24]};
    wire [63:0] bases_pair = {head_bases, prev_bases};

    // A string ending at b needs bases b - 8 .. b - 1, which start 9 + ((b - 1) & 15)
    // bases into the pair of the current and previous words.
    wire [15:0] pick_whole = bases_pair[{whole_last_base[3:0], 1'b0} + 6'd18 +: 16];
    wire [15:0] pick_seed0 = bases_pair[{seed0_last_base[3:0], 1'b0} + 6'd18 +: 16];
    wire [15:0] pick_seed1 = bases_pair[{seed1_last_base[3:0], 1'b0} + 6'd18 +: 16];

    // position bytes of this word
    reg  [3:0]  byte_n_whole;
    reg  [3:0]  byte_n_seed0;
    reg  [3:0]  byte_n_seed1;
    reg  [3:0]  byte_n_seed2;
    reg  [3:0]  byte_bad;
    reg  [8:0]  byte_index;
    reg  [7:0]  byte_value;
    reg         byte_is_position;
    integer     j;

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            byte_index       = cur_byte + j[8:0];
            byte_value       = queue_head[8*(3-j) +: 8];
            byte_is_position = byte_index >= {2'd0, cur_base_bytes} && byte_index < cur_payload_end;
            byte_bad[j]      = byte_is_position && byte_value >= cur_length;
            byte_n_whole[j]  = byte_is_position && byte_value <  cur_length;
            byte_n_seed0[j]  = byte_is_position && byte_value <  cur_third;
            byte_n_seed1[j]  = byte_is_position && byte_value >= cur_third &&
                               byte_value < cur_two_thirds;
            byte_n_seed2[j]  = byte_is_position && byte_value >= cur_two_thirds &&
                               byte_value < cur_length;
        end
    end

    // base store write
    reg         store_write;
    reg  [7:0]  store_slot;
    reg  [3:0]  store_word;
    reg  [31:0] store_bases;

    always @(posedge clk) begin
        store_write <= !rst && ap_state == AP_BODY && queue_valid && cur_length_ok &&
                       cur_word < {2'd0, cur_base_words};
        store_slot  <= cur_slot;
        store_word  <= cur_word[3:0];
        store_bases <= head_bases;
    end

    always @(posedge clk) begin
        if (rst) begin
            ap_state <= AP_ID;
            admitted <= 9'd0;
        end else begin
            case (ap_state)
                AP_ID:
                    if (queue_pop) begin
                        cur_id   <= queue_head;
                        cur_slot <= admitted[7:0];
                        admitted <= admitted + 9'd1;
                        ap_state <= AP_LENGTH;
                    end

                AP_LENGTH:
                    if (queue_pop) begin
                        cur_length <= queue_head[31:24];
                        cur_ncount <= queue_head[23:16];
                        ap_state   <= AP_SETUP;
                    end

                AP_SETUP: begin
                    cur_third        <= third;
                    cur_two_thirds   <= {third[6:0], 1'b0};
                    cur_length_ok    <= cur_length >= MIN_LENGTH && cur_length <= MAX_LENGTH;
                    cur_base_bytes   <= setup_base_bytes;
                    cur_payload_end  <= setup_payload_end;
                    cur_words        <= setup_words;
                    cur_base_words   <= setup_base_words;
                    whole_last_base  <= setup_whole_last;
                    seed0_last_base  <= setup_seed0_last;
                    seed1_last_base  <= setup_seed1_last;
                    cur_word         <= 7'd0;
                    cur_byte         <= 9'd0;
                    cur_n_flags      <= 4'd0;
                    cur_bad_position <= 1'b0;
                    window_whole     <= 16'd0;
                    window_seed0     <= 16'd0;
                    window_seed1     <= 16'd0;
                    if (setup_words == 7'd0)
                        ap_state <= AP_DONE;
                    else
                        ap_state <= AP_BODY;
                end

                AP_BODY:
                    if (queue_pop) begin
                        prev_bases       <= head_bases;
                        cur_word         <= cur_word + 7'd1;
                        cur_byte         <= cur_byte + 9'd4;
                        cur_n_flags      <= cur_n_flags | {|byte_n_seed2, |byte_n_seed1,
                                                           |byte_n_seed0, |byte_n_whole};
                        cur_bad_position <= cur_bad_position || (|byte_bad);
                        if (cur_word == {3'd0, whole_last_base[7:4]})
                            window_whole <= pick_whole;
                        if (cur_word == {3'd0, seed0_last_base[7:4]})
                            window_seed0 <= pick_seed0;
                        if (cur_word == {3'd0, seed1_last_base[7:4]})
                            window_seed1 <= pick_seed1;
                        if (cur_word == cur_words - 7'd1)
                            ap_state <= AP_DONE;
                    end

                default:
                    if (rec_load)
                        ap_state <= AP_ID;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            rec_valid <= 1'b0;
        else
            rec_valid <= rec_load || (rec_valid && !rec_take);

        if (rec_load) begin
            rec_slot         <= cur_slot;
            rec_id           <= cur_id;
            rec_length       <= cur_length;
            rec_flags        <= cur_n_flags;
            rec_invalid      <= !cur_length_ok || cur_bad_position;
            rec_rep_limit    <= rep_limit;
            rec_window_whole <= window_whole;
            rec_window_seed0 <= window_seed0;
            rec_window_seed1 <= window_seed1;
        end
    end

    // release count
    always @(posedge clk) begin
        if (rst)
            released <= 9'd0;
        else if (release_pulse)
            released <= released + 9'd1;
    end

    // ========================================================================
    // Lookup and dispatch
    // ========================================================================
    localparam BE_IDLE     = 2'd0;
    localparam BE_LOOKUP   = 2'd1;
    localparam BE_DISPATCH = 2'd2;
    localparam BE_RESULT   = 2'd3;

    reg  [1:0]  be_state;
    reg  [2:0]  lookup_step;
    reg  [13:0] addr_seed0;
    reg  [13:0] addr_seed1;
    reg  [3:1]  be_flags;
    reg         tie_to_b;
    reg  [207:0] desc_search;

    assign rec_take = be_state == BE_IDLE && rec_valid && admit_open;

    // 7-mer address with the base nearest the read start on top
    function [13:0] kmer_address;
        input [15:2] window;
        kmer_address = {window[3:2], window[5:4], window[7:6], window[9:8],
                        window[11:10], window[13:12], window[15:14]};
    endfunction

    wire       pick_a      = free_a > free_b || (free_a == free_b && !tie_to_b);
    wire       any_free    = free_a != 6'd0 || free_b != 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            be_state          <= BE_IDLE;
            lookup_step       <= 3'd0;
            jump_addr         <= 14'd0;
            disp_valid        <= 2'b00;
            res_valid         <= 1'b0;
            adm_valid         <= 1'b0;
            ev_read_admitted  <= 1'b0;
            ev_record_invalid <= 1'b0;
            tie_to_b          <= 1'b0;
        end else begin
            adm_valid         <= 1'b0;
            ev_read_admitted  <= 1'b0;
            ev_record_invalid <= 1'b0;

            case (be_state)
                BE_IDLE:
                    if (rec_take) begin
                        adm_valid        <= 1'b1;
                        adm_slot         <= rec_slot;
                        adm_id           <= rec_id;
                        ev_read_admitted <= 1'b1;

                        desc_search[`FMI_DESC_SLOT]        <= rec_slot;
                        desc_search[`FMI_DESC_LENGTH]      <= rec_length;
                        desc_search[`FMI_DESC_FLAGS]       <= rec_flags;
                        be_flags                           <= rec_flags[3:1];
                        desc_search[`FMI_DESC_REP_LIMIT]   <= rec_rep_limit;
                        desc_search[`FMI_DESC_FIRST_WHOLE] <= rec_flags[3] ? 2'd0 : rec_window_whole[1:0];
                        desc_search[`FMI_DESC_FIRST_SEED0] <= rec_flags[1] ? 2'd0 : rec_window_seed0[1:0];
                        desc_search[`FMI_DESC_FIRST_SEED1] <= rec_flags[2] ? 2'd0 : rec_window_seed1[1:0];

                        jump_addr   <= kmer_address(rec_window_whole[15:2]);
                        addr_seed0  <= kmer_address(rec_window_seed0[15:2]);
                        addr_seed1  <= kmer_address(rec_window_seed1[15:2]);
                        lookup_step <= 3'd0;

                        if (rec_invalid) begin
                            res_valid         <= 1'b1;
                            res_slot          <= rec_slot;
                            ev_record_invalid <= 1'b1;
                            be_state          <= BE_RESULT;
                        end else begin
                            be_state <= BE_LOOKUP;
                        end
                    end

                // Addresses go out on steps 0..2 and their entries return on steps 2..4.
                BE_LOOKUP: begin
                    lookup_step <= lookup_step + 3'd1;
                    if (lookup_step == 3'd0)
                        jump_addr <= addr_seed0;
                    if (lookup_step == 3'd1)
                        jump_addr <= addr_seed1;
                    if (lookup_step == 3'd2)
                        desc_search[`FMI_DESC_JUMP_WHOLE] <= be_flags[3] ? 52'd0 : jump_data;
                    if (lookup_step == 3'd3)
                        desc_search[`FMI_DESC_JUMP_SEED0] <= be_flags[1] ? 52'd0 : jump_data;
                    if (lookup_step == 3'd4) begin
                        desc_search[`FMI_DESC_JUMP_SEED1] <= be_flags[2] ? 52'd0 : jump_data;
                        be_state <= BE_DISPATCH;
                    end
                end

                BE_DISPATCH:
                    if (disp_valid == 2'b00) begin
                        if (any_free) begin
                            disp_valid <= pick_a ? 2'b01 : 2'b10;
                            if (free_a == free_b)
                                tie_to_b <= !tie_to_b;
                        end
                    end else if ((disp_valid & disp_ready) != 2'b00) begin
                        disp_valid <= 2'b00;
                        be_state   <= BE_IDLE;
                    end

                default:
                    if (res_ready) begin
                        res_valid <= 1'b0;
                        be_state  <= BE_IDLE;
                    end
            endcase
        end
    end

    // ========================================================================
    // Reseed fields and admission hold
    // ========================================================================
    wire [6:0] desc_reseed;

    assign disp_desc = {desc_reseed, desc_search};

    generate
        if (RESEED != 0) begin : reseed
            reg  [2:0] rec_retries;
            reg  [6:0] fields;
            reg        level;
            reg        empty_seen;
            reg  [1:0] decided;

            // R is taken with REP_LIMIT as the parser hands the read on
            always @(posedge clk)
                if (rec_load)
                    rec_retries <= reseed_retries;

            wire rec_long = rec_retries != 3'd0;

            // The empty flag of the result unit lags an admission decision by
            // one cycle and its copy here by one more, so a change of kind
            // waits for two cycles without a decision.
            assign admit_open = rec_long == level || (empty_seen && decided == 2'b00);

            always @(posedge clk) begin
                if (rst) begin
                    level      <= 1'b0;
                    empty_seen <= 1'b1;
                    decided    <= 2'b00;
                end else begin
                    empty_seen <= result_empty;
                    decided    <= {decided[0], rec_take};
                    if (rec_take) begin
                        level  <= rec_long;
                        fields <= {rec_retries, rec_window_seed1[15:14], rec_window_seed0[15:14]};
                    end
                end
            end

            assign desc_reseed  = fields;
            assign reseed_level = level;
        end else begin : golden
            wire unused_reseed = ^{reseed_retries, result_empty};

            assign admit_open   = 1'b1;
            assign desc_reseed  = 7'd0;
            assign reseed_level = 1'b0;
        end
    endgenerate

    assign res_status = 16'd1 << `FMI_ST_INVALID;
    assign res_lines  = 16'd0;
    assign res_top    = 78'd0;
    assign res_bot    = 78'd0;

    // ========================================================================
    // Base store, one copy per half
    // ========================================================================
    fmi_intake_bases bases_a (
        .clk      (clk),
        .wr_en    (store_write),
        .wr_slot  (store_slot),
        .wr_word  (store_word),
        .wr_bases (store_bases),
        .rd_en    (base_rd_en_a),
        .rd_slot  (base_rd_slot_a),
        .rd_pos   (base_rd_pos_a),
        .rd_data  (base_rd_data_a)
    );

    fmi_intake_bases bases_b (
        .clk      (clk),
        .wr_en    (store_write),
        .wr_slot  (store_slot),
        .wr_word  (store_word),
        .wr_bases (store_bases),
        .rd_en    (base_rd_en_b),
        .rd_slot  (base_rd_slot_b),
        .rd_pos   (base_rd_pos_b),
        .rd_data  (base_rd_data_b)
    );

    // ========================================================================
    // Events and status
    // ========================================================================
    always @(posedge clk) begin
        if (rst) begin
            probe_req             <= 1'b0;
            ev_batch_drop_load    <= 1'b0;
            ev_batch_drop_invalid <= 1'b0;
            ev_batch_drop_full    <= 1'b0;
            ev_frame_unknown      <= 1'b0;
        end else begin
            probe_req             <= end_valid && end_good && end_probe;
            ev_batch_drop_load    <= drop_load;
            ev_batch_drop_invalid <= drop_invalid;
            ev_batch_drop_full    <= drop_full;
            ev_frame_unknown      <= unknown_end;
        end
    end

    assign empty = commit_ptr == consume_ptr && ap_state == AP_ID && !rec_valid &&
                   be_state == BE_IDLE;

endmodule
