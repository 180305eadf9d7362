// ============================================================================
// fmi_lane.v : whole-read or seed search lane, 32 contexts
// ============================================================================

`include "fmi_defs.vh"

module fmi_lane #(
    parameter SEED_LANE = 0,
    parameter RESEED    = 0
) (
    input          clk,
    input          rst,

    // work in
    input          in_valid,
    output         in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [214:0] in_desc,
    // seed 2 and the line count come in only on the seed lane
    input  [15:0]  in_lines,
    input  [51:0]  in_seed2,
    input          in_seed2_empty,
    /* verilator lint_on UNUSEDSIGNAL */
    output [5:0]   free_contexts,

    // handoff to the seed lane
    output         ho_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input          ho_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output [214:0] ho_desc,
    output [15:0]  ho_lines,
    output [51:0]  ho_seed2,
    output         ho_seed2_empty,

    // bank controller
    output         req_valid,
    input          req_ready,
    output [19:0]  req_line,
    output [1:0]   req_symbol,
    output [7:0]   req_tag,
    input          rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   rsp_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [63:0]  rsp_word0,
    input  [63:0]  rsp_word1,
    input  [25:0]  rsp_super,
    input          rsp_error,

    // base store
    output         base_rd_en,
    output [7:0]   base_rd_slot,
    output [7:0]   base_rd_pos,
    input  [1:0]   base_rd_data,

    // settings
    input  [103:0] c_table,
    input  [24:0]  sentinel,

    // results
    output         res_valid,
    input          res_ready,
    output [7:0]   res_slot,
    output [15:0]  res_status,
    output [15:0]  res_lines,
    output [77:0]  res_top,
    output [77:0]  res_bot,
    output [119:0] res_reseed,
    output         idle,
    output         ev_step,
    output         ev_retry
);

    localparam KIND_BOTH   = 2'd0;
    localparam KIND_TOP    = 2'd1;
    localparam KIND_BOTTOM = 2'd2;

    localparam SEED_FOUND = 2'd0;
    localparam SEED_EMPTY = 2'd1;
    localparam SEED_N     = 2'd2;
    localparam SEED_ECC   = 2'd3;

    localparam RESEEDING = SEED_LANE != 0 && RESEED != 0;

    // ------------------------------------------------------------------------
    // Context allocation
    // ------------------------------------------------------------------------
    reg  [31:0] busy;
    reg  [5:0]  free_count;
    wire [31:0] lowest_free = ~busy & (busy + 32'd1);
    wire [4:0]  free_id = {|(lowest_free & 32'hFFFF0000),
                           |(lowest_free & 32'hFF00FF00),
                           |(lowest_free & 32'hF0F0F0F0),
                           |(lowest_free & 32'hCCCCCCCC),
                           |(lowest_free & 32'hAAAAAAAA)};

    wire        release_context;
    wire [4:0]  release_id;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    // The two lane variants use different descriptor fields, and the
    // repetitive limit is stored straight from the port.
    /* verilator lint_off UNUSEDSIGNAL */
    reg          adm0_valid;
    reg  [4:0]   adm0_context;
    reg  [207:0] adm0_desc;
    reg  [15:0]  adm0_lines;
    reg          adm0_seed2_empty;

    reg          adm1_valid;
    reg  [4:0]   adm1_context;
    reg  [207:0] adm1_desc;
    reg  [15:0]  adm1_lines;
    reg          adm1_seed2_empty;
    reg  [7:0]   adm1_third;
    /* verilator lint_on UNUSEDSIGNAL */

    reg          adm2_valid;
    reg  [4:0]   adm2_context;
    reg  [25:0]  adm2_top;
    reg  [25:0]  adm2_bottom;
    reg  [7:0]   adm2_position;
    reg  [7:0]   adm2_mark;
    reg          adm2_phase;
    reg          adm2_skip;
    reg  [1:0]   adm2_symbol;
    reg  [15:0]  adm2_lines;
    reg  [4:0]   adm2_status;
    reg  [7:0]   adm2_slot;
    reg          adm2_retry;
    reg          adm2_seed;
    reg          adm2_stored_symbol;

    // retry start from the seed lane's result stage
    localparam RETRY_WIDTH = 101;

    wire                   retry_valid;
    wire [RETRY_WIDTH-1:0] retry_start;

    wire [4:0]  retry_context       = retry_start[4:0];
    wire [7:0]  retry_slot          = retry_start[12:5];
    wire [25:0] retry_top           = retry_start[38:13];
    wire [25:0] retry_bottom        = retry_start[64:39];
    wire [7:0]  retry_position      = retry_start[72:65];
    wire [7:0]  retry_mark          = retry_start[80:73];
    wire [1:0]  retry_symbol        = retry_start[82:81];
    wire        retry_stored_symbol = retry_start[83];
    wire        retry_seed          = retry_start[84];
    wire [15:0] retry_lines         = retry_start[100:85];

    // A new read enters the decide stages only in a cycle without a completed
    // step, because bank responses cannot be stalled. A pending retry goes
    // into adm2 ahead of the next read, so that its context is freed sooner.
    wire         step_complete;
    wire         start_take = adm2_valid && !step_complete;
    wire         adm2_free  = !adm2_valid || start_take;
    wire         retry_move = retry_valid && adm2_free;
    wire         adm1_move  = adm1_valid && !retry_valid && adm2_free;
    wire         adm0_move  = adm0_valid && (!adm1_valid || adm1_move);
    wire         accept     = in_valid && in_ready;

    assign in_ready = !rst && !adm0_valid && busy != 32'hFFFFFFFF;

    // descriptor fields
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  adm0_length = adm0_desc[`FMI_DESC_LENGTH];
    wire [15:0] adm0_times  = {1'b0, adm0_length, 7'd0} + {3'd0, adm0_length, 5'd0}
                            + {5'd0, adm0_length, 3'd0} + {7'd0, adm0_length, 1'b0}
                            + {8'd0, adm0_length};

    wire [7:0]  adm1_slot      = adm1_desc[`FMI_DESC_SLOT];
    wire [7:0]  adm1_length    = adm1_desc[`FMI_DESC_LENGTH];
    wire [3:0]  adm1_flags     = adm1_desc[`FMI_DESC_FLAGS];
    wire [51:0] adm1_jump_read = adm1_desc[`FMI_DESC_JUMP_WHOLE];
    wire [51:0] adm1_jump0     = adm1_desc[`FMI_DESC_JUMP_SEED0];
    wire [51:0] adm1_jump1     = adm1_desc[`FMI_DESC_JUMP_SEED1];
    wire [1:0]  adm1_first     = adm1_desc[`FMI_DESC_FIRST_WHOLE];
    wire [1:0]  adm1_first0    = adm1_desc[`FMI_DESC_FIRST_SEED0];
    wire [1:0]  adm1_first1    = adm1_desc[`FMI_DESC_FIRST_SEED1];
    wire [7:0]  adm1_twice     = {adm1_third[6:0], 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            adm0_valid <= 1'b0;
            adm1_valid <= 1'b0;
            adm2_valid <= 1'b0;
        end else begin
            if (accept)
                adm0_valid <= 1'b1;
            else if (adm0_move)
                adm0_valid <= 1'b0;

            if (adm0_move)
                adm1_valid <= 1'b1;
            else if (adm1_move)
                adm1_valid <= 1'b0;

            if (adm1_move || retry_move)
                adm2_valid <= 1'b1;
            else if (start_take)
                adm2_valid <= 1'b0;
        end
    end

    // capture
    always @(posedge clk)
        if (accept) begin
            adm0_context     <= free_id;
            adm0_desc        <= in_desc[207:0];
            adm0_lines       <= in_lines;
            adm0_seed2_empty <= in_seed2_empty;
        end

    // k = floor(L / 3) as L * 171 / 512, exact for every L below 256
    always @(posedge clk)
        if (adm0_move) begin
            adm1_context     <= adm0_context;
            adm1_desc        <= adm0_desc;
            adm1_lines       <= adm0_lines;
            adm1_seed2_empty <= adm0_seed2_empty;
            adm1_third       <= {1'b0, adm0_times[15:9]};
        end

    // start event, selected by the retry valid bit alone
    always @(posedge clk)
        if (adm1_move || retry_move) begin
            adm2_retry         <= retry_valid;
            adm2_seed          <= retry_valid && retry_seed;
            adm2_stored_symbol <= retry_valid && retry_stored_symbol;
        end

    always @(posedge clk)
        if (adm1_move || retry_move) begin
            if (retry_valid) begin
                adm2_context  <= retry_context;
                adm2_slot     <= retry_slot;
                adm2_top      <= retry_top;
                adm2_bottom   <= retry_bottom;
                adm2_position <= retry_position;
                adm2_mark     <= retry_mark;
                adm2_phase    <= 1'b1;
                adm2_skip     <= 1'b0;
                adm2_symbol   <= retry_symbol;
                adm2_lines    <= retry_lines;
                adm2_status   <= 5'd0;
            end else begin
                adm2_context <= adm1_context;
                adm2_slot    <= adm1_slot;
                if (SEED_LANE) begin
                    adm2_top      <= adm1_jump1[51:26];
                    adm2_bottom   <= adm1_jump1[25:0];
                    adm2_position <= adm1_twice - 8'd7;
                    adm2_mark     <= adm1_third;
                    adm2_phase    <= 1'b1;
                    adm2_skip     <= adm1_flags[2];
                    adm2_symbol   <= adm1_first1;
                    adm2_lines    <= adm1_lines;
                    adm2_status   <= {2'b00,
                                      adm1_flags[3] ? SEED_N :
                                      adm1_seed2_empty ? SEED_EMPTY : SEED_FOUND,
                                      adm1_flags[0]};
                end else begin
                    adm2_top      <= adm1_jump_read[51:26];
                    adm2_bottom   <= adm1_jump_read[25:0];
                    adm2_position <= adm1_length - 8'd7;
                    adm2_mark     <= adm1_twice;
                    adm2_phase    <= adm1_flags[0];
                    adm2_skip     <= adm1_flags[0] && adm1_flags[3];
                    adm2_symbol   <= adm1_first;
                    adm2_lines    <= 16'd0;
                    adm2_status   <= {4'b0000, adm1_flags[0]};
                end
            end
        end

    // ------------------------------------------------------------------------
    // Request queue and issue
    // ------------------------------------------------------------------------
    localparam TOKEN_WIDTH = 65;

    wire                   token_push;
    wire [TOKEN_WIDTH-1:0] token_data;
    wire                   head_valid;
    wire [TOKEN_WIDTH-1:0] head_data;
    reg                    second;

    wire [4:0]  head_context     = head_data[4:0];
    wire [19:0] head_line_top    = head_data[24:5];
    wire [19:0] head_line_bottom = head_data[44:25];
    wire        head_two         = head_data[45];
    wire [1:0]  head_symbol      = head_data[47:46];
    wire        head_fetch       = head_data[48];
    wire [7:0]  head_pos         = head_data[56:49];
    wire [7:0]  head_slot        = head_data[64:57];

    wire grant       = head_valid && req_ready;
    wire request_pop = grant && (!head_two || second);

    // 32 entries hold one step of every context, so the queue never fills
    fmi_lane_fifo #(
        .WIDTH      (TOKEN_WIDTH),
        .ADDR_WIDTH (5)
    ) request_queue (
        .clk        (clk),
        .rst        (rst),
        .push       (token_push),
        .push_data  (token_data),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (request_pop)
    );

    always @(posedge clk)
        if (rst)
            second <= 1'b0;
        else if (grant)
            second <= head_two && !second;

    assign req_valid  = head_valid;
    assign req_line   = second ? head_line_bottom : head_line_top;
    assign req_symbol = head_symbol;
    assign req_tag    = {1'b0, !head_two ? KIND_BOTH : second ? KIND_BOTTOM : KIND_TOP,
                         head_context};

    // next base on the first line of a step
    assign base_rd_en   = grant && !second && head_fetch;
    assign base_rd_slot = head_slot;
    assign base_rd_pos  = head_pos;

    reg [`FMI_BASE_LATENCY-1:0]   base_pending;
    reg [5*`FMI_BASE_LATENCY-1:0] base_context;

    always @(posedge clk)
        if (rst)
            base_pending <= 0;
        else
            base_pending <= {base_pending[`FMI_BASE_LATENCY-2:0], base_rd_en};

    always @(posedge clk)
        base_context <= {base_context[5*`FMI_BASE_LATENCY-6:0], head_context};

    wire [4:0] base_return_context = base_context[5*`FMI_BASE_LATENCY-1 -: 5];

    reg  [1:0] next_symbol [0:31];
    reg  [4:0] d0_context;

    always @(posedge clk)
        if (base_pending[`FMI_BASE_LATENCY-1])
            next_symbol[base_return_context] <= base_rd_data;

    wire [1:0] next_symbol_read = next_symbol[d0_context];

    // ------------------------------------------------------------------------
    // Step state store
    // ------------------------------------------------------------------------
    // a reseeding lane adds the retry bit and the seed number
    localparam STATE_WIDTH = RESEEDING ? 102 : 100;

    wire [STATE_WIDTH-1:0] state_write_data;
    wire [STATE_WIDTH-1:0] state_read_data;

    fmi_lane_ram #(
        .WIDTH      (STATE_WIDTH),
        .ADDR_WIDTH (5)
    ) step_state (
        .clk           (clk),
        .write_enable  (token_push),
        .write_address (token_data[4:0]),
        .write_data    (state_write_data),
        .read_enable   (1'b1),
        .read_address  (rsp_tag[4:0]),
        .read_data     (state_read_data)
    );

    // ------------------------------------------------------------------------
    // Response and rank
    // ------------------------------------------------------------------------
    reg         r1_valid;
    reg  [4:0]  r1_context;
    reg  [1:0]  r1_kind;
    reg         r1_error;
    reg  [63:0] r1_word0;
    reg  [63:0] r1_word1;
    reg  [25:0] r1_super;

    always @(posedge clk) begin
        if (rst)
            r1_valid <= 1'b0;
        else
            r1_valid <= rsp_valid;
        r1_context <= rsp_tag[4:0];
        r1_kind    <= rsp_tag[6:5];
        r1_error   <= rsp_error;
        r1_word0   <= rsp_word0;
        r1_word1   <= rsp_word1;
        r1_super   <= rsp_super;
    end

    wire [19:0] r1_line_top      = state_read_data[19:0];
    wire [19:0] r1_line_bottom   = state_read_data[39:20];
    wire [4:0]  r1_offset_top    = state_read_data[44:40];
    wire [5:0]  r1_offset_bottom = state_read_data[50:45];
    wire [1:0]  r1_symbol        = state_read_data[52:51];
    wire [STATE_WIDTH-54:0] r1_carry = state_read_data[STATE_WIDTH-1:53];

    localparam SIDE_WIDTH = STATE_WIDTH - 45;

    wire [SIDE_WIDTH-1:0] r1_side = {r1_carry, r1_error, r1_kind, r1_context};
    wire [SIDE_WIDTH-1:0] r6_side;
    wire                  r6_valid;
    wire [25:0]           rank_top;
    wire [25:0]           rank_bottom;

    fmi_lane_rank #(
        .SIDE_WIDTH (SIDE_WIDTH)
    ) rank (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (r1_valid),
        .in_side       (r1_side),
        .word0         (r1_word0),
        .word1         (r1_word1),
        .superblock    (r1_super),
        .symbol        (r1_symbol),
        .line          (r1_kind == KIND_BOTTOM ? r1_line_bottom : r1_line_top),
        .offset_top    (r1_offset_top),
        .offset_bottom (r1_offset_bottom),
        .c_table       (c_table),
        .sentinel      (sentinel),
        .out_valid     (r6_valid),
        .out_side      (r6_side),
        .rank_top      (rank_top),
        .rank_bottom   (rank_bottom)
    );

    wire [4:0]  r6_context  = r6_side[4:0];
    wire [1:0]  r6_kind     = r6_side[6:5];
    wire        r6_error    = r6_side[7];
    wire [7:0]  r6_position = r6_side[15:8];
    wire [15:0] r6_lines    = r6_side[31:16];
    wire        r6_two      = r6_side[32];
    wire [7:0]  r6_mark     = r6_side[40:33];
    wire        r6_phase    = r6_side[41];
    wire [4:0]  r6_status   = r6_side[46:42];
    wire [7:0]  r6_slot     = r6_side[54:47];
    wire        r6_retry    = RESEEDING && r6_side[SIDE_WIDTH-2];
    wire        r6_seed     = RESEEDING && r6_side[SIDE_WIDTH-1];

    // ------------------------------------------------------------------------
    // First bound of a two-line step
    // ------------------------------------------------------------------------
    reg  [25:0] held_bound [0:31];
    reg  [31:0] held;
    reg  [31:0] held_error;

    wire        holding       = held[r6_context];
    wire [25:0] held_value    = held_bound[r6_context];
    wire        hold_first    = r6_valid && r6_kind != KIND_BOTH && !holding;

    assign step_complete = r6_valid && (r6_kind == KIND_BOTH || holding);

    wire [25:0] step_top    = r6_kind == KIND_BOTTOM ? held_value : rank_top;
    wire [25:0] step_bottom = r6_kind == KIND_TOP    ? held_value : rank_bottom;
    wire        step_error  = r6_error || (holding && held_error[r6_context]);

    always @(posedge clk)
        if (hold_first)
            held_bound[r6_context] <= r6_kind == KIND_TOP ? rank_top : rank_bottom;

    always @(posedge clk)
        if (rst) begin
            held       <= 32'd0;
            held_error <= 32'd0;
        end else if (hold_first) begin
            held[r6_context]       <= 1'b1;
            held_error[r6_context] <= r6_error;
        end else if (step_complete && r6_kind != KIND_BOTH) begin
            held[r6_context] <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Decide stage 0, completed step or start event
    // ------------------------------------------------------------------------
    reg         d0_valid;
    reg         d0_start;
    reg  [25:0] d0_top;
    reg  [25:0] d0_bottom;
    reg         d0_error;
    reg         d0_skip;
    reg  [7:0]  d0_position;
    reg  [15:0] d0_lines;
    reg  [1:0]  d0_step_lines;
    reg  [7:0]  d0_mark;
    reg         d0_phase;
    reg  [4:0]  d0_status;
    reg  [7:0]  d0_slot;
    reg  [1:0]  d0_start_symbol;
    reg         d0_retry;
    reg         d0_seed;
    reg         d0_stored_symbol;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  next_d0_context = step_complete ? r6_context : adm2_context;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (rst)
            d0_valid <= 1'b0;
        else
            d0_valid <= step_complete || start_take;

    always @(posedge clk)
        if (step_complete) begin
            d0_start        <= 1'b0;
            d0_context      <= r6_context;
            d0_top          <= step_top;
            d0_bottom       <= step_bottom;
            d0_error        <= step_error;
            d0_skip         <= 1'b0;
            d0_position     <= r6_position;
            d0_lines        <= r6_lines;
            d0_step_lines   <= r6_two ? 2'd2 : 2'd1;
            d0_mark         <= r6_mark;
            d0_phase        <= r6_phase;
            d0_status       <= r6_status;
            d0_slot         <= r6_slot;
            d0_start_symbol <= 2'd0;
        end else begin
            d0_start        <= 1'b1;
            d0_context      <= adm2_context;
            d0_top          <= adm2_top;
            d0_bottom       <= adm2_bottom;
            d0_error        <= 1'b0;
            d0_skip         <= adm2_skip;
            d0_position     <= adm2_position;
            d0_lines        <= adm2_lines;
            d0_step_lines   <= 2'd0;
            d0_mark         <= adm2_mark;
            d0_phase        <= adm2_phase;
            d0_status       <= adm2_status;
            d0_slot         <= adm2_slot;
            d0_start_symbol <= adm2_symbol;
        end

    always @(posedge clk)
        if (step_complete) begin
            d0_retry         <= r6_retry;
            d0_seed          <= r6_seed;
            d0_stored_symbol <= 1'b0;
        end else begin
            d0_retry         <= adm2_retry;
            d0_seed          <= adm2_seed;
            d0_stored_symbol <= adm2_stored_symbol;
        end

    wire [7:0] d0_stop = d0_phase ? d0_mark : 8'd0;

    // ------------------------------------------------------------------------
    // Decide stage 1
    // ------------------------------------------------------------------------
    reg         d1_valid;
    reg  [4:0]  d1_context;
    reg  [25:0] d1_top;
    reg  [25:0] d1_bottom;
    reg  [24:0] d1_bottom_less;
    reg         d1_error;
    reg         d1_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    reg         d1_skip;
    reg         d1_at_mark;
    reg         d1_at_stop;
    reg         d1_short_of_mark;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         d1_fetch;
    reg  [7:0]  d1_position;
    reg  [7:0]  d1_pos;
    reg  [15:0] d1_lines;
    reg  [7:0]  d1_mark;
    reg         d1_phase;
    reg  [4:0]  d1_status;
    reg  [7:0]  d1_slot;
    reg  [1:0]  d1_symbol;
    reg         d1_retry;
    reg         d1_seed;

    always @(posedge clk)
        if (rst)
            d1_valid <= 1'b0;
        else
            d1_valid <= d0_valid;

    always @(posedge clk) begin
        d1_context       <= d0_context;
        d1_top           <= d0_top;
        d1_bottom        <= d0_bottom;
        d1_bottom_less   <= d0_bottom[24:0] - 1'b1;
        d1_error         <= d0_error;
        d1_empty         <= d0_skip || d0_top >= d0_bottom;
        d1_skip          <= d0_skip;
        d1_at_mark       <= d0_position == d0_mark;
        d1_at_stop       <= d0_position == d0_stop;
        d1_short_of_mark <= d0_position < d0_mark;
        // The last step of a retry fetches the base below its stop, because
        // the seed's next retry takes its first symbol from there.
        d1_fetch         <= d0_retry || d0_position != d0_stop + 8'd1;
        d1_position      <= d0_position - 8'd1;
        d1_pos           <= d0_position - 8'd2;
        d1_lines         <= d0_lines + {14'd0, d0_step_lines};
        d1_mark          <= d0_mark;
        d1_phase         <= d0_phase;
        d1_status        <= d0_status;
        d1_slot          <= d0_slot;
        d1_symbol        <= d0_start && !d0_stored_symbol ? d0_start_symbol : next_symbol_read;
        d1_retry         <= d0_retry;
        d1_seed          <= d0_seed;
    end

    reg ev_step_reg;

    always @(posedge clk)
        if (rst)
            ev_step_reg <= 1'b0;
        else
            ev_step_reg <= d0_valid && !d0_start;

    assign ev_step = ev_step_reg;

    reg ev_retry_reg;

    always @(posedge clk)
        if (rst)
            ev_retry_reg <= 1'b0;
        else
            ev_retry_reg <= start_take && adm2_retry;

    assign ev_retry = ev_retry_reg;

    // next step of the same string
    wire [19:0] next_line_top    = d1_top[24:5];
    wire [4:0]  next_offset_top  = d1_top[4:0];
    wire [19:0] next_line_bottom = d1_bottom_less[24:5];
    wire [5:0]  next_offset_bottom = {1'b0, d1_bottom_less[4:0]} + 6'd1;
    wire        next_two         = next_line_top != next_line_bottom;

    // ------------------------------------------------------------------------
    // Lane decisions and results
    // ------------------------------------------------------------------------
    reg         push;
    reg  [19:0] push_line_top;
    reg  [19:0] push_line_bottom;
    reg  [4:0]  push_offset_top;
    reg  [5:0]  push_offset_bottom;
    reg         push_two;
    reg  [1:0]  push_symbol;
    reg  [7:0]  push_position;
    reg         push_fetch;
    reg  [7:0]  push_pos;
    reg         push_phase;
    reg  [4:0]  push_status;

    reg         interval_write;
    /* verilator lint_off UNUSEDSIGNAL */
    reg         interval_seed;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         finish;
    reg  [8:0]  finish_aux;
    reg         finish_retry;

    // a reseeding lane marks the ends of retries
    localparam DONE_WIDTH = RESEEDING ? 31 : 30;

    wire                  done_valid;
    wire [DONE_WIDTH-1:0] done_data;
    wire                  done_pop;
    wire [4:0]            done_context = done_data[4:0];
    wire [15:0]           done_lines   = done_data[20:5];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]            done_aux     = done_data[29:21];
    wire                  done_retry   = RESEEDING && done_data[DONE_WIDTH-1];
    /* verilator lint_on UNUSEDSIGNAL */

    assign token_push = d1_valid && push;
    assign token_data = {d1_slot, push_pos, push_fetch, push_symbol, push_two,
                         push_line_bottom, push_line_top, d1_context};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [101:0] state_write_full = {d1_seed, d1_retry,
                                     d1_slot, push_status, push_phase, d1_mark, push_two,
                                     d1_lines, push_position, push_symbol,
                                     push_offset_bottom, push_offset_top,
                                     push_line_bottom, push_line_top};
    wire [30:0]  done_write_full  = {finish_retry, finish_aux, d1_lines, d1_context};
    /* verilator lint_on UNUSEDSIGNAL */

    assign state_write_data = state_write_full[STATE_WIDTH-1:0];

    fmi_lane_fifo #(
        .WIDTH      (DONE_WIDTH),
        .ADDR_WIDTH (5)
    ) done_queue (
        .clk        (clk),
        .rst        (rst),
        .push       (d1_valid && finish),
        .push_data  (done_write_full[DONE_WIDTH-1:0]),
        .head_valid (done_valid),
        .head_data  (done_data),
        .pop        (done_pop)
    );

    generate
        if (SEED_LANE) begin : seed

            // ================================================================
            // Seed lane
            // ================================================================
            localparam START_WIDTH = 65;

            // seed 0 first step, prepared at admission
            wire [25:0] top0         = adm1_jump0[51:26];
            wire [25:0] bottom0      = adm1_jump0[25:0];
            wire [24:0] bottom0_less = bottom0[24:0] - 1'b1;
            wire        ok0          = !adm1_flags[1] && top0 < bottom0;
            wire [1:0]  code0        = adm1_flags[1] ? SEED_N : SEED_EMPTY;

            wire [START_WIDTH-1:0] start_write = {
                ok0, code0, adm1_third - 8'd8, adm1_first0,
                top0[24:5] != bottom0_less[24:5],
                {1'b0, bottom0_less[4:0]} + 6'd1, top0[4:0],
                bottom0_less[24:5], top0[24:5]};
            wire [START_WIDTH-1:0] start_read;

            fmi_lane_ram #(
                .WIDTH      (START_WIDTH),
                .ADDR_WIDTH (5)
            ) seed0_start (
                .clk           (clk),
                .write_enable  (adm1_move),
                .write_address (adm1_context),
                .write_data    (start_write),
                .read_enable   (1'b1),
                .read_address  (next_d0_context),
                .read_data     (start_read)
            );

            reg [START_WIDTH-1:0] d1_start0;

            always @(posedge clk)
                d1_start0 <= start_read;

            wire [19:0] s0_line_top      = d1_start0[19:0];
            wire [19:0] s0_line_bottom   = d1_start0[39:20];
            wire [4:0]  s0_offset_top    = d1_start0[44:40];
            wire [5:0]  s0_offset_bottom = d1_start0[50:45];
            wire        s0_two           = d1_start0[51];
            wire [1:0]  s0_symbol        = d1_start0[53:52];
            wire [7:0]  s0_position      = d1_start0[61:54];
            wire [1:0]  s0_code          = d1_start0[63:62];
            wire        s0_ok            = d1_start0[64];

            // A retry ends with FOUND when completed, EMPTY or ECC otherwise.
            wire        seed_end = d1_error || d1_empty || d1_at_stop;
            wire [1:0]  code     = d1_error ? SEED_ECC :
                                   d1_empty ? (d1_skip ? SEED_N : SEED_EMPTY) : SEED_FOUND;

            always @* begin
                push               = 1'b0;
                push_line_top      = next_line_top;
                push_line_bottom   = next_line_bottom;
                push_offset_top    = next_offset_top;
                push_offset_bottom = next_offset_bottom;
                push_two           = next_two;
                push_symbol        = d1_symbol;
                push_position      = d1_position;
                push_fetch         = d1_fetch;
                push_pos           = d1_pos;
                push_phase         = d1_phase;
                push_status        = d1_status;
                interval_write     = 1'b0;
                interval_seed      = d1_phase;
                finish             = 1'b0;
                finish_aux         = {d1_status, 2'b00, 2'b00};
                finish_retry       = 1'b0;

                if (seed_end && code == SEED_FOUND)
                    interval_write = 1'b1;

                if (!seed_end) begin
                    push = 1'b1;
                end else if (d1_phase) begin
                    push_status = {code, d1_status[2:0]};
                    if (s0_ok) begin
                        push               = 1'b1;
                        push_line_top      = s0_line_top;
                        push_line_bottom   = s0_line_bottom;
                        push_offset_top    = s0_offset_top;
                        push_offset_bottom = s0_offset_bottom;
                        push_two           = s0_two;
                        push_symbol        = s0_symbol;
                        push_position      = s0_position;
                        push_fetch         = 1'b1;
                        push_pos           = s0_position - 8'd1;
                        push_phase         = 1'b0;
                    end else begin
                        finish     = 1'b1;
                        finish_aux = {code, d1_status[2:0], 2'b00, s0_code};
                    end
                end else begin
                    finish     = 1'b1;
                    finish_aux = {d1_status, 2'b00, code};
                end

                // a retry always ends in the done queue and keeps the intervals
                if (d1_retry) begin
                    push           = !seed_end;
                    interval_write = 1'b0;
                    finish         = seed_end;
                    finish_aux     = {6'd0, d1_seed, code};
                    finish_retry   = 1'b1;
                end
            end

            // intervals of seeds 0 and 1
            wire [51:0] interval_read;
            reg         interval_read_enable;
            reg         interval_read_seed;

            fmi_lane_ram #(
                .WIDTH      (52),
                .ADDR_WIDTH (6)
            ) intervals (
                .clk           (clk),
                .write_enable  (d1_valid && interval_write),
                .write_address ({interval_seed, d1_context}),
                .write_data    ({d1_top, d1_bottom}),
                .read_enable   (interval_read_enable),
                .read_address  ({interval_read_seed, done_context}),
                .read_data     (interval_read)
            );

            // repetitive limit, slot and seed 2 from admission, and with
            // reseeding the retry count and the bases below seeds 1 and 2
            localparam RECORD_WIDTH = RESEED ? 93 : 86;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [92:0] record_write = {in_desc[`FMI_DESC_RESEED], in_desc[`FMI_DESC_BASE_SEED2],
                                        in_desc[`FMI_DESC_BASE_SEED1], in_desc[`FMI_DESC_REP_LIMIT],
                                        in_desc[`FMI_DESC_SLOT], in_seed2};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [RECORD_WIDTH-1:0] record_read;
            reg                     record_read_enable;

            fmi_lane_ram #(
                .WIDTH      (RECORD_WIDTH),
                .ADDR_WIDTH (5)
            ) record (
                .clk           (clk),
                .write_enable  (accept),
                .write_address (free_id),
                .write_data    (record_write[RECORD_WIDTH-1:0]),
                .read_enable   (record_read_enable),
                .read_address  (done_context),
                .read_data     (record_read)
            );

            wire [25:0] rep_limit = record_read[85:60];

            // result assembly
            localparam OUT_IDLE   = 3'd0;
            localparam OUT_SEED0  = 3'd1;
            localparam OUT_SEED1  = 3'd2;
            localparam OUT_SIZE   = 3'd3;
            localparam OUT_REP    = 3'd4;
            localparam OUT_HOLD   = 3'd5;
            localparam OUT_DECIDE = 3'd6;

            reg  [2:0]  out_state;
            reg  [77:0] out_top;
            reg  [77:0] out_bottom;
            reg  [25:0] size0;
            reg  [25:0] size1;
            reg  [25:0] size2;
            reg  [15:0] out_status;
            reg         out_valid;

            // seed codes of the first finish, kept in the reseed state
            // for the evaluations after a retry
            wire [6:0]  state_codes;
            wire [6:0]  codes   = done_retry ? state_codes : {done_aux[8:4], done_aux[1:0]};
            wire [1:0]  code_s0 = codes[1:0];
            wire [1:0]  code_s1 = codes[6:5];
            wire [1:0]  code_s2 = codes[4:3];
            wire        whole_n = codes[2];

            wire        retry_load;
            wire        retry_due;
            wire        reseed_off;

            always @* begin
                interval_read_enable = 1'b0;
                interval_read_seed   = 1'b0;
                record_read_enable   = 1'b0;
                case (out_state)
                    OUT_IDLE: begin
                        interval_read_enable = done_valid;
                        record_read_enable   = done_valid;
                    end
                    OUT_SEED0: begin
                        interval_read_enable = 1'b1;
                        interval_read_seed   = 1'b1;
                    end
                    default: ;
                endcase
            end

            always @(posedge clk) begin
                if (rst) begin
                    out_state <= OUT_IDLE;
                    out_valid <= 1'b0;
                end else begin
                    case (out_state)
                        OUT_IDLE:
                            if (done_valid)
                                out_state <= OUT_SEED0;
                        OUT_SEED0: begin
                            out_top[25:0]    <= code_s0 == SEED_FOUND ? interval_read[51:26] : 26'd0;
                            out_bottom[25:0] <= code_s0 == SEED_FOUND ? interval_read[25:0]  : 26'd0;
                            out_state        <= OUT_SEED1;
                        end
                        OUT_SEED1: begin
                            out_top[51:26]    <= code_s1 == SEED_FOUND ? interval_read[51:26] : 26'd0;
                            out_bottom[51:26] <= code_s1 == SEED_FOUND ? interval_read[25:0]  : 26'd0;
                            out_top[77:52]    <= code_s2 == SEED_FOUND ? record_read[51:26]   : 26'd0;
                            out_bottom[77:52] <= code_s2 == SEED_FOUND ? record_read[25:0]    : 26'd0;
                            out_state         <= OUT_SIZE;
                        end
                        OUT_SIZE: begin
                            size0     <= out_bottom[25:0]  - out_top[25:0];
                            size1     <= out_bottom[51:26] - out_top[51:26];
                            size2     <= out_bottom[77:52] - out_top[77:52];
                            out_state <= OUT_REP;
                        end
                        OUT_REP: begin
                            out_status <= {size2 > rep_limit, code_s2 == SEED_ECC,
                                           code_s2 == SEED_N, code_s2 == SEED_EMPTY,
                                           size1 > rep_limit, code_s1 == SEED_ECC,
                                           code_s1 == SEED_N, code_s1 == SEED_EMPTY,
                                           size0 > rep_limit, code_s0 == SEED_ECC,
                                           code_s0 == SEED_N, code_s0 == SEED_EMPTY,
                                           2'b00, whole_n, 1'b0};
                            // A read admitted with R = 0 skips the decision, so
                            // that its record leaves when the golden image's does.
                            if (RESEED && !reseed_off) begin
                                out_state <= OUT_DECIDE;
                            end else begin
                                out_valid <= 1'b1;
                                out_state <= OUT_HOLD;
                            end
                        end
                        OUT_DECIDE:
                            if (!RESEED) begin
                                out_state <= OUT_IDLE;
                            end else if (retry_load) begin
                                out_state <= OUT_IDLE;
                            end else if (!retry_due) begin
                                out_valid <= 1'b1;
                                out_state <= OUT_HOLD;
                            end
                        OUT_HOLD:
                            if (res_ready) begin
                                out_valid <= 1'b0;
                                out_state <= OUT_IDLE;
                            end
                        default:
                            out_state <= OUT_IDLE;
                    endcase
                end
            end

            wire record_taken = out_state == OUT_HOLD && res_ready;

            assign done_pop        = record_taken || retry_load;
            assign release_context = record_taken;
            assign release_id      = done_context;

            assign res_valid  = out_valid;
            assign res_slot   = record_read[59:52];
            assign res_status = out_status;
            assign res_lines  = done_lines;
            assign res_top    = out_top;
            assign res_bot    = out_bottom;

            assign ho_valid       = 1'b0;
            assign ho_desc        = 215'd0;
            assign ho_lines       = 16'd0;
            assign ho_seed2       = 52'd0;
            assign ho_seed2_empty = 1'b0;

            // ================================================================
            // Retry path
            // ================================================================
            if (RESEED) begin : retry

                localparam NONE        = 3'd0;
                localparam NARROWED    = 3'd1;
                localparam REPETITIVE  = 3'd2;
                localparam RETRY_EMPTY = 3'd3;
                localparam RETRY_ECC   = 3'd4;
                localparam BLOCKED     = 3'd5;

                wire [2:0] retries    = record_read[92:90];

                assign reseed_off = retries == 3'd0;
                wire [1:0] base_seed2 = record_read[89:88];
                wire [1:0] base_seed1 = record_read[87:86];

                // reseed write register
                reg         write_valid;
                reg         write_seed;
                reg  [4:0]  write_context;
                reg  [51:0] write_interval;

                always @(posedge clk)
                    if (rst)
                        write_valid <= 1'b0;
                    else
                        write_valid <= d1_valid && d1_retry && seed_end && code == SEED_FOUND;

                always @(posedge clk) begin
                    write_seed     <= d1_seed;
                    write_context  <= d1_context;
                    write_interval <= {d1_top, d1_bottom};
                end

                // last completed retry of seeds 1 and 2
                wire [51:0] reseed_read;
                reg         reseed_read_enable;
                reg         reseed_read_seed;

                fmi_lane_ram #(
                    .WIDTH      (52),
                    .ADDR_WIDTH (6),
                    .BLOCK      (1)
                ) reseeds (
                    .clk           (clk),
                    .write_enable  (write_valid),
                    .write_address ({write_seed, write_context}),
                    .write_data    (write_interval),
                    .read_enable   (reseed_read_enable),
                    .read_address  ({reseed_read_seed, done_context}),
                    .read_data     (reseed_read)
                );

                always @* begin
                    reseed_read_enable = 1'b0;
                    reseed_read_seed   = 1'b0;
                    case (out_state)
                        OUT_IDLE:  reseed_read_enable = done_valid;
                        OUT_SEED0: begin
                            reseed_read_enable = 1'b1;
                            reseed_read_seed   = 1'b1;
                        end
                        default: ;
                    endcase
                end

                // k, written with the seed 0 start
                wire [6:0] third;

                fmi_lane_ram #(
                    .WIDTH      (7),
                    .ADDR_WIDTH (5)
                ) thirds (
                    .clk           (clk),
                    .write_enable  (adm1_move),
                    .write_address (adm1_context),
                    .write_data    (adm1_third[6:0]),
                    .read_enable   (record_read_enable),
                    .read_address  (done_context),
                    .read_data     (third)
                );

                // reseed state: outcome and completed retries per seed
                reg  [2:0]  count1;
                reg  [2:0]  count2;
                reg  [2:0]  outcome1;
                reg  [2:0]  outcome2;
                reg  [51:0] reseed1;
                reg  [51:0] reseed2;
                reg  [25:0] retried_size;
                wire [18:0] state_read;

                wire        candidate1 = retries != 3'd0 && out_status[11];
                wire        candidate2 = retries != 3'd0 && out_status[15];
                wire [2:0]  final1     = candidate1 && code_s0 == SEED_N ? BLOCKED : outcome1;
                wire [2:0]  final2     = candidate2 && code_s1 == SEED_N ? BLOCKED : outcome2;
                wire        due1       = candidate1 && final1 == NONE && count1 < retries;
                wire        due2       = candidate2 && final2 == NONE && count2 < retries;

                fmi_lane_ram #(
                    .WIDTH      (19),
                    .ADDR_WIDTH (5)
                ) reseed_state (
                    .clk           (clk),
                    .write_enable  (out_state == OUT_DECIDE),
                    .write_address (done_context),
                    .write_data    ({final2, count2, final1, count1, codes}),
                    .read_enable   (record_read_enable),
                    .read_address  (done_context),
                    .read_data     (state_read)
                );

                assign state_codes = state_read[6:0];

                // outcome of the retry that has just ended
                wire        ended_seed  = done_aux[2];
                wire [1:0]  ended_code  = done_aux[1:0];
                wire [2:0]  ended_count = (ended_seed ? state_read[15:13] : state_read[9:7]) + 3'd1;
                reg  [2:0]  ended_outcome;

                always @*
                    if (ended_code == SEED_ECC)
                        ended_outcome = RETRY_ECC;
                    else if (ended_code == SEED_EMPTY)
                        ended_outcome = RETRY_EMPTY;
                    else if (retried_size <= rep_limit)
                        ended_outcome = NARROWED;
                    else if (ended_count == retries)
                        ended_outcome = REPETITIVE;
                    else
                        ended_outcome = NONE;

                always @(posedge clk) begin
                    if (out_state == OUT_SEED0)
                        reseed1 <= reseed_read;
                    if (out_state == OUT_SEED1)
                        reseed2 <= reseed_read;
                    if (out_state == OUT_SIZE)
                        retried_size <= ended_seed ? reseed2[25:0] - reseed2[51:26]
                                                   : reseed1[25:0] - reseed1[51:26];

                    if (out_state == OUT_REP && reseed_off) begin
                        reseed1 <= 52'd0;
                        reseed2 <= 52'd0;
                    end

                    if (out_state == OUT_REP) begin
                        count1   <= 3'd0;
                        count2   <= 3'd0;
                        outcome1 <= NONE;
                        outcome2 <= NONE;
                        if (done_retry) begin
                            count1   <= state_read[9:7];
                            outcome1 <= state_read[12:10];
                            count2   <= state_read[15:13];
                            outcome2 <= state_read[18:16];
                            if (ended_seed) begin
                                outcome2 <= ended_outcome;
                                if (ended_code == SEED_FOUND)
                                    count2 <= ended_count;
                            end else begin
                                outcome1 <= ended_outcome;
                                if (ended_code == SEED_FOUND)
                                    count1 <= ended_count;
                            end
                        end
                    end

                    // slots of seeds without a completed retry are zero
                    if (out_state == OUT_DECIDE && !retry_due) begin
                        outcome1 <= final1;
                        outcome2 <= final2;
                        if (count1 == 3'd0)
                            reseed1 <= 52'd0;
                        if (count2 == 3'd0)
                            reseed2 <= 52'd0;
                    end
                end

                assign retry_due = due1 || due2;

                // next retry, seed 1 first
                reg                    pending;
                reg  [RETRY_WIDTH-1:0] pending_start;

                wire [2:0]  count     = due1 ? count1 : count2;
                wire [7:0]  anchor    = due1 ? {1'b0, third} : {third, 1'b0};
                wire [7:0]  extension = {3'd0, count, 2'b00} + {5'd0, count};
                wire [7:0]  position  = anchor - extension;
                wire [51:0] original  = due1 ? {out_top[51:26], out_bottom[51:26]}
                                             : {out_top[77:52], out_bottom[77:52]};
                wire [51:0] interval  = count == 3'd0 ? original : due1 ? reseed1 : reseed2;

                assign retry_load = out_state == OUT_DECIDE && retry_due && !pending;

                always @(posedge clk)
                    if (rst)
                        pending <= 1'b0;
                    else if (retry_load)
                        pending <= 1'b1;
                    else if (retry_move)
                        pending <= 1'b0;

                always @(posedge clk)
                    if (retry_load)
                        pending_start <= {done_lines, !due1, count != 3'd0,
                                          due1 ? base_seed1 : base_seed2,
                                          position - 8'd5, position,
                                          interval[25:0], interval[51:26],
                                          record_read[59:52], done_context};

                assign retry_valid = pending;
                assign retry_start = pending_start;

                wire [4:0] extension1 = {count1, 2'b00} + {2'b00, count1};
                wire [4:0] extension2 = {count2, 2'b00} + {2'b00, count2};

                assign res_reseed = {extension2, outcome2, reseed2[25:0], reseed2[51:26],
                                     extension1, outcome1, reseed1[25:0], reseed1[51:26]};

            end else begin : plain

                assign retry_due   = 1'b0;
                assign retry_load  = 1'b0;
                assign retry_valid = 1'b0;
                assign retry_start = {RETRY_WIDTH{1'b0}};
                assign state_codes = 7'd0;
                assign reseed_off  = 1'b1;
                assign res_reseed  = 120'd0;

            end

        end else begin : whole

            // ================================================================
            // Whole-read lane
            // ================================================================
            always @* begin
                push               = 1'b0;
                push_line_top      = next_line_top;
                push_line_bottom   = next_line_bottom;
                push_offset_top    = next_offset_top;
                push_offset_bottom = next_offset_bottom;
                push_two           = next_two;
                push_symbol        = d1_symbol;
                push_position      = d1_position;
                push_fetch         = d1_fetch;
                push_pos           = d1_pos;
                push_phase         = d1_phase;
                push_status        = d1_status;
                interval_write     = 1'b0;
                interval_seed      = 1'b0;
                finish             = 1'b0;
                finish_aux         = 9'd0;
                finish_retry       = 1'b0;

                if (d1_error) begin
                    finish     = 1'b1;
                    finish_aux = 9'b000000010;
                end else if (d1_empty) begin
                    finish     = 1'b1;
                    finish_aux = {6'd0, 1'b1, 1'b0, !d1_short_of_mark};
                end else begin
                    interval_write = d1_at_mark || (d1_at_stop && !d1_phase);
                    if (d1_at_stop) begin
                        finish     = 1'b1;
                        finish_aux = {6'd0, d1_phase, 1'b0, 1'b0};
                    end else begin
                        push = 1'b1;
                    end
                end
            end

            wire        handoff     = done_aux[2];
            wire        whole_ecc   = done_aux[1];
            wire        seed2_empty = done_aux[0];

            // descriptor as admitted, bits 214..208 only with reseeding
            localparam DESC_WIDTH = RESEED ? 215 : 208;

            wire [DESC_WIDTH-1:0] desc_read;
            reg                   out_read;

            fmi_lane_ram #(
                .WIDTH      (DESC_WIDTH),
                .ADDR_WIDTH (5),
                .BLOCK      (1)
            ) descriptors (
                .clk           (clk),
                .write_enable  (accept),
                .write_address (free_id),
                .write_data    (in_desc[DESC_WIDTH-1:0]),
                .read_enable   (out_read),
                .read_address  (done_context),
                .read_data     (desc_read)
            );

            // whole-read interval, or seed 2 for a handoff
            wire [51:0] interval_read;

            fmi_lane_ram #(
                .WIDTH      (52),
                .ADDR_WIDTH (5)
            ) intervals (
                .clk           (clk),
                .write_enable  (d1_valid && interval_write),
                .write_address (d1_context),
                .write_data    ({d1_top, d1_bottom}),
                .read_enable   (out_read),
                .read_address  (done_context),
                .read_data     (interval_read)
            );

            localparam OUT_IDLE = 2'd0;
            localparam OUT_READ = 2'd1;
            localparam OUT_HOLD = 2'd2;

            reg [1:0] out_state;
            reg       out_result;
            reg       out_handoff;

            always @* out_read = out_state == OUT_IDLE && done_valid;

            always @(posedge clk) begin
                if (rst) begin
                    out_state   <= OUT_IDLE;
                    out_result  <= 1'b0;
                    out_handoff <= 1'b0;
                end else begin
                    case (out_state)
                        OUT_IDLE:
                            if (done_valid)
                                out_state <= OUT_READ;
                        OUT_READ: begin
                            out_result  <= !handoff;
                            out_handoff <= handoff;
                            out_state   <= OUT_HOLD;
                        end
                        OUT_HOLD:
                            if ((out_result && res_ready) || (out_handoff && ho_ready)) begin
                                out_result  <= 1'b0;
                                out_handoff <= 1'b0;
                                out_state   <= OUT_IDLE;
                            end
                        default:
                            out_state <= OUT_IDLE;
                    endcase
                end
            end

            wire [3:0]  flags = desc_read[`FMI_DESC_FLAGS];
            wire [25:0] found_top    = whole_ecc ? 26'd0 : interval_read[51:26];
            wire [25:0] found_bottom = whole_ecc ? 26'd0 : interval_read[25:0];

            assign done_pop        = out_state == OUT_HOLD &&
                                     ((out_result && res_ready) || (out_handoff && ho_ready));
            assign release_context = done_pop;
            assign release_id      = done_context;

            assign res_valid  = out_result;
            assign res_slot   = desc_read[`FMI_DESC_SLOT];
            assign res_status = whole_ecc ?
                                {2'b00, flags[3], 3'b000, flags[2], 3'b000, flags[1],
                                 2'b00, 1'b1, flags[0], 1'b0} :
                                16'h0001;
            assign res_lines  = done_lines;
            assign res_top    = {52'd0, found_top};
            assign res_bot    = {52'd0, found_bottom};

            assign ho_valid       = out_handoff;
            assign ho_lines       = done_lines;
            assign ho_seed2       = seed2_empty ? 52'd0 : interval_read;
            assign ho_seed2_empty = seed2_empty;

            if (RESEED) begin : wide
                assign ho_desc = desc_read;
            end else begin : narrow
                assign ho_desc = {7'd0, desc_read};
            end

            assign retry_valid = 1'b0;
            assign retry_start = {RETRY_WIDTH{1'b0}};
            assign res_reseed  = 120'd0;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    always @(posedge clk)
        if (rst) begin
            busy       <= 32'd0;
            free_count <= 6'd32;
        end else begin
            if (accept)
                busy[free_id] <= 1'b1;
            if (release_context)
                busy[release_id] <= 1'b0;
            if (accept && !release_context)
                free_count <= free_count - 1'b1;
            else if (release_context && !accept)
                free_count <= free_count + 1'b1;
        end

    assign free_contexts = free_count;
    assign idle          = busy == 32'd0;

endmodule
