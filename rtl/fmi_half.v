// ============================================================================
// fmi_half.v : one half, bank controller and its two lanes
// ============================================================================

`include "fmi_defs.vh"

module fmi_half #(
    parameter RECALIBRATION_CYCLES = 67108864,
    parameter RESEED               = 0
) (
    input  wire          clk_core,
    input  wire          clk_sram,
    input  wire          clk_capture,
    input  wire          rst,
    input  wire          rst_global,
    input  wire          load_mode,
    input  wire [103:0]  c_table,
    input  wire [24:0]   sentinel,

    // dispatch into the whole-read lane
    input  wire          disp_valid,
    output wire          disp_ready,
    input  wire [214:0]  disp_desc,
    output wire [5:0]    free_contexts,

    // base store port of this half
    output wire          base_rd_en,
    output wire [7:0]    base_rd_slot,
    output wire [7:0]    base_rd_pos,
    input  wire [1:0]    base_rd_data,

    // superblock table port
    output wire [10:0]   sb_addr,
    input  wire [25:0]   sb_data,

    // results: index 0 whole-read lane, 1 seed lane
    output wire [1:0]    res_valid,
    input  wire [1:0]    res_ready,
    output wire [15:0]   res_slot,
    output wire [31:0]   res_status,
    output wire [31:0]   res_lines,
    output wire [155:0]  res_top,
    output wire [155:0]  res_bot,
    output wire [239:0]  res_reseed,
    output wire [1:0]    lanes_idle,
    output wire [1:0]    ev_step,
    output wire          ev_retry,

    // maintenance port
    input  wire          mnt_valid,
    output wire          mnt_ready,
    input  wire          mnt_write,
    input  wire [20:0]   mnt_addr,
    input  wire [71:0]   mnt_wdata,
    output wire          mnt_rsp_valid,
    output wire [143:0]  mnt_rsp_raw,
    output wire [127:0]  mnt_rsp_data,
    output wire          mnt_rsp_corrected,
    output wire          mnt_rsp_error,
    output wire          ev_corrected,
    output wire          ev_uncorrectable,
    output wire          ev_line,

    // SRAM pins
    output wire [20:0]   sram_addr,
    output wire          sram_ce_n,
    output wire          sram_we_n,
    output wire          sram_adv_ld_n,
    output wire          sram_oe_n,
    output wire          sram_clk,
    inout  wire [71:0]   sram_dq,

    // capture phase calibration
    output wire          capture_step,
    output wire          capture_later,
    output wire          calibration_done,
    output wire          calibration_fail,
    output wire [6:0]    calibration_run,
    output wire [5:0]    calibration_step
);

    // ------------------------------------------------------- bank ports ----
    wire [1:0]   req_valid;
    wire [1:0]   req_ready;
    wire [39:0]  req_line;
    wire [3:0]   req_symbol;
    wire [15:0]  req_tag;
    wire [1:0]   rsp_valid;
    wire [7:0]   rsp_tag;
    wire [63:0]  rsp_word0;
    wire [63:0]  rsp_word1;
    wire [25:0]  rsp_super;
    wire         rsp_error;

    fmi_bank #(
        .RECALIBRATION_CYCLES (RECALIBRATION_CYCLES)
    ) bank (
        .clk_core          (clk_core),
        .clk_sram          (clk_sram),
        .clk_capture       (clk_capture),
        .rst               (rst),
        .rst_global        (rst_global),
        .load_mode         (load_mode),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_line          (req_line),
        .req_symbol        (req_symbol),
        .req_tag           (req_tag),
        .rsp_valid         (rsp_valid),
        .rsp_tag           (rsp_tag),
        .rsp_word0         (rsp_word0),
        .rsp_word1         (rsp_word1),
        .rsp_super         (rsp_super),
        .rsp_error         (rsp_error),
        .sb_addr           (sb_addr),
        .sb_data           (sb_data),
        .mnt_valid         (mnt_valid),
        .mnt_ready         (mnt_ready),
        .mnt_write         (mnt_write),
        .mnt_addr          (mnt_addr),
        .mnt_wdata         (mnt_wdata),
        .mnt_rsp_valid     (mnt_rsp_valid),
        .mnt_rsp_raw       (mnt_rsp_raw),
        .mnt_rsp_data      (mnt_rsp_data),
        .mnt_rsp_corrected (mnt_rsp_corrected),
        .mnt_rsp_error     (mnt_rsp_error),
        .ev_corrected      (ev_corrected),
        .ev_uncorrectable  (ev_uncorrectable),
        .ev_line           (ev_line),
        .sram_addr         (sram_addr),
        .sram_ce_n         (sram_ce_n),
        .sram_we_n         (sram_we_n),
        .sram_adv_ld_n     (sram_adv_ld_n),
        .sram_oe_n         (sram_oe_n),
        .sram_clk          (sram_clk),
        .sram_dq           (sram_dq),
        .capture_step      (capture_step),
        .capture_later     (capture_later),
        .calibration_done  (calibration_done),
        .calibration_fail  (calibration_fail),
        .calibration_run   (calibration_run),
        .calibration_step  (calibration_step)
    );

    // ------------------------------------------------- base store share ----
    // a lane drives the port only on a grant, and grants are exclusive
    wire [1:0]   lane_base_en;
    wire [15:0]  lane_base_slot;
    wire [15:0]  lane_base_pos;

    assign base_rd_en   = |lane_base_en;
    assign base_rd_slot = lane_base_en[1] ? lane_base_slot[15:8] : lane_base_slot[7:0];
    assign base_rd_pos  = lane_base_en[1] ? lane_base_pos[15:8]  : lane_base_pos[7:0];

    // ---------------------------------------------------------- handoff ----
    wire          ho_valid;
    wire          ho_ready;
    wire [214:0]  ho_desc;
    wire [15:0]   ho_lines;
    wire [51:0]   ho_seed2;
    wire          ho_seed2_empty;

    // ------------------------------------------------- whole-read lane ----
    wire          whole_ev_retry_unused;

    fmi_lane #(
        .SEED_LANE (0),
        .RESEED    (RESEED)
    ) whole_lane (
        .clk            (clk_core),
        .rst            (rst),
        .in_valid       (disp_valid),
        .in_ready       (disp_ready),
        .in_desc        (disp_desc),
        .in_lines       (16'd0),
        .in_seed2       (52'd0),
        .in_seed2_empty (1'b0),
        .free_contexts  (free_contexts),
        .ho_valid       (ho_valid),
        .ho_ready       (ho_ready),
        .ho_desc        (ho_desc),
        .ho_lines       (ho_lines),
        .ho_seed2       (ho_seed2),
        .ho_seed2_empty (ho_seed2_empty),
        .req_valid      (req_valid[0]),
        .req_ready      (req_ready[0]),
        .req_line       (req_line[19:0]),
        .req_symbol     (req_symbol[1:0]),
        .req_tag        (req_tag[7:0]),
        .rsp_valid      (rsp_valid[0]),
        .rsp_tag        (rsp_tag),
        .rsp_word0      (rsp_word0),
        .rsp_word1      (rsp_word1),
        .rsp_super      (rsp_super),
        .rsp_error      (rsp_error),
        .base_rd_en     (lane_base_en[0]),
        .base_rd_slot   (lane_base_slot[7:0]),
        .base_rd_pos    (lane_base_pos[7:0]),
        .base_rd_data   (base_rd_data),
        .c_table        (c_table),
        .sentinel       (sentinel),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_slot       (res_slot[7:0]),
        .res_status     (res_status[15:0]),
        .res_lines      (res_lines[15:0]),
        .res_top        (res_top[77:0]),
        .res_bot        (res_bot[77:0]),
        .res_reseed     (res_reseed[119:0]),
        .idle           (lanes_idle[0]),
        .ev_step        (ev_step[0]),
        .ev_retry       (whole_ev_retry_unused)
    );

    // ------------------------------------------------------- seed lane ----
    wire          seed_ho_valid_unused;
    wire [214:0]  seed_ho_desc_unused;
    wire [15:0]   seed_ho_lines_unused;
    wire [51:0]   seed_ho_seed2_unused;
    wire          seed_ho_seed2_empty_unused;
    wire [5:0]    seed_free_unused;

    fmi_lane #(
        .SEED_LANE (1),
        .RESEED    (RESEED)
    ) seed_lane (
        .clk            (clk_core),
        .rst            (rst),
        .in_valid       (ho_valid),
        .in_ready       (ho_ready),
        .in_desc        (ho_desc),
        .in_lines       (ho_lines),
        .in_seed2       (ho_seed2),
        .in_seed2_empty (ho_seed2_empty),
        .free_contexts  (seed_free_unused),
        .ho_valid       (seed_ho_valid_unused),
        .ho_ready       (1'b0),
        .ho_desc        (seed_ho_desc_unused),
        .ho_lines       (seed_ho_lines_unused),
        .ho_seed2       (seed_ho_seed2_unused),
        .ho_seed2_empty (seed_ho_seed2_empty_unused),
        .req_valid      (req_valid[1]),
        .req_ready      (req_ready[1]),
        .req_line       (req_line[39:20]),
        .req_symbol     (req_symbol[3:2]),
        .req_tag        (req_tag[15:8]),
        .rsp_valid      (rsp_valid[1]),
        .rsp_tag        (rsp_tag),
        .rsp_word0      (rsp_word0),
        .rsp_word1      (rsp_word1),
        .rsp_super      (rsp_super),
        .rsp_error      (rsp_error),
        .base_rd_en     (lane_base_en[1]),
        .base_rd_slot   (lane_base_slot[15:8]),
        .base_rd_pos    (lane_base_pos[15:8]),
        .base_rd_data   (base_rd_data),
        .c_table        (c_table),
        .sentinel       (sentinel),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_slot       (res_slot[15:8]),
        .res_status     (res_status[31:16]),
        .res_lines      (res_lines[31:16]),
        .res_top        (res_top[155:78]),
        .res_bot        (res_bot[155:78]),
        .res_reseed     (res_reseed[239:120]),
        .idle           (lanes_idle[1]),
        .ev_step        (ev_step[1]),
        .ev_retry       (ev_retry)
    );

endmodule
