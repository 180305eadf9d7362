// ============================================================================
// fmi_frame_fifo.v : dual-clock frame FIFO with commit and rollback
// ============================================================================
module fmi_frame_fifo #(
    parameter ADDR_W     = 9,
    parameter FRAME_W    = 9,
    parameter OUTPUT_REG = 0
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
    output wire               wr_drained,

    // read side
    input  wire               clk_rd,
    input  wire               rst_rd,
    input  wire               global_rd,
    output wire [32:0]        rd_data,
    output wire               rd_valid,
    input  wire               rd_ready,
    input  wire               rd_frame_done,
    output wire               rd_discard,
    output wire [FRAME_W-1:0] rd_discard_frames
);
    localparam DEPTH = 1 << ADDR_W;
    localparam [ADDR_W:0] SPACE_WORDS = DEPTH - 3;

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
    reg  [ADDR_W:0]    space_limit;
    wire [ADDR_W:0]    over_limit  = write_pointer - space_limit;

    wire               write_enable = write_any && !global_wr;

    // A one-side reset drops the open frame and keeps every committed one.
    // A commit that meets the first reset cycle still completes, because the
    // frame was already taken whole.
    always @(posedge clk_wr)
        if (global_wr) begin
            write_pointer     <= {(ADDR_W+1){1'b0}};
            committed_pointer <= {(ADDR_W+1){1'b0}};
            committed_frames  <= {FRAME_W{1'b0}};
            space_limit       <= SPACE_WORDS;
            wr_space          <= 1'b0;
        end else begin
            // Space while fewer than DEPTH - 3 words are used. The fill never
            // exceeds DEPTH, so the sign of the distance to the limit decides,
            // and the limit is registered to keep one adder per cycle.
            space_limit <= read_pointer_seen + SPACE_WORDS;
            wr_space    <= over_limit[ADDR_W];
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
    wire [FRAME_W-1:0] frames_done_seen;
    reg  [ADDR_W:0]    read_pointer;
    reg  [FRAME_W-1:0] frames_read;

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

    fmi_cdc_handshake #(.WIDTH(ADDR_W + 1 + FRAME_W)) cross_read (
        .clk_src   (clk_rd),
        .rst_src   (global_rd),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  ({frames_read, read_pointer}),
        .clk_dst   (clk_wr),
        .rst_dst   (global_wr),
        .dst_ready (1'b1),
        .dst_valid (),
        .dst_data  ({frames_done_seen, read_pointer_seen})
    );

    // every committed frame sent, dropped or skipped by a read-side reset
    assign wr_drained = frames_done_seen == committed_frames;

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    // A word takes two read stages, the block RAM itself on fetch and an
    // output register on advance.
    reg                ram_valid;
    reg                data_valid;
    reg  [FRAME_W-1:0] frames_read_next;

    wire held_rd   = global_rd || rst_rd;

    // The read-side registers take both resets one cycle late, to keep the
    // reset fan-out off the fetch path. rd_valid still drops at once, and a
    // global reset lasts several cycles, so the read pointer is zero again
    // before its crossing restarts.
    reg global_late;
    reg reset_late;

    always @(posedge clk_rd) begin
        global_late <= global_rd;
        reset_late  <= rst_rd;
    end

    // Words left to fetch, registered a cycle late after a commit. Both
    // outcomes are compared ahead and fetch only picks one.
    reg  words_ready;
    reg  [ADDR_W:0] read_pointer_next;

    // The reset branches below override every register that fetch and
    // advance drive, so neither needs a reset term. A word read during a
    // reset is never marked valid.
    wire advance   = ram_valid && (!data_valid || rd_ready);
    wire fetch     = words_ready && (!ram_valid || advance);
    wire more_now  = read_pointer != committed_seen;
    wire more_next = read_pointer_next != committed_seen;

    assign rd_valid = data_valid && !held_rd;

    // ------------------------------------------------------------------
    // Word memory
    // ------------------------------------------------------------------
    generate
        if (OUTPUT_REG == 0) begin : inferred
            reg [32:0] memory [0:DEPTH-1];
            reg [32:0] ram_data;
            reg [32:0] out_data;

            always @(posedge clk_wr)
                if (write_enable)
                    memory[write_slot] <= write_word;

            // Yosys maps this read without the block RAM output register, so
            // the 5 ns clock-to-out feeds a fabric register and nothing else.
            always @(posedge clk_rd)
                if (fetch)
                    ram_data <= memory[read_pointer[ADDR_W-1:0]];

            always @(posedge clk_rd)
                if (advance)
                    out_data <= ram_data;

            assign rd_data = out_data;
        end else begin : registered
            // The output register of the block RAM is the second read stage,
            // enabled by advance, which cuts the clock-to-out from 5.0 ns to
            // 0.8 ns. Only depths of 512, 1,024 and 2,048 words are mapped.
            localparam WIDTH  = ADDR_W == 9 ? 36 : ADDR_W == 10 ? 18 : 9;
            localparam BLOCKS = (33 + WIDTH - 1) / WIDTH;
            localparam LOW    = 14 - ADDR_W;

            wire [BLOCKS*WIDTH-1:0] write_bits = {{(BLOCKS*WIDTH-33){1'b0}}, write_word};
            wire [BLOCKS*WIDTH-1:0] read_bits;
            wire [13:0] write_address = {write_slot, {LOW{1'b0}}}
                                      | (WIDTH == 36 ? {10'd0, {4{write_enable}}}
                                       : WIDTH == 18 ? {12'd0, {2{write_enable}}} : 14'd0);
            wire [13:0] read_address  = {read_pointer[ADDR_W-1:0], {LOW{1'b0}}};

            genvar b;
            for (b = 0; b < BLOCKS; b = b + 1) begin : block
                wire [35:0] data_in;
                wire [17:0] out_a;
                wire [17:0] out_b;

                if (WIDTH == 36) begin : wide
                    assign data_in = write_bits[b*36 +: 36];
                    assign read_bits[b*36 +: 36] = {out_b, out_a};
                end else begin : narrow
                    wire unused_outputs = ^{out_a, out_b};

                    assign data_in = {{(36-WIDTH){1'b0}}, write_bits[b*WIDTH +: WIDTH]};
                    assign read_bits[b*WIDTH +: WIDTH] = out_b[WIDTH-1:0];
                end

                // In the 36-bit mode the read word leaves on both outputs
                // through the port B output register. OCEA is tied off as
                // yosys does, because a read-side enable on it would be
                // timed against the write clock.
                DP16KD #(
                    .DATA_WIDTH_A        (WIDTH),
                    .DATA_WIDTH_B        (WIDTH),
                    .REGMODE_A           (WIDTH == 36 ? "OUTREG" : "NOREG"),
                    .REGMODE_B           ("OUTREG"),
                    .RESETMODE           ("SYNC"),
                    .ASYNC_RESET_RELEASE ("SYNC"),
                    .CSDECODE_A          ("0b000"),
                    .CSDECODE_B          ("0b000"),
                    .WRITEMODE_A         ("NORMAL"),
                    .WRITEMODE_B         ("NORMAL"),
                    .GSR                 ("DISABLED")
                ) ram (
                    .CLKA  (clk_wr),
                    .CEA   (1'b1),
                    .OCEA  (1'b0),
                    .WEA   (WIDTH == 36 ? 1'b1 : write_enable),
                    .RSTA  (1'b0),
                    .CSA0  (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                    .ADA0  (write_address[0]),  .ADA1  (write_address[1]),
                    .ADA2  (write_address[2]),  .ADA3  (write_address[3]),
                    .ADA4  (write_address[4]),  .ADA5  (write_address[5]),
                    .ADA6  (write_address[6]),  .ADA7  (write_address[7]),
                    .ADA8  (write_address[8]),  .ADA9  (write_address[9]),
                    .ADA10 (write_address[10]), .ADA11 (write_address[11]),
                    .ADA12 (write_address[12]), .ADA13 (write_address[13]),
                    .DIA0  (data_in[0]),  .DIA1  (data_in[1]),  .DIA2  (data_in[2]),
                    .DIA3  (data_in[3]),  .DIA4  (data_in[4]),  .DIA5  (data_in[5]),
                    .DIA6  (data_in[6]),  .DIA7  (data_in[7]),  .DIA8  (data_in[8]),
                    .DIA9  (data_in[9]),  .DIA10 (data_in[10]), .DIA11 (data_in[11]),
                    .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]),
                    .DIA15 (data_in[15]), .DIA16 (data_in[16]), .DIA17 (data_in[17]),
                    .DOA0  (out_a[0]),  .DOA1  (out_a[1]),  .DOA2  (out_a[2]),
                    .DOA3  (out_a[3]),  .DOA4  (out_a[4]),  .DOA5  (out_a[5]),
                    .DOA6  (out_a[6]),  .DOA7  (out_a[7]),  .DOA8  (out_a[8]),
                    .DOA9  (out_a[9]),  .DOA10 (out_a[10]), .DOA11 (out_a[11]),
                    .DOA12 (out_a[12]), .DOA13 (out_a[13]), .DOA14 (out_a[14]),
                    .DOA15 (out_a[15]), .DOA16 (out_a[16]), .DOA17 (out_a[17]),

                    .CLKB  (clk_rd),
                    .CEB   (fetch),
                    .OCEB  (advance),
                    .WEB   (1'b0),
                    .RSTB  (1'b0),
                    .CSB0  (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                    .ADB0  (read_address[0]),  .ADB1  (read_address[1]),
                    .ADB2  (read_address[2]),  .ADB3  (read_address[3]),
                    .ADB4  (read_address[4]),  .ADB5  (read_address[5]),
                    .ADB6  (read_address[6]),  .ADB7  (read_address[7]),
                    .ADB8  (read_address[8]),  .ADB9  (read_address[9]),
                    .ADB10 (read_address[10]), .ADB11 (read_address[11]),
                    .ADB12 (read_address[12]), .ADB13 (read_address[13]),
                    .DIB0  (data_in[18]), .DIB1  (data_in[19]), .DIB2  (data_in[20]),
                    .DIB3  (data_in[21]), .DIB4  (data_in[22]), .DIB5  (data_in[23]),
                    .DIB6  (data_in[24]), .DIB7  (data_in[25]), .DIB8  (data_in[26]),
                    .DIB9  (data_in[27]), .DIB10 (data_in[28]), .DIB11 (data_in[29]),
                    .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]),
                    .DIB15 (data_in[33]), .DIB16 (data_in[34]), .DIB17 (data_in[35]),
                    .DOB0  (out_b[0]),  .DOB1  (out_b[1]),  .DOB2  (out_b[2]),
                    .DOB3  (out_b[3]),  .DOB4  (out_b[4]),  .DOB5  (out_b[5]),
                    .DOB6  (out_b[6]),  .DOB7  (out_b[7]),  .DOB8  (out_b[8]),
                    .DOB9  (out_b[9]),  .DOB10 (out_b[10]), .DOB11 (out_b[11]),
                    .DOB12 (out_b[12]), .DOB13 (out_b[13]), .DOB14 (out_b[14]),
                    .DOB15 (out_b[15]), .DOB16 (out_b[16]), .DOB17 (out_b[17])
                );
            end

            wire unused_bits = ^read_bits[BLOCKS*WIDTH-1:33];

            assign rd_data = read_bits[32:0];
        end
    endgenerate

    // A read-side reset skips to the last committed frame it has seen and
    // reports how many frames that discards. A frame counts as read only
    // when the reader reports it done, so a frame cut in mid-transmission
    // after its last word was fetched is still counted.
    // Both discard counts are registered and rd_frame_done, registered
    // beside them, picks one afterwards, because it arrives late from the
    // reader. rd_discard_frames is zero outside a discard.
    wire [FRAME_W-1:0] unread_frames = frames_seen - frames_read;
    wire [FRAME_W-1:0] unread_after  = frames_seen - frames_read_next;

    reg                discard_check;
    reg                discard_done;
    reg  [FRAME_W-1:0] discard_now;
    reg  [FRAME_W-1:0] discard_after;

    assign rd_discard_frames = !discard_check ? {FRAME_W{1'b0}} : discard_done ? discard_after : discard_now;
    assign rd_discard        = rd_discard_frames != {FRAME_W{1'b0}};

    always @(posedge clk_rd)
        if (global_late) begin
            words_ready       <= 1'b0;
            read_pointer      <= {(ADDR_W+1){1'b0}};
            read_pointer_next <= {{ADDR_W{1'b0}}, 1'b1};
            frames_read       <= {FRAME_W{1'b0}};
            frames_read_next  <= {{(FRAME_W-1){1'b0}}, 1'b1};
            ram_valid         <= 1'b0;
            data_valid        <= 1'b0;
            discard_check     <= 1'b0;
        end else if (reset_late) begin
            words_ready       <= 1'b0;
            read_pointer      <= committed_seen;
            read_pointer_next <= committed_seen + 1'b1;
            frames_read       <= frames_seen;
            frames_read_next  <= frames_seen + 1'b1;
            ram_valid         <= 1'b0;
            data_valid        <= 1'b0;
            discard_check     <= 1'b1;
            discard_done      <= rd_frame_done;
            discard_now       <= unread_frames;
            discard_after     <= unread_after;
        end else begin
            discard_check <= 1'b0;
            words_ready <= fetch ? more_next : more_now;
            if (fetch) begin
                read_pointer      <= read_pointer_next;
                read_pointer_next <= read_pointer_next + 1'b1;
            end
            if (rd_frame_done) begin
                frames_read      <= frames_read_next;
                frames_read_next <= frames_read_next + 1'b1;
            end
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
