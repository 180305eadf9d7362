// ============================================================================
// fmi_eth_txq.v : transmit frame queue with word-count prefix
// ============================================================================
module fmi_eth_txq #(
    parameter ADDR_W    = 9,
    parameter MAX_WORDS = 368
) (
    // stream side
    input  wire         clk_wr,
    input  wire         rst_wr,
    input  wire         global_wr,
    input  wire         tx_held,
    input  wire [31:0]  s_data,
    input  wire         s_last,
    input  wire         s_valid,
    output wire         s_ready,
    output wire         s_drained,

    // transmitter side
    input  wire         clk_rd,
    input  wire         rst_rd,
    input  wire         global_rd,
    output wire [32:0]  rd_data,
    output wire         rd_valid,
    input  wire         rd_ready,
    input  wire         rd_frame_done,
    output wire         rd_discard,
    output wire [ADDR_W-1:0] rd_discard_frames
);
    // Every frame is stored behind one prefix word holding its payload word
    // count, written last, so the transmitter knows the IPv4 and UDP lengths
    // before it sends the header.
    reg        open;
    reg        oversize;
    reg        head_due;
    reg  [8:0] words;
    wire       space;
    wire       fifo_drained;

    wire held   = rst_wr || global_wr;
    wire accept = s_valid && s_ready;
    wire limit  = open && words == MAX_WORDS[8:0];

    assign s_ready   = !held && !head_due && (oversize || (space && !tx_held));
    assign s_drained = !open && !head_due && fifo_drained;

    // A prefix write that meets a reset still completes its frame.
    always @(posedge clk_wr)
        if (held) begin
            open     <= 1'b0;
            oversize <= 1'b0;
            head_due <= 1'b0;
            words    <= 9'd0;
        end else if (head_due) begin
            head_due <= 1'b0;
        end else if (accept) begin
            if (oversize) begin
                oversize <= !s_last;
            end else if (limit) begin
                open     <= 1'b0;
                oversize <= !s_last;
            end else begin
                open     <= !s_last;
                head_due <= s_last;
                words    <= open ? words + 1'b1 : 9'd1;
            end
        end

    wire write_word = accept && !oversize && !limit;

    // The transmitter reads at 125 MHz, so the block RAM output register is used.
    fmi_frame_fifo #(.ADDR_W(ADDR_W), .FRAME_W(ADDR_W), .OUTPUT_REG(1)) fifo (
        .clk_wr            (clk_wr),
        .rst_wr            (rst_wr),
        .global_wr         (global_wr),
        .wr_en             (write_word),
        .wr_reserve        (write_word && !open),
        .wr_data           ({s_last, s_data}),
        .wr_head_en        (head_due && !global_wr),
        .wr_head_data      ({24'd0, words}),
        .wr_commit         (head_due && !global_wr),
        .wr_abort          (accept && !oversize && limit),
        .wr_space          (space),
        .wr_drained        (fifo_drained),
        .clk_rd            (clk_rd),
        .rst_rd            (rst_rd),
        .global_rd         (global_rd),
        .rd_data           (rd_data),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_frame_done     (rd_frame_done),
        .rd_discard        (rd_discard),
        .rd_discard_frames (rd_discard_frames)
    );
endmodule
