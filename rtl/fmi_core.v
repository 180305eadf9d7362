// ============================================================================
// fmi_core.v : search core, both halves and the middle units
// ============================================================================

`include "fmi_defs.vh"

module fmi_core #(
    parameter RECALIBRATION_CYCLES = 67108864,
    parameter RESEED               = 0,
    parameter SELFTEST_WORD_BITS = 21
) (
    input  wire         clk_core,
    input  wire         clk_sram,
    input  wire         clk_capture_a,
    input  wire         clk_capture_b,
    input  wire         rst,
    input  wire         rst_global,

    // frames from rx and to tx
    input  wire [31:0]  rx_data,
    input  wire         rx_last,
    input  wire         rx_valid,
    output wire         rx_ready,
    output wire [31:0]  tx_data,
    output wire         tx_last,
    output wire         tx_valid,
    input  wire         tx_ready,

    // register bridge, core side
    input  wire         creg_valid,
    input  wire         creg_write,
    input  wire [7:0]   creg_addr,
    input  wire [31:0]  creg_wdata,
    output wire         creg_ack,
    output wire [31:0]  creg_rdata,
    output wire [1:0]   creg_status,

    // status
    output wire         load_mode,
    output wire         index_valid,

    // SRAM bank A
    output wire [20:0]  sram_a_addr,
    output wire         sram_a_ce_n,
    output wire         sram_a_we_n,
    output wire         sram_a_adv_ld_n,
    output wire         sram_a_oe_n,
    output wire         sram_a_clk,
    inout  wire [71:0]  sram_a_dq,

    // SRAM bank B
    output wire [20:0]  sram_b_addr,
    output wire         sram_b_ce_n,
    output wire         sram_b_we_n,
    output wire         sram_b_adv_ld_n,
    output wire         sram_b_oe_n,
    output wire         sram_b_clk,
    inout  wire [71:0]  sram_b_dq,

    // capture phase steps for the core PLL
    output wire         capture_step_a,
    output wire         capture_later_a,
    output wire         capture_step_b,
    output wire         capture_later_b
);

    // ---------------------------------------------------------- settings ----
    wire          mode_load_req;
    wire [103:0]  c_table;
    wire [24:0]   sentinel;
    wire [24:0]   text_length;
    wire [25:0]   rep_limit;
    wire [2:0]    reseed_retries;

    // ------------------------------------------------------- result bus ----
    // writers: 0 whole A, 1 seed A, 2 whole B, 3 seed B, 4 intake
    wire [4:0]    res_valid;
    wire [4:0]    res_ready;
    wire [39:0]   res_slot;
    wire [79:0]   res_status;
    wire [79:0]   res_lines;
    wire [389:0]  res_top;
    wire [389:0]  res_bot;
    wire [599:0]  res_reseed;
    wire          reseed_level;

    wire          adm_valid;
    wire [7:0]    adm_slot;
    wire [31:0]   adm_id;
    wire          release_pulse;
    wire          result_empty;
    wire [31:0]   credit_limit;
    wire          probe_req;

    // ----------------------------------------------------------- loader ----
    wire [31:0]   ld_data;
    wire          ld_last;
    wire          ld_valid;
    wire          ld_ready;

    wire          reply_valid;
    wire          reply_ready;
    wire [7:0]    reply_type;
    wire [7:0]    reply_status;
    wire [15:0]   reply_seq;
    wire [31:0]   reply_arg;
    wire [127:0]  reply_body;
    wire [2:0]    reply_body_words;

    // ------------------------------------------------------------ tables ----
    wire [13:0]   jump_addr;
    wire [51:0]   jump_data;
    wire [10:0]   sb_addr_a;
    wire [25:0]   sb_data_a;
    wire [10:0]   sb_addr_b;
    wire [25:0]   sb_data_b;
    wire          tbl_valid;
    wire          tbl_write;
    wire          tbl_sel;
    wire [13:0]   tbl_addr;
    wire [51:0]   tbl_wdata;
    wire          tbl_rvalid;
    wire [51:0]   tbl_rdata;

    // ------------------------------------------------------ maintenance ----
    wire          mnt_valid_a, mnt_ready_a, mnt_write_a;
    wire [20:0]   mnt_addr_a;
    wire [71:0]   mnt_wdata_a;
    wire          mnt_rsp_valid_a, mnt_rsp_corrected_a, mnt_rsp_error_a;
    wire [143:0]  mnt_rsp_raw_a;
    wire [127:0]  mnt_rsp_data_a;
    wire          mnt_valid_b, mnt_ready_b, mnt_write_b;
    wire [20:0]   mnt_addr_b;
    wire [71:0]   mnt_wdata_b;
    wire          mnt_rsp_valid_b, mnt_rsp_corrected_b, mnt_rsp_error_b;
    wire [143:0]  mnt_rsp_raw_b;
    wire [127:0]  mnt_rsp_data_b;

    // ------------------------------------------------------------ events ----
    wire          ev_corrected_a, ev_uncorrectable_a, ev_line_a;
    wire          ev_corrected_b, ev_uncorrectable_b, ev_line_b;
    wire          ev_batch_drop_load, ev_batch_drop_invalid, ev_batch_drop_full;
    wire          ev_frame_unknown, ev_record_invalid, ev_read_admitted;
    wire          ev_result_frame, ev_reply_frame, ev_load_refused;
    wire [3:0]    ev_step;
    wire [1:0]    ev_retry;
    wire [3:0]    lanes_idle;
    wire          intake_empty;
    wire          loader_busy;

    // ------------------------------------------------------------ intake ----
    wire [1:0]    disp_valid;
    wire [1:0]    disp_ready;
    wire [214:0]  disp_desc;
    wire [5:0]    free_a;
    wire [5:0]    free_b;
    wire          base_rd_en_a, base_rd_en_b;
    wire [7:0]    base_rd_slot_a, base_rd_pos_a, base_rd_slot_b, base_rd_pos_b;
    wire [1:0]    base_rd_data_a, base_rd_data_b;

    fmi_intake #(
        .RESEED                (RESEED)
    ) intake (
        .clk                   (clk_core),
        .rst                   (rst),
        .rst_global            (rst_global),
        .rx_data               (rx_data),
        .rx_last               (rx_last),
        .rx_valid              (rx_valid),
        .rx_ready              (rx_ready),
        .ld_data               (ld_data),
        .ld_last               (ld_last),
        .ld_valid              (ld_valid),
        .ld_ready              (ld_ready),
        .mode_load             (mode_load_req),
        .index_valid           (index_valid),
        .rep_limit             (rep_limit),
        .reseed_retries        (reseed_retries),
        .adm_valid             (adm_valid),
        .adm_slot              (adm_slot),
        .adm_id                (adm_id),
        .release_pulse         (release_pulse),
        .result_empty          (result_empty),
        .reseed_level          (reseed_level),
        .jump_addr             (jump_addr),
        .jump_data             (jump_data),
        .disp_valid            (disp_valid),
        .disp_ready            (disp_ready),
        .disp_desc             (disp_desc),
        .free_a                (free_a),
        .free_b                (free_b),
        .base_rd_en_a          (base_rd_en_a),
        .base_rd_slot_a        (base_rd_slot_a),
        .base_rd_pos_a         (base_rd_pos_a),
        .base_rd_data_a        (base_rd_data_a),
        .base_rd_en_b          (base_rd_en_b),
        .base_rd_slot_b        (base_rd_slot_b),
        .base_rd_pos_b         (base_rd_pos_b),
        .base_rd_data_b        (base_rd_data_b),
        .res_valid             (res_valid[4]),
        .res_ready             (res_ready[4]),
        .res_slot              (res_slot[39:32]),
        .res_status            (res_status[79:64]),
        .res_lines             (res_lines[79:64]),
        .res_top               (res_top[389:312]),
        .res_bot               (res_bot[389:312]),
        .credit_limit          (credit_limit),
        .probe_req             (probe_req),
        .empty                 (intake_empty),
        .ev_batch_drop_load    (ev_batch_drop_load),
        .ev_batch_drop_invalid (ev_batch_drop_invalid),
        .ev_batch_drop_full    (ev_batch_drop_full),
        .ev_frame_unknown      (ev_frame_unknown),
        .ev_record_invalid     (ev_record_invalid),
        .ev_read_admitted      (ev_read_admitted)
    );

    // the intake's INVALID results carry no reseeded slots
    assign res_reseed[599:480] = 120'd0;

    // ------------------------------------------------------------ halves ----
    // capture calibration status, {step, run, fail, done} per bank
    wire [14:0]   calibration_a;
    wire [14:0]   calibration_b;

    fmi_half #(
        .RECALIBRATION_CYCLES (RECALIBRATION_CYCLES),
        .RESEED               (RESEED)
    ) half_a (
        .clk_core          (clk_core),
        .clk_sram          (clk_sram),
        .clk_capture       (clk_capture_a),
        .rst               (rst),
        .rst_global        (rst_global),
        .load_mode         (load_mode),
        .c_table           (c_table),
        .sentinel          (sentinel),
        .disp_valid        (disp_valid[0]),
        .disp_ready        (disp_ready[0]),
        .disp_desc         (disp_desc),
        .free_contexts     (free_a),
        .base_rd_en        (base_rd_en_a),
        .base_rd_slot      (base_rd_slot_a),
        .base_rd_pos       (base_rd_pos_a),
        .base_rd_data      (base_rd_data_a),
        .sb_addr           (sb_addr_a),
        .sb_data           (sb_data_a),
        .res_valid         (res_valid[1:0]),
        .res_ready         (res_ready[1:0]),
        .res_slot          (res_slot[15:0]),
        .res_status        (res_status[31:0]),
        .res_lines         (res_lines[31:0]),
        .res_top           (res_top[155:0]),
        .res_bot           (res_bot[155:0]),
        .res_reseed        (res_reseed[239:0]),
        .lanes_idle        (lanes_idle[1:0]),
        .ev_step           (ev_step[1:0]),
        .ev_retry          (ev_retry[0]),
        .mnt_valid         (mnt_valid_a),
        .mnt_ready         (mnt_ready_a),
        .mnt_write         (mnt_write_a),
        .mnt_addr          (mnt_addr_a),
        .mnt_wdata         (mnt_wdata_a),
        .mnt_rsp_valid     (mnt_rsp_valid_a),
        .mnt_rsp_raw       (mnt_rsp_raw_a),
        .mnt_rsp_data      (mnt_rsp_data_a),
        .mnt_rsp_corrected (mnt_rsp_corrected_a),
        .mnt_rsp_error     (mnt_rsp_error_a),
        .ev_corrected      (ev_corrected_a),
        .ev_uncorrectable  (ev_uncorrectable_a),
        .ev_line           (ev_line_a),
        .sram_addr         (sram_a_addr),
        .sram_ce_n         (sram_a_ce_n),
        .sram_we_n         (sram_a_we_n),
        .sram_adv_ld_n     (sram_a_adv_ld_n),
        .sram_oe_n         (sram_a_oe_n),
        .sram_clk          (sram_a_clk),
        .sram_dq           (sram_a_dq),
        .capture_step      (capture_step_a),
        .capture_later     (capture_later_a),
        .calibration_done  (calibration_a[0]),
        .calibration_fail  (calibration_a[1]),
        .calibration_run   (calibration_a[8:2]),
        .calibration_step  (calibration_a[14:9])
    );

    fmi_half #(
        .RECALIBRATION_CYCLES (RECALIBRATION_CYCLES),
        .RESEED               (RESEED)
    ) half_b (
        .clk_core          (clk_core),
        .clk_sram          (clk_sram),
        .clk_capture       (clk_capture_b),
        .rst               (rst),
        .rst_global        (rst_global),
        .load_mode         (load_mode),
        .c_table           (c_table),
        .sentinel          (sentinel),
        .disp_valid        (disp_valid[1]),
        .disp_ready        (disp_ready[1]),
        .disp_desc         (disp_desc),
        .free_contexts     (free_b),
        .base_rd_en        (base_rd_en_b),
        .base_rd_slot      (base_rd_slot_b),
        .base_rd_pos       (base_rd_pos_b),
        .base_rd_data      (base_rd_data_b),
        .sb_addr           (sb_addr_b),
        .sb_data           (sb_data_b),
        .res_valid         (res_valid[3:2]),
        .res_ready         (res_ready[3:2]),
        .res_slot          (res_slot[31:16]),
        .res_status        (res_status[63:32]),
        .res_lines         (res_lines[63:32]),
        .res_top           (res_top[311:156]),
        .res_bot           (res_bot[311:156]),
        .res_reseed        (res_reseed[479:240]),
        .lanes_idle        (lanes_idle[3:2]),
        .ev_step           (ev_step[3:2]),
        .ev_retry          (ev_retry[1]),
        .mnt_valid         (mnt_valid_b),
        .mnt_ready         (mnt_ready_b),
        .mnt_write         (mnt_write_b),
        .mnt_addr          (mnt_addr_b),
        .mnt_wdata         (mnt_wdata_b),
        .mnt_rsp_valid     (mnt_rsp_valid_b),
        .mnt_rsp_raw       (mnt_rsp_raw_b),
        .mnt_rsp_data      (mnt_rsp_data_b),
        .mnt_rsp_corrected (mnt_rsp_corrected_b),
        .mnt_rsp_error     (mnt_rsp_error_b),
        .ev_corrected      (ev_corrected_b),
        .ev_uncorrectable  (ev_uncorrectable_b),
        .ev_line           (ev_line_b),
        .sram_addr         (sram_b_addr),
        .sram_ce_n         (sram_b_ce_n),
        .sram_we_n         (sram_b_we_n),
        .sram_adv_ld_n     (sram_b_adv_ld_n),
        .sram_oe_n         (sram_b_oe_n),
        .sram_clk          (sram_b_clk),
        .sram_dq           (sram_b_dq),
        .capture_step      (capture_step_b),
        .capture_later     (capture_later_b),
        .calibration_done  (calibration_b[0]),
        .calibration_fail  (calibration_b[1]),
        .calibration_run   (calibration_b[8:2]),
        .calibration_step  (calibration_b[14:9])
    );

    // ------------------------------------------------------------ tables ----
    fmi_tables tables (
        .clk        (clk_core),
        .rst        (rst),
        .load_mode  (load_mode),
        .jump_addr  (jump_addr),
        .jump_data  (jump_data),
        .sb_addr_a  (sb_addr_a),
        .sb_data_a  (sb_data_a),
        .sb_addr_b  (sb_addr_b),
        .sb_data_b  (sb_data_b),
        .tbl_valid  (tbl_valid),
        .tbl_write  (tbl_write),
        .tbl_sel    (tbl_sel),
        .tbl_addr   (tbl_addr),
        .tbl_wdata  (tbl_wdata),
        .tbl_rvalid (tbl_rvalid),
        .tbl_rdata  (tbl_rdata)
    );

    // ------------------------------------------------------------ result ----
    fmi_result #(
        .RESEED           (RESEED)
    ) result (
        .clk              (clk_core),
        .rst              (rst),
        .adm_valid        (adm_valid),
        .adm_slot         (adm_slot),
        .adm_id           (adm_id),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_slot         (res_slot),
        .res_status       (res_status),
        .res_lines        (res_lines),
        .res_top          (res_top),
        .res_bot          (res_bot),
        .res_reseed       (res_reseed),
        .release_pulse    (release_pulse),
        .empty            (result_empty),
        .reseed_level     (reseed_level),
        .credit_limit     (credit_limit),
        .probe_req        (probe_req),
        .reply_valid      (reply_valid),
        .reply_ready      (reply_ready),
        .reply_type       (reply_type),
        .reply_status     (reply_status),
        .reply_seq        (reply_seq),
        .reply_arg        (reply_arg),
        .reply_body       (reply_body),
        .reply_body_words (reply_body_words),
        .tx_data          (tx_data),
        .tx_last          (tx_last),
        .tx_valid         (tx_valid),
        .tx_ready         (tx_ready),
        .ev_result_frame  (ev_result_frame),
        .ev_reply_frame   (ev_reply_frame)
    );

    // ------------------------------------------------------------ loader ----
    wire          selftest_start;
    wire          close_done;
    wire          close_match;
    wire          selftest_done;
    wire [1:0]    selftest_fail;
    wire [20:0]   selftest_fail_addr_a;
    wire [20:0]   selftest_fail_addr_b;
    wire [22:0]   selftest_errors_a;
    wire [22:0]   selftest_errors_b;
    wire [63:0]   checksum_a;
    wire [63:0]   checksum_b;

    fmi_loader #(
        .SELFTEST_WORD_BITS (SELFTEST_WORD_BITS)
    ) loader (
        .clk                   (clk_core),
        .rst                   (rst),
        .ld_data               (ld_data),
        .ld_last               (ld_last),
        .ld_valid              (ld_valid),
        .ld_ready              (ld_ready),
        .load_mode             (load_mode),
        .c_table               (c_table),
        .sentinel              (sentinel),
        .text_length           (text_length),
        .mnt_valid_a           (mnt_valid_a),
        .mnt_ready_a           (mnt_ready_a),
        .mnt_write_a           (mnt_write_a),
        .mnt_addr_a            (mnt_addr_a),
        .mnt_wdata_a           (mnt_wdata_a),
        .mnt_rsp_valid_a       (mnt_rsp_valid_a),
        .mnt_rsp_raw_a         (mnt_rsp_raw_a),
        .mnt_rsp_data_a        (mnt_rsp_data_a),
        .mnt_rsp_corrected_a   (mnt_rsp_corrected_a),
        .mnt_rsp_error_a       (mnt_rsp_error_a),
        .mnt_valid_b           (mnt_valid_b),
        .mnt_ready_b           (mnt_ready_b),
        .mnt_write_b           (mnt_write_b),
        .mnt_addr_b            (mnt_addr_b),
        .mnt_wdata_b           (mnt_wdata_b),
        .mnt_rsp_valid_b       (mnt_rsp_valid_b),
        .mnt_rsp_raw_b         (mnt_rsp_raw_b),
        .mnt_rsp_data_b        (mnt_rsp_data_b),
        .mnt_rsp_corrected_b   (mnt_rsp_corrected_b),
        .mnt_rsp_error_b       (mnt_rsp_error_b),
        .tbl_valid             (tbl_valid),
        .tbl_write             (tbl_write),
        .tbl_sel               (tbl_sel),
        .tbl_addr              (tbl_addr),
        .tbl_wdata             (tbl_wdata),
        .tbl_rvalid            (tbl_rvalid),
        .tbl_rdata             (tbl_rdata),
        .reply_valid           (reply_valid),
        .reply_ready           (reply_ready),
        .reply_type            (reply_type),
        .reply_status          (reply_status),
        .reply_seq             (reply_seq),
        .reply_arg             (reply_arg),
        .reply_body            (reply_body),
        .reply_body_words      (reply_body_words),
        .selftest_start        (selftest_start),
        .busy                  (loader_busy),
        .close_done            (close_done),
        .close_match           (close_match),
        .selftest_done         (selftest_done),
        .selftest_fail         (selftest_fail),
        .selftest_fail_addr_a  (selftest_fail_addr_a),
        .selftest_fail_addr_b  (selftest_fail_addr_b),
        .selftest_errors_a     (selftest_errors_a),
        .selftest_errors_b     (selftest_errors_b),
        .checksum_a            (checksum_a),
        .checksum_b            (checksum_b),
        .ev_load_refused       (ev_load_refused),
        .ev_ecc_corrected_scan ()
    );

    // --------------------------------------------------------- registers ----
    fmi_core_regs #(
        .RESEED                (RESEED)
    ) registers (
        .clk                   (clk_core),
        .rst                   (rst),
        .rst_global            (rst_global),
        .creg_valid            (creg_valid),
        .creg_write            (creg_write),
        .creg_addr             (creg_addr),
        .creg_wdata            (creg_wdata),
        .creg_ack              (creg_ack),
        .creg_rdata            (creg_rdata),
        .creg_status           (creg_status),
        .intake_empty          (intake_empty),
        .lanes_idle            (lanes_idle),
        .result_empty          (result_empty),
        .loader_busy           (loader_busy),
        .load_mode             (load_mode),
        .mode_load_req         (mode_load_req),
        .index_valid           (index_valid),
        .c_table               (c_table),
        .sentinel              (sentinel),
        .text_length           (text_length),
        .rep_limit             (rep_limit),
        .reseed_retries        (reseed_retries),
        .selftest_start        (selftest_start),
        .close_done            (close_done),
        .close_match           (close_match),
        .selftest_done         (selftest_done),
        .selftest_fail         (selftest_fail),
        .selftest_fail_addr_a  (selftest_fail_addr_a),
        .selftest_fail_addr_b  (selftest_fail_addr_b),
        .selftest_errors_a     (selftest_errors_a),
        .selftest_errors_b     (selftest_errors_b),
        .checksum_a            (checksum_a),
        .checksum_b            (checksum_b),
        .calibration_a         (calibration_a),
        .calibration_b         (calibration_b),
        .ev_corrected_a        (ev_corrected_a),
        .ev_corrected_b        (ev_corrected_b),
        .ev_uncorrectable_a    (ev_uncorrectable_a),
        .ev_uncorrectable_b    (ev_uncorrectable_b),
        .ev_line_a             (ev_line_a),
        .ev_line_b             (ev_line_b),
        .ev_batch_drop_load    (ev_batch_drop_load),
        .ev_batch_drop_invalid (ev_batch_drop_invalid),
        .ev_batch_drop_full    (ev_batch_drop_full),
        .ev_frame_unknown      (ev_frame_unknown),
        .ev_record_invalid     (ev_record_invalid),
        .ev_read_admitted      (ev_read_admitted),
        .ev_read_released      (release_pulse),
        .ev_result_frame       (ev_result_frame),
        .ev_reply_frame        (ev_reply_frame),
        .ev_load_refused       (ev_load_refused),
        .ev_step               (ev_step),
        .ev_retry              (ev_retry)
    );

endmodule
