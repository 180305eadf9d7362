// ============================================================================
// fmi_frame_fifo.v : dual-clock frame FIFO with commit and rollback
// ============================================================================
module fmi_frame_fifo #(
    parameter ADDR_W  = 9,
    parameter FRAME_W = 9
) (
    // write side
    input  wire               clk_wr,
    input  wire               rst_wr,
    input  wire               global_wr,
    input  wire               wr_en,
    input  wire               wr_reserve,
    input  wire [32:0]        wr_data,
    input  wire               wr_head_en,
    input  wire [32:0]        wr_head_data,
    input  wire               wr_commit,
    input  wire               wr_abort,
    output reg                wr_space,

    // read side
    input  wire               clk_rd,
    input  wire               rst_rd,
    input  wire               global_rd,
    output reg  [32:0]        rd_data,
    output wire               rd_valid,
    input  wire               rd_ready,
    input  wire               rd_frame_done,
    output reg                rd_discard,
    output reg  [FRAME_W-1:0] rd_discard_frames
);
    localparam DEPTH = 1 << ADDR_W;

    reg [32:0] memory [0:DEPTH-1];

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    reg  [ADDR_W:0]    write_pointer;
    reg  [ADDR_W:0]    committed_pointer;
    reg  [FRAME_W-1:0] committed_frames;
    wire [ADDR_W:0]    read_pointer_seen;

    wire               write_taken = wr_en && !rst_wr;
    wire               write_any   = write_taken || wr_head_en;
    wire [ADDR_W-1:0]  write_slot  = wr_head_en ? committed_pointer[ADDR_W-1:0]
                                   : write_pointer[ADDR_W-1:0] + {{(ADDR_W-1){1'b0}}, wr_reserve};
    wire [32:0]        write_word  = wr_head_en ? wr_head_data : wr_data;
    wire [1:0]         write_step  = write_taken ? (wr_reserve ? 2'd2 : 2'd1) : 2'd0;
    wire [ADDR_W:0]    write_next  = write_pointer + {{(ADDR_W-1){1'b0}}, write_step};
    wire [ADDR_W:0]    used        = write_pointer - read_pointer_seen;

    always @(posedge clk_wr)
        if (write_any && !global_wr)
            memory[write_slot] <= write_word;

    // A one-side reset drops the open frame and keeps every committed one.
    // A commit that meets the first reset cycle still completes, because the
    // frame was already taken whole.
    always @(posedge clk_wr)
        if (global_wr) begin
            write_pointer     <= {(ADDR_W+1){1'b0}};
            committed_pointer <= {(ADDR_W+1){1'b0}};
            committed_frames  <= {FRAME_W{1'b0}};
            wr_space          <= 1'b0;
        end else begin
            wr_space <= used < DEPTH - 3;
            if (wr_commit) begin
                committed_pointer <= write_next;
                committed_frames  <= committed_frames + 1'b1;
                write_pointer     <= write_next;
            end else if (rst_wr || wr_abort) begin
                write_pointer <= committed_pointer;
            end else begin
                write_pointer <= write_next;
            end
        end

    // ------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------
    // Both pointers jump, the write pointer by a whole frame on commit and
    // the read pointer on a read-side reset, so neither may use a Gray
    // synchronizer. Each travels as a held register under handshake.
    wire [ADDR_W:0]    committed_seen;
    wire [FRAME_W-1:0] frames_seen;
    reg  [ADDR_W:0]    read_pointer;

    fmi_cdc_handshake #(.WIDTH(ADDR_W + 1 + FRAME_W)) cross_write (
        .clk_src   (clk_wr),
        .rst_src   (global_wr),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  ({committed_frames, committed_pointer}),
        .clk_dst   (clk_rd),
        .rst_dst   (global_rd),
        .dst_ready (1'b1),
        .dst_valid (),
        .dst_data  ({frames_seen, committed_seen})
    );

    fmi_cdc_handshake #(.WIDTH(ADDR_W + 1)) cross_read (
        .clk_src   (clk_rd),
        .rst_src   (global_rd),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  (read_pointer),
        .clk_dst   (clk_wr),
        .rst_dst   (global_wr),
        .dst_ready (1'b1),
        .dst_valid (),
        .dst_data  (read_pointer_seen)
    );

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    // The block RAM output has no register of its own in this mapping and
    // takes about 5 ns, so it feeds a fabric register and nothing else.
    reg  [32:0]        ram_data;
    reg                ram_valid;
    reg                data_valid;
    reg  [FRAME_W-1:0] frames_read;

    wire held_rd   = global_rd || rst_rd;
    wire empty     = read_pointer == committed_seen;
    wire advance   = !held_rd && ram_valid && (!data_valid || rd_ready);
    wire fetch     = !held_rd && !empty && (!ram_valid || advance);

    assign rd_valid = data_valid && !held_rd;

    always @(posedge clk_rd)
        if (fetch)
            ram_data <= memory[read_pointer[ADDR_W-1:0]];

    always @(posedge clk_rd)
        if (advance)
            rd_data <= ram_data;

    // A read-side reset skips to the last committed frame it has seen and
    // reports how many frames that discards. A frame counts as read only
    // when the reader reports it done, so a frame cut in mid-transmission
    // after its last word was fetched is still counted.
    always @(posedge clk_rd)
        if (global_rd) begin
            read_pointer      <= {(ADDR_W+1){1'b0}};
            frames_read       <= {FRAME_W{1'b0}};
            ram_valid         <= 1'b0;
            data_valid        <= 1'b0;
            rd_discard        <= 1'b0;
            rd_discard_frames <= {FRAME_W{1'b0}};
        end else if (rst_rd) begin
            read_pointer      <= committed_seen;
            frames_read       <= frames_seen;
            ram_valid         <= 1'b0;
            data_valid        <= 1'b0;
            rd_discard        <= frames_seen != frames_read + {{(FRAME_W-1){1'b0}}, rd_frame_done};
            rd_discard_frames <= frames_seen - frames_read - {{(FRAME_W-1){1'b0}}, rd_frame_done};
        end else begin
            rd_discard <= 1'b0;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;
            if (rd_frame_done)
                frames_read <= frames_read + 1'b1;
            if (fetch)
                ram_valid <= 1'b1;
            else if (advance)
                ram_valid <= 1'b0;
            if (advance)
                data_valid <= 1'b1;
            else if (rd_ready)
                data_valid <= 1'b0;
        end
endmodule
