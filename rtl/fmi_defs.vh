// ============================================================================
// fmi_defs.vh : shared widths, latencies and descriptor layout
// ============================================================================
`ifndef FMI_DEFS_VH
`define FMI_DEFS_VH

// ---------------------------------------------------------------- widths ----
`define FMI_BOUND_W      26
`define FMI_LINE_W       20
`define FMI_WORD_ADDR_W  21
`define FMI_SLOT_W       8
`define FMI_TAG_W        8
`define FMI_LINES_W      16

// ------------------------------------------------------- fixed latencies ----
// cycles from grant to rsp_valid at the lane port
`define FMI_BANK_LATENCY   8
// cycles from accepted maintenance read to mnt_rsp_valid
`define FMI_MNT_LATENCY    8
// cycles from table address to table data
`define FMI_TABLE_LATENCY  2
// cycles from base_rd_en to base_rd_data
`define FMI_BASE_LATENCY   3

// ---------------------------------------------------- read descriptor -------
// flags: bit 0 N in whole read, bits 1..3 N in seeds 0..2
// base fields: read[k - 1] and read[2k - 1], the first symbols of retry 1
`define FMI_DESC_SLOT        7:0
`define FMI_DESC_LENGTH      15:8
`define FMI_DESC_FLAGS       19:16
`define FMI_DESC_REP_LIMIT   45:20
`define FMI_DESC_JUMP_WHOLE  97:46
`define FMI_DESC_JUMP_SEED0  149:98
`define FMI_DESC_JUMP_SEED1  201:150
`define FMI_DESC_FIRST_WHOLE 203:202
`define FMI_DESC_FIRST_SEED0 205:204
`define FMI_DESC_FIRST_SEED1 207:206
`define FMI_DESC_BASE_SEED1  209:208
`define FMI_DESC_BASE_SEED2  211:210
`define FMI_DESC_RESEED      214:212
`define FMI_DESC_W           215

// jump entry: top in 51..26, bot in 25..0

// ------------------------------------------------------ result status -------
`define FMI_ST_WHOLE      0
`define FMI_ST_WHOLE_N    1
`define FMI_ST_WHOLE_ECC  2
`define FMI_ST_INVALID    3
// seed s nibble at 4 + 4s: EMPTY, N, ECC, REP
`define FMI_ST_SEED_EMPTY 0
`define FMI_ST_SEED_N     1
`define FMI_ST_SEED_ECC   2
`define FMI_ST_SEED_REP   3

// --------------------------------------------------------- frame types ------
`define FMI_T_REG_READ      8'h01
`define FMI_T_REG_WRITE     8'h02
`define FMI_T_LOAD_LINES    8'h10
`define FMI_T_LOAD_JUMP     8'h11
`define FMI_T_LOAD_SUPER    8'h12
`define FMI_T_LOAD_CLOSE    8'h13
`define FMI_T_FLASH         8'h20
`define FMI_T_READ_BATCH    8'h30
`define FMI_T_RESULT_BATCH  8'hB0
`define FMI_T_RESULT_RESEED 8'hB1
`define FMI_REPLY           8'h80

`define FMI_INPUT_WORDS    16384
`define FMI_RESULT_SLOTS   256
`define FMI_UDP_PORT       16'd7400

`endif
