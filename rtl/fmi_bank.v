// ============================================================================
// fmi_bank.v : SRAM bank controller with ECC and arbitration
// ============================================================================

`include "fmi_defs.vh"

module fmi_bank (
    input          clk_core,
    input          clk_sram,
    input          clk_capture,
    input          rst,

    input          load_mode,

    // lanes, index 0 whole-read, 1 seed
    input  [1:0]   req_valid,
    output [1:0]   req_ready,
    input  [39:0]  req_line,
    input  [3:0]   req_symbol,
    input  [15:0]  req_tag,

    output reg [1:0]  rsp_valid,
    output reg [7:0]  rsp_tag,
    output reg [63:0] rsp_word0,
    output reg [63:0] rsp_word1,
    output reg [25:0] rsp_super,
    output reg        rsp_error,

    // superblock table
    output reg [10:0] sb_addr,
    input  [25:0]  sb_data,

    // maintenance
    input          mnt_valid,
    output         mnt_ready,
    input          mnt_write,
    input  [20:0]  mnt_addr,
    input  [71:0]  mnt_wdata,

    output reg         mnt_rsp_valid,
    output reg [143:0] mnt_rsp_raw,
    output     [127:0] mnt_rsp_data,
    output             mnt_rsp_corrected,
    output             mnt_rsp_error,

    // event strobes
    output reg     ev_corrected,
    output reg     ev_uncorrectable,
    output reg     ev_line,

    // SRAM pins
    output [20:0]  sram_addr,
    output         sram_ce_n,
    output         sram_we_n,
    output         sram_adv_ld_n,
    output         sram_oe_n,
    output         sram_clk,
    inout  [71:0]  sram_dq
);

    // Read data reach the core capture register six edges after the grant,
    // as set by the SRAM latency and the capture phase.
    localparam CAPTURE_STAGE = 6;
    localparam LAST_STAGE    = `FMI_BANK_LATENCY - 1;
    localparam SUPER_STAGE   = 2 + `FMI_TABLE_LATENCY;
    localparam META_W        = 30;

    // ------------------------------------------------------------ grant ----
    reg  issue_read;
    reg  issue_write;
    reg  last_lane;

    wire lanes_open = ~rst & ~load_mode & ~issue_write;
    wire [1:0] grant;

    assign grant[0] = lanes_open & req_valid[0] & (~req_valid[1] | last_lane);
    assign grant[1] = lanes_open & req_valid[1] & (~req_valid[0] | ~last_lane);
    assign req_ready = grant;

    // Turning the DQ bus around costs one idle core cycle in each direction.
    assign mnt_ready = ~rst & load_mode & (mnt_write ? ~issue_read : ~issue_write);

    wire mnt_take  = mnt_valid & mnt_ready;
    wire lane_take = |grant;

    // ------------------------------------------------------------ issue ----
    reg  [19:0] issue_line;
    reg  [7:0]  issue_tag;
    reg         issue_lane;
    reg         issue_mnt;
    reg  [20:0] issue_waddr;
    reg  [71:0] issue_wdata;

    wire [19:0] granted_line   = grant[1] ? req_line[39:20]  : req_line[19:0];
    wire [1:0]  granted_symbol = grant[1] ? req_symbol[3:2]  : req_symbol[1:0];
    wire [7:0]  granted_tag    = grant[1] ? req_tag[15:8]    : req_tag[7:0];

    always @(posedge clk_core) begin
        if (rst) begin
            issue_read  <= 1'b0;
            issue_write <= 1'b0;
            last_lane   <= 1'b1;
        end else begin
            issue_read  <= lane_take | (mnt_take & ~mnt_write);
            issue_write <= mnt_take & mnt_write;
            if (lane_take)
                last_lane <= grant[1];
        end

        issue_lane  <= grant[1];
        issue_mnt   <= ~lane_take;
        issue_line  <= lane_take ? granted_line : mnt_addr[20:1];
        issue_tag   <= granted_tag;
        issue_waddr <= mnt_addr;
        issue_wdata <= mnt_wdata;
        sb_addr     <= {granted_line[19:11], granted_symbol};
    end

    // -------------------------------------------------------- SRAM cells ---
    // A read loads in the first half and advances the burst in the second.
    // A write is placed in the second half so that its data, driven from
    // fabric one core cycle later, has setup and hold at the SRAM write edge.
    wire [20:0] pin_addr     = issue_write ? issue_waddr : {issue_line, 1'b0};
    wire [1:0]  pin_ce_n     = issue_read  ? 2'b00 : issue_write ? 2'b01 : 2'b11;
    wire [1:0]  pin_we_n     = issue_write ? 2'b01 : 2'b11;
    wire [1:0]  pin_adv_ld_n = issue_read  ? 2'b10 : 2'b00;

    reg  [71:0] write_data;
    reg         write_drive;

    always @(posedge clk_core) begin
        write_data <= issue_wdata;
        if (rst) write_drive <= 1'b0;
        else     write_drive <= issue_write;
    end

    wire [71:0] read_first;
    wire [71:0] read_second;

    fmi_sram_io io (
        .clk_core      (clk_core),
        .clk_sram      (clk_sram),
        .clk_capture   (clk_capture),
        .rst           (rst),
        .addr          (pin_addr),
        .ce_n          (pin_ce_n),
        .we_n          (pin_we_n),
        .adv_ld_n      (pin_adv_ld_n),
        .write_data    (write_data),
        .write_drive   (write_drive),
        .read_first    (read_first),
        .read_second   (read_second),
        .sram_addr     (sram_addr),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_oe_n     (sram_oe_n),
        .sram_clk      (sram_clk),
        .sram_dq       (sram_dq)
    );

    // ----------------------------------------------------- read pipeline ---
    // Stage k holds a read k core edges after its grant. Stage 1 is the issue
    // register, the last stage holds the syndrome, and the response register
    // after it gives the bank latency.
    reg               stage_valid [1:LAST_STAGE];
    reg  [META_W-1:0] stage_meta  [1:LAST_STAGE];
    reg  [25:0]       stage_super [SUPER_STAGE:LAST_STAGE];
    integer k;

    always @(*) begin
        stage_valid[1] = issue_read;
        stage_meta[1]  = {issue_mnt, issue_lane, issue_tag, issue_line};
    end

    always @(posedge clk_core) begin
        for (k = 2; k <= LAST_STAGE; k = k + 1) begin
            stage_valid[k] <= rst ? 1'b0 : stage_valid[k - 1];
            stage_meta[k]  <= stage_meta[k - 1];
        end

        stage_super[SUPER_STAGE] <= sb_data;
        for (k = SUPER_STAGE + 1; k <= LAST_STAGE; k = k + 1)
            stage_super[k] <= stage_super[k - 1];
    end

    // capture to core
    // The capture registers update a phase after a core edge, which leaves
    // the period minus that phase for this transfer to settle.
    reg [71:0] raw_word0;
    reg [71:0] raw_word1;

    always @(posedge clk_core) begin
        raw_word0 <= read_first;
        raw_word1 <= read_second;
    end

    wire [3:0] capture_low = stage_meta[CAPTURE_STAGE][3:0];

    // syndrome and correction
    wire [63:0] fixed_word0;
    wire [63:0] fixed_word1;
    wire        corrected0, corrected1;
    wire        uncorrectable0, uncorrectable1;

    fmi_secded_decode decode0 (
        .clk           (clk_core),
        .word          (raw_word0),
        .addr          ({capture_low, 1'b0}),
        .data          (fixed_word0),
        .corrected     (corrected0),
        .uncorrectable (uncorrectable0)
    );

    fmi_secded_decode decode1 (
        .clk           (clk_core),
        .word          (raw_word1),
        .addr          ({capture_low, 1'b1}),
        .data          (fixed_word1),
        .corrected     (corrected1),
        .uncorrectable (uncorrectable1)
    );

    reg [143:0] raw_line;

    always @(posedge clk_core)
        raw_line <= {raw_word1, raw_word0};

    wire        line_valid    = stage_valid[LAST_STAGE];
    wire        line_mnt      = stage_meta[LAST_STAGE][29];
    wire        line_lane     = stage_meta[LAST_STAGE][28];
    wire [7:0]  line_tag      = stage_meta[LAST_STAGE][27:20];
    wire [15:0] expected_tag  = stage_meta[LAST_STAGE][19:4];
    wire        tag_mismatch  = fixed_word0[63:48] != expected_tag;
    wire        line_error    = uncorrectable0 | uncorrectable1 | tag_mismatch;

    // -------------------------------------------------------- responses ---
    reg rsp_corrected;

    always @(posedge clk_core) begin
        if (rst) begin
            rsp_valid     <= 2'b00;
            mnt_rsp_valid <= 1'b0;
        end else begin
            rsp_valid     <= {line_valid & ~line_mnt &  line_lane,
                              line_valid & ~line_mnt & ~line_lane};
            mnt_rsp_valid <= line_valid & line_mnt;
        end

        rsp_tag       <= line_tag;
        rsp_word0     <= fixed_word0;
        rsp_word1     <= fixed_word1;
        rsp_super     <= stage_super[LAST_STAGE];
        rsp_error     <= line_error;
        rsp_corrected <= corrected0 | corrected1;
        mnt_rsp_raw   <= raw_line;
    end

    assign mnt_rsp_data      = {rsp_word1, rsp_word0};
    assign mnt_rsp_corrected = rsp_corrected;
    assign mnt_rsp_error     = rsp_error;

    // ----------------------------------------------------------- events ---
    // Two corrected words in one line give two strobes, so the second waits
    // in a small backlog that drains on the following cycles. The flags are
    // registered first to keep the counter off the correction path.
    reg        fixed_now0, fixed_now1;
    reg  [7:0] corrected_backlog;
    wire [8:0] corrected_sum  = {1'b0, corrected_backlog} + {8'd0, fixed_now0} + {8'd0, fixed_now1};
    wire       corrected_any  = corrected_sum != 9'd0;
    wire [8:0] corrected_left = corrected_sum - {8'd0, corrected_any};

    always @(posedge clk_core) begin
        if (rst) begin
            fixed_now0        <= 1'b0;
            fixed_now1        <= 1'b0;
            ev_corrected      <= 1'b0;
            ev_uncorrectable  <= 1'b0;
            ev_line           <= 1'b0;
            corrected_backlog <= 8'd0;
        end else begin
            fixed_now0        <= line_valid & corrected0;
            fixed_now1        <= line_valid & corrected1;
            ev_corrected      <= corrected_any;
            ev_uncorrectable  <= line_valid & line_error;
            ev_line           <= line_valid & ~line_mnt;
            corrected_backlog <= corrected_left[8] ? 8'hFF : corrected_left[7:0];
        end
    end

endmodule
