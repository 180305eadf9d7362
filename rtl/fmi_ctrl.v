// ============================================================================
// fmi_ctrl.v : control unit, register bus, flash and PHY management
// ============================================================================
`include "fmi_defs.vh"

module fmi_ctrl #(
    parameter        IMAGE             = 0,
    parameter [47:0] MAC_DEFAULT       = 48'h02_46_4D_49_00_01,
    parameter [31:0] IP_DEFAULT        = 32'hC0A8_010A,
    parameter [4:0]  PHY_ADDRESS       = 5'd1,
    parameter        PHY_RESET_CYCLES  = 524288,
    parameter        MDIO_HALF_PERIOD  = 12,
    parameter        MDIO_POLL_CYCLES  = 65536,
    parameter        LINK_WATCH_CYCLES = 268435456,
    parameter        RXC_ABSENT_CYCLES = 64,
    parameter        RXC_STABLE_CYCLES = 131072,
    parameter        RXC_RATE_WINDOW   = 50000,
    parameter        FLASH_RESET_WAIT  = 4096,
    parameter        BRIDGE_TIMEOUT    = 65535,
    parameter        RESET_MARGIN      = 256,
    parameter        RESET_TIMEOUT     = 65535
) (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,

    // command frames
    input  wire [31:0] cmd_data,
    input  wire        cmd_last,
    input  wire        cmd_valid,
    output wire        cmd_ready,

    // replies
    output reg  [31:0] rep_data,
    output reg         rep_last,
    output reg         rep_valid,
    input  wire        rep_ready,
    input  wire        rep_drained,

    // core register bridge
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_core_global,
    output wire        creg_valid,
    output wire        creg_write,
    output wire [7:0]  creg_addr,
    output wire [31:0] creg_wdata,
    input  wire        creg_ack,
    input  wire [31:0] creg_rdata,
    input  wire [1:0]  creg_status,

    // PHY management
    output wire        mdc,
    input  wire        mdio_i,
    output wire        mdio_o,
    output wire        mdio_oe,
    output wire        phy_rst_oe,

    // configuration flash
    output wire        flash_cs_n,
    output wire        flash_clk,
    input  wire [3:0]  flash_dq_i,
    output wire [3:0]  flash_dq_o,
    output wire [3:0]  flash_dq_oe,
    output wire        programn_n,

    // clock and link monitor
    input  wire        rxc_raw,
    input  wire        pll_lock_core,
    input  wire        pll_lock_ctrl,
    input  wire        pll_lock_tx,
    input  wire        pll_lock_rx,
    input  wire [20:0] rx_training,
    output wire        link_up,
    output reg         rx_enable,
    output reg  [3:0]  reset_request,

    // Ethernet events and settings
    input  wire        ev_rx_frame,
    input  wire        ev_rx_crc_error,
    input  wire        ev_rx_drop_fifo,
    input  wire        ev_rx_drop_other,
    input  wire        ev_tx_frame,
    input  wire        ev_tx_discard_reset,
    input  wire        ev_tx_drop_link,
    output reg  [47:0] cfg_mac,
    output reg  [31:0] cfg_ip,
    output reg  [15:0] cfg_port,

    // core status
    input  wire        index_valid,
    input  wire        load_mode,

    // status lights
    output wire        led_link,
    output wire        led_index,
    output wire        led_mode,
    output wire        led_error
);

    // ====================================================== definitions ====
    localparam [31:0] DEVICE_ID  = 32'h464D_4931;
    localparam [31:0] KEY_RETRY  = 32'h5245_5452;
    localparam [31:0] KEY_REBOOT = 32'h5245_424F;

    localparam [7:0] ST_OK      = 8'd0,
                     ST_REFUSED = 8'd1,
                     ST_BAD     = 8'd2,
                     ST_FLASH   = 8'd5;

    localparam [7:0] R_ID           = 8'h00,
                     R_IMAGE        = 8'h04,
                     R_STATUS       = 8'h08,
                     R_RESET        = 8'h0C,
                     R_MAC_HIGH     = 8'h10,
                     R_MAC_LOW      = 8'h14,
                     R_IP           = 8'h18,
                     R_UDP_PORT     = 8'h1C,
                     R_MDIO_COMMAND = 8'h20,
                     R_MDIO_STATUS  = 8'h24,
                     R_MDIO_CONFIG  = 8'h28,
                     R_MDIO_SPEED   = 8'h2C,
                     R_PHY_STATUS   = 8'h30,
                     R_RXC_RATE     = 8'h34,
                     R_RX_TRAINING  = 8'h38,
                     R_BOOT_STATUS  = 8'h40,
                     R_BOOT_CONTROL = 8'h44,
                     R_BOOT_LENGTH  = 8'h48,
                     R_BOOT_CRC     = 8'h4C,
                     R_FLASH_CONFIG = 8'h50;

    localparam [2:0] F_READ    = 3'd0,
                     F_PROGRAM = 3'd1,
                     F_READ_ID = 3'd4;

    localparam [3:0] H_HEAD0   = 4'd0,
                     H_HEAD1   = 4'd1,
                     H_BODY    = 4'd2,
                     H_DISCARD = 4'd3,
                     H_EXEC    = 4'd4,
                     H_BRIDGE  = 4'd5,
                     H_FLASH   = 4'd6,
                     H_REPLY   = 4'd7,
                     H_RESET   = 4'd8;

    // ================================================ status synchronizers ====
    (* async_reg = "true" *) reg [3:0] core_sync;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl)
            core_sync <= 4'd0;
        else
            core_sync <= {core_sync[1:0], load_mode, index_valid};

    wire index_valid_ctrl = core_sync[2];
    wire load_mode_ctrl   = core_sync[3];

    // ============================================================ monitor ====
    wire        rxc_present;
    wire        rxc_stable;
    wire [15:0] rxc_rate;
    wire [3:0]  pll_locked;

    fmi_monitor #(
        .ABSENT_CYCLES (RXC_ABSENT_CYCLES),
        .STABLE_CYCLES (RXC_STABLE_CYCLES),
        .RATE_WINDOW   (RXC_RATE_WINDOW)
    ) monitor (
        .clk           (clk_ctrl),
        .rst           (rst_ctrl),
        .rxc_raw       (rxc_raw),
        .pll_lock_core (pll_lock_core),
        .pll_lock_ctrl (pll_lock_ctrl),
        .pll_lock_tx   (pll_lock_tx),
        .pll_lock_rx   (pll_lock_rx),
        .rxc_present   (rxc_present),
        .rxc_stable    (rxc_stable),
        .rxc_rate      (rxc_rate),
        .pll_locked    (pll_locked)
    );

    // ======================================================== PHY reset ====
    localparam [19:0] PHY_HOLD = PHY_RESET_CYCLES - 1;
    localparam [16:0] REPLY_TAIL = RESET_MARGIN;
    localparam [16:0] REPLY_WAIT = RESET_TIMEOUT;

    reg  [19:0] phy_count;
    reg         phy_in_reset;
    reg         phy_reset_request;
    wire        mdio_restore;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            phy_count    <= PHY_HOLD;
            phy_in_reset <= 1'b1;
        end else if (phy_reset_request || mdio_restore) begin
            phy_count    <= PHY_HOLD;
            phy_in_reset <= 1'b1;
        end else if (phy_count != 20'd0) begin
            phy_count    <= phy_count - 20'd1;
        end else begin
            phy_in_reset <= 1'b0;
        end

    assign phy_rst_oe = phy_in_reset;

    // ============================================================= MDIO ====
    reg         mdio_start;
    reg  [31:0] mdio_command;
    reg  [4:0]  mdio_phy_address;
    reg  [4:0]  mdio_speed_register;
    reg         mdio_poll;
    reg  [15:0] mdio_speed_mask;
    reg  [15:0] mdio_speed_match;
    reg         mdio_written;
    wire [4:0]  good_phy_address;
    wire [4:0]  good_speed_register;
    wire [15:0] good_speed_mask;
    wire [15:0] good_speed_match;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire        mdio_error;
    wire [15:0] bmsr_seen;
    wire [15:0] speed_seen;

    fmi_mdio #(
        .HALF_PERIOD         (MDIO_HALF_PERIOD),
        .POLL_CYCLES         (MDIO_POLL_CYCLES),
        .LINK_WATCH_CYCLES   (LINK_WATCH_CYCLES),
        .DEFAULT_PHY_ADDRESS (PHY_ADDRESS)
    ) mdio (
        .clk                 (clk_ctrl),
        .rst                 (rst_ctrl),
        .poll_enable         (mdio_poll),
        .phy_reset           (phy_in_reset),
        .phy_address         (mdio_phy_address),
        .speed_register      (mdio_speed_register),
        .speed_mask          (mdio_speed_mask),
        .speed_match         (mdio_speed_match),
        .settings_written    (mdio_written),
        .restore             (mdio_restore),
        .good_phy_address    (good_phy_address),
        .good_speed_register (good_speed_register),
        .good_speed_mask     (good_speed_mask),
        .good_speed_match    (good_speed_match),
        .access_start        (mdio_start),
        .access_write        (mdio_command[26]),
        .access_phy          (mdio_command[25:21]),
        .access_register     (mdio_command[20:16]),
        .access_wdata        (mdio_command[15:0]),
        .access_busy         (mdio_busy),
        .access_rdata        (mdio_rdata),
        .access_error        (mdio_error),
        .link_up             (link_up),
        .bmsr_seen           (bmsr_seen),
        .speed_seen          (speed_seen),
        .mdc                 (mdc),
        .mdio_i              (mdio_i),
        .mdio_o              (mdio_o),
        .mdio_oe             (mdio_oe)
    );

    // ============================================================ bridge ====
    reg         bridge_start;
    reg         bridge_write;
    reg  [7:0]  bridge_addr;
    reg  [31:0] bridge_wdata;
    wire        bridge_done;
    wire [31:0] bridge_rdata;
    wire [1:0]  bridge_status;

    fmi_reg_bridge #(
        .TIMEOUT_CYCLES  (BRIDGE_TIMEOUT)
    ) bridge (
        .clk_ctrl        (clk_ctrl),
        .rst_ctrl        (rst_ctrl),
        .req_start       (bridge_start),
        .req_write       (bridge_write),
        .req_addr        (bridge_addr),
        .req_wdata       (bridge_wdata),
        .rsp_valid       (bridge_done),
        .rsp_rdata       (bridge_rdata),
        .rsp_status      (bridge_status),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .rst_core_global (rst_core_global),
        .creg_valid      (creg_valid),
        .creg_write      (creg_write),
        .creg_addr       (creg_addr),
        .creg_wdata      (creg_wdata),
        .creg_ack        (creg_ack),
        .creg_rdata      (creg_rdata),
        .creg_status     (creg_status)
    );

    // ============================================================= flash ====
    reg         host_start;
    reg  [2:0]  host_op;
    reg  [23:0] host_address;
    reg  [22:0] host_length;
    reg         host_flash_active;
    reg         flash_quad;
    wire [7:0]  host_wr_data;
    wire        host_rd_ready;

    wire        boot_own;
    wire        boot_start;
    wire [2:0]  boot_op;
    wire [23:0] boot_address;
    wire [22:0] boot_length;
    wire [7:0]  boot_wr_data;
    wire        boot_busy;
    wire        boot_header_valid;
    wire        boot_crc_good;
    wire        boot_confirmed;
    wire        boot_handed_over;
    wire        boot_withheld;
    wire        boot_error;
    wire [6:0]  boot_attempts;
    wire [31:0] boot_length_seen;
    wire [31:0] boot_crc_seen;
    reg         boot_retry;
    reg         boot_reboot;

    wire        flash_busy;
    wire        flash_done;
    wire [1:0]  flash_result;
    wire [7:0]  flash_rd_data;
    wire        flash_rd_valid;
    wire        flash_wr_take;

    wire        host_answered = rep_valid && rep_ready && rep_last;

    // A host command started in the cycle the boot engine claims the flash
    // runs to its end before the engine is handed over.
    wire        boot_path = boot_own && !host_flash_active;

    fmi_qspi #(
        .RESET_WAIT    (FLASH_RESET_WAIT)
    ) qspi (
        .clk           (clk_ctrl),
        .rst           (rst_ctrl),
        .start         (boot_path ? boot_start   : host_start),
        .op            (boot_path ? boot_op      : host_op),
        .address       (boot_path ? boot_address : host_address),
        .length        (boot_path ? boot_length  : host_length),
        .quad          (flash_quad),
        .busy          (flash_busy),
        .done          (flash_done),
        .result        (flash_result),
        .rd_data       (flash_rd_data),
        .rd_valid      (flash_rd_valid),
        .rd_ready      (boot_path || host_rd_ready),
        .wr_data       (boot_path ? boot_wr_data : host_wr_data),
        .wr_take       (flash_wr_take),
        .flash_cs_n    (flash_cs_n),
        .flash_clk     (flash_clk),
        .flash_dq_i    (flash_dq_i),
        .flash_dq_o    (flash_dq_o),
        .flash_dq_oe   (flash_dq_oe)
    );

    fmi_boot #(
        .IMAGE             (IMAGE)
    ) boot (
        .clk               (clk_ctrl),
        .rst               (rst_ctrl),
        .retry_request     (boot_retry),
        .reboot_request    (boot_reboot),
        .host_answered     (host_answered),
        .host_flash_active (host_flash_active),
        .flash_own         (boot_own),
        .flash_start       (boot_start),
        .flash_op          (boot_op),
        .flash_address     (boot_address),
        .flash_length      (boot_length),
        .flash_wr_data     (boot_wr_data),
        .flash_done        (flash_done),
        .flash_result      (flash_result),
        .flash_rd_data     (flash_rd_data),
        .flash_rd_valid    (flash_rd_valid && boot_path),
        .programn_n        (programn_n),
        .busy              (boot_busy),
        .header_valid      (boot_header_valid),
        .crc_good          (boot_crc_good),
        .confirmed         (boot_confirmed),
        .handed_over       (boot_handed_over),
        .withheld          (boot_withheld),
        .error             (boot_error),
        .attempts          (boot_attempts),
        .image_length      (boot_length_seen),
        .image_crc         (boot_crc_seen)
    );

    // ==================================================== event counters ====
    wire [6:0]  events = {ev_tx_drop_link, ev_tx_discard_reset, ev_tx_frame,
                          ev_rx_drop_other, ev_rx_drop_fifo, ev_rx_crc_error,
                          ev_rx_frame};
    reg  [31:0] counter [0:6];
    reg  [6:0]  counter_clear;

    integer k;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            for (k = 0; k < 7; k = k + 1)
                counter[k] <= 32'd0;
        end else begin
            for (k = 0; k < 7; k = k + 1)
                if (counter_clear[k])
                    counter[k] <= {31'd0, events[k]};
                else if (events[k])
                    counter[k] <= counter[k] + 32'd1;
        end

    // ================================================== register read mux ====
    reg  [7:0]  frame_type;
    reg  [7:0]  frame_count;
    reg  [15:0] frame_seq;
    reg  [31:0] frame_arg;
    reg  [8:0]  body_words;
    reg  [31:0] body_value;
    reg         known_type;

    wire [7:0]  reg_offset = frame_arg[7:0];
    wire        reg_ctrl    = frame_arg[31:8] == 24'd0;
    wire        reg_core    = frame_arg[31:8] == 24'd1;
    wire        reg_aligned = frame_arg[1:0] == 2'b00;

    wire [31:0] status_word = {22'd0, phy_in_reset, load_mode_ctrl, index_valid_ctrl,
                               pll_locked[3], pll_locked[2], pll_locked[1], pll_locked[0],
                               rxc_stable, rxc_present, link_up};

    wire [31:0] boot_word = {IMAGE != 0, 8'd0, 7'd0, 1'b0, boot_attempts,
                             1'b0, boot_error, boot_withheld, boot_handed_over,
                             boot_confirmed, boot_crc_good, boot_header_valid,
                             boot_busy};

    reg  [31:0] read_value;
    reg         read_known;

    always @(*) begin
        read_value = 32'd0;
        read_known = 1'b1;
        case (reg_offset)
            R_ID:           read_value = DEVICE_ID;
            R_IMAGE:        read_value = {30'd0, IMAGE != 0, IMAGE != 0};
            R_STATUS:       read_value = status_word;
            R_RESET:        read_value = 32'd0;
            R_MAC_HIGH:     read_value = {16'd0, cfg_mac[47:32]};
            R_MAC_LOW:      read_value = cfg_mac[31:0];
            R_IP:           read_value = cfg_ip;
            R_UDP_PORT:     read_value = {16'd0, cfg_port};
            R_MDIO_COMMAND: read_value = mdio_command;
            R_MDIO_STATUS:  read_value = {mdio_busy, mdio_error, 14'd0, mdio_rdata};
            R_MDIO_CONFIG:  read_value = {15'd0, mdio_poll, 6'd0,
                                          mdio_speed_register, mdio_phy_address};
            R_MDIO_SPEED:   read_value = {mdio_speed_mask, mdio_speed_match};
            R_PHY_STATUS:   read_value = {bmsr_seen, speed_seen};
            R_RXC_RATE:     read_value = {16'd0, rxc_rate};
            R_RX_TRAINING:  read_value = {11'd0, rx_training};
            R_BOOT_STATUS:  read_value = boot_word;
            R_BOOT_CONTROL: read_value = 32'd0;
            R_BOOT_LENGTH:  read_value = boot_length_seen;
            R_BOOT_CRC:     read_value = boot_crc_seen;
            R_FLASH_CONFIG: read_value = {31'd0, flash_quad};
            8'h80:          read_value = counter[0];
            8'h84:          read_value = counter[1];
            8'h88:          read_value = counter[2];
            8'h8C:          read_value = counter[3];
            8'h90:          read_value = counter[4];
            8'h94:          read_value = counter[5];
            8'h98:          read_value = counter[6];
            default:        read_known = 1'b0;
        endcase
    end

    // ================================================== command handler ====
    reg  [3:0]  state;
    reg  [7:0]  reply_status;
    reg  [8:0]  reply_words;
    reg  [8:0]  reply_index;
    reg         reply_stream;
    reg  [31:0] reply_body;
    reg  [31:0] stream_word;
    reg  [2:0]  stream_bytes;
    reg  [2:0]  reset_pending;
    reg  [16:0] reset_timer;
    reg         drained;

    wire        receiving  = state == H_HEAD0 || state == H_HEAD1 ||
                             state == H_BODY  || state == H_DISCARD;
    wire        rep_free   = !rep_valid || rep_ready;
    wire        take       = cmd_valid && cmd_ready;
    wire        head_known = cmd_data[31:24] == `FMI_T_REG_READ  ||
                             cmd_data[31:24] == `FMI_T_REG_WRITE ||
                             cmd_data[31:24] == `FMI_T_FLASH;

    assign cmd_ready     = receiving && !rst_ctrl;
    assign host_rd_ready = stream_bytes != 3'd4;

    // ---------------------------------------------------- program buffer ----
    reg  [31:0] program_buffer [0:63];
    reg  [31:0] program_word;
    reg  [7:0]  program_pointer;

    always @(posedge clk_ctrl) begin
        if (take && state == H_BODY && body_words < 9'd64)
            program_buffer[body_words[5:0]] <= cmd_data;
        program_word <= program_buffer[program_pointer[7:2]];
    end

    assign host_wr_data = program_pointer[1:0] == 2'd0 ? program_word[31:24] :
                          program_pointer[1:0] == 2'd1 ? program_word[23:16] :
                          program_pointer[1:0] == 2'd2 ? program_word[15:8]  :
                                                         program_word[7:0];

    wire [2:0]  flash_op_field = frame_arg[26:24];
    wire        flash_op_ok    = frame_arg[31:27] == 5'd0 && flash_op_field <= F_READ_ID;
    wire [9:0]  page_end       = {2'd0, frame_arg[7:0]} + {frame_count, 2'b00};
    wire        count_ok       = frame_count != 8'd0 && frame_count <= 8'd64;

    always @(posedge clk_ctrl or posedge rst_ctrl) begin
        if (rst_ctrl) begin
            state               <= H_HEAD0;
            frame_type          <= 8'd0;
            frame_count         <= 8'd0;
            frame_seq           <= 16'd0;
            frame_arg           <= 32'd0;
            body_words          <= 9'd0;
            body_value          <= 32'd0;
            known_type          <= 1'b0;
            reply_status        <= ST_OK;
            reply_words         <= 9'd0;
            reply_index         <= 9'd0;
            reply_stream        <= 1'b0;
            reply_body          <= 32'd0;
            stream_word         <= 32'd0;
            stream_bytes        <= 3'd0;
            rep_data            <= 32'd0;
            rep_last            <= 1'b0;
            rep_valid           <= 1'b0;
            bridge_start        <= 1'b0;
            bridge_write        <= 1'b0;
            bridge_addr         <= 8'd0;
            bridge_wdata        <= 32'd0;
            host_start          <= 1'b0;
            host_op             <= F_READ;
            host_address        <= 24'd0;
            host_length         <= 23'd0;
            host_flash_active   <= 1'b0;
            program_pointer     <= 8'd0;
            mdio_start          <= 1'b0;
            mdio_command        <= 32'd0;
            mdio_phy_address    <= PHY_ADDRESS;
            mdio_speed_register <= 5'd10;
            mdio_poll           <= 1'b1;
            mdio_speed_mask     <= 16'h8800;
            mdio_speed_match    <= 16'h0800;
            flash_quad          <= 1'b1;
            boot_retry          <= 1'b0;
            boot_reboot         <= 1'b0;
            reset_request       <= 4'd0;
            phy_reset_request   <= 1'b0;
            reset_pending       <= 3'd0;
            reset_timer         <= 17'd0;
            drained             <= 1'b0;
            counter_clear       <= 7'd0;
            mdio_written        <= 1'b0;
            cfg_mac             <= MAC_DEFAULT;
            cfg_ip              <= IP_DEFAULT;
            cfg_port            <= `FMI_UDP_PORT;
            rx_enable           <= 1'b0;
        end else begin
            bridge_start        <= 1'b0;
            host_start          <= 1'b0;
            mdio_start          <= 1'b0;
            boot_retry          <= 1'b0;
            boot_reboot         <= 1'b0;
            reset_request       <= 4'd0;
            phy_reset_request   <= 1'b0;
            counter_clear       <= 7'd0;
            mdio_written        <= 1'b0;
            rx_enable           <= rxc_stable && link_up;
            drained             <= rep_drained;

            // MDIO setup taken back by the link watchdog
            if (mdio_restore) begin
                mdio_phy_address    <= good_phy_address;
                mdio_speed_register <= good_speed_register;
                mdio_poll           <= 1'b1;
                mdio_speed_mask     <= good_speed_mask;
                mdio_speed_match    <= good_speed_match;
            end

            if (rep_valid && rep_ready)
                rep_valid <= 1'b0;

            // Flash read data
            if (flash_rd_valid && !boot_path && host_rd_ready) begin
                stream_word  <= {stream_word[23:0], flash_rd_data};
                stream_bytes <= stream_bytes + 3'd1;
            end

            if (flash_wr_take && !boot_path)
                program_pointer <= program_pointer + 8'd1;

            if (flash_done && !boot_path)
                host_flash_active <= 1'b0;

            case (state)
                // --------------------------------------------------- header ----
                H_HEAD0: begin
                    body_words   <= 9'd0;
                    reply_stream <= 1'b0;
                    reply_body   <= 32'd0;
                    if (take) begin
                        frame_type  <= cmd_data[31:24];
                        frame_count <= cmd_data[23:16];
                        frame_seq   <= cmd_data[15:0];
                        frame_arg   <= 32'd0;
                        known_type  <= head_known;
                        if (cmd_last) begin
                            reply_status <= ST_BAD;
                            reply_words  <= 9'd2;
                            state        <= head_known ? H_REPLY : H_HEAD0;
                        end else begin
                            state <= H_HEAD1;
                        end
                    end
                end

                H_HEAD1: begin
                    if (take) begin
                        frame_arg <= cmd_data;
                        if (!known_type)
                            state <= cmd_last ? H_HEAD0 : H_DISCARD;
                        else
                            state <= cmd_last ? H_EXEC : H_BODY;
                    end
                end

                H_BODY: begin
                    if (take) begin
                        if (body_words == 9'd0)
                            body_value <= cmd_data;
                        if (body_words != 9'h1FF)
                            body_words <= body_words + 9'd1;
                        if (cmd_last)
                            state <= H_EXEC;
                    end
                end

                H_DISCARD: begin
                    if (take && cmd_last)
                        state <= H_HEAD0;
                end

                // -------------------------------------------------- execute ----
                H_EXEC: begin
                    reply_status <= ST_OK;
                    reply_words  <= 9'd2;
                    state        <= H_REPLY;

                    if (frame_type == `FMI_T_REG_READ) begin
                        reply_words <= 9'd3;
                        if (body_words != 9'd0 || !reg_aligned || !(reg_ctrl || reg_core)) begin
                            reply_status <= ST_BAD;
                        end else if (reg_core) begin
                            bridge_start <= 1'b1;
                            bridge_write <= 1'b0;
                            bridge_addr  <= reg_offset;
                            state        <= H_BRIDGE;
                        end else if (!read_known) begin
                            reply_status <= ST_BAD;
                        end else begin
                            reply_body <= read_value;
                        end

                    end else if (frame_type == `FMI_T_REG_WRITE) begin
                        if (body_words != 9'd1 || !reg_aligned || !(reg_ctrl || reg_core)) begin
                            reply_status <= ST_BAD;
                        end else if (reg_core) begin
                            bridge_start <= 1'b1;
                            bridge_write <= 1'b1;
                            bridge_addr  <= reg_offset;
                            bridge_wdata <= body_value;
                            state        <= H_BRIDGE;
                        end else begin
                            case (reg_offset)
                                // tx, card and PHY resets wait for the reply
                                R_RESET: begin
                                    reset_request <= {2'b00, body_value[1:0]};
                                    reset_pending <= body_value[4:2];
                                end
                                R_MAC_HIGH: cfg_mac[47:32] <= body_value[15:0];
                                R_MAC_LOW:  cfg_mac[31:0]  <= body_value;
                                R_IP:       cfg_ip         <= body_value;
                                R_UDP_PORT: cfg_port       <= body_value[15:0];
                                R_MDIO_COMMAND: begin
                                    if (mdio_busy) begin
                                        reply_status <= ST_REFUSED;
                                    end else begin
                                        mdio_command <= body_value;
                                        mdio_start   <= 1'b1;
                                    end
                                end
                                R_MDIO_CONFIG: begin
                                    mdio_phy_address    <= body_value[4:0];
                                    mdio_speed_register <= body_value[9:5];
                                    mdio_poll           <= body_value[16];
                                    mdio_written        <= 1'b1;
                                end
                                R_MDIO_SPEED: begin
                                    mdio_speed_mask  <= body_value[31:16];
                                    mdio_speed_match <= body_value[15:0];
                                    mdio_written     <= 1'b1;
                                end
                                R_BOOT_CONTROL: begin
                                    if (body_value == KEY_RETRY && IMAGE == 0 && !boot_busy)
                                        boot_retry <= 1'b1;
                                    else if (body_value == KEY_REBOOT && IMAGE != 0 && !boot_busy)
                                        boot_reboot <= 1'b1;
                                    else if (body_value == KEY_RETRY || body_value == KEY_REBOOT)
                                        reply_status <= ST_REFUSED;
                                    else
                                        reply_status <= ST_BAD;
                                end
                                R_FLASH_CONFIG: flash_quad <= body_value[0];
                                8'h80, 8'h84, 8'h88, 8'h8C, 8'h90, 8'h94, 8'h98:
                                    counter_clear <= 7'd1 << reg_offset[4:2];
                                default: reply_status <= ST_BAD;
                            endcase
                        end

                    end else begin
                        // A FLASH frame waits here while a previous read finishes.
                        host_address    <= frame_arg[23:0];
                        host_op         <= flash_op_field;
                        program_pointer <= 8'd0;
                        stream_bytes    <= 3'd0;
                        if (!flash_op_ok) begin
                            reply_status <= ST_BAD;
                        end else if (boot_own || boot_busy) begin
                            reply_status <= ST_REFUSED;
                        end else if (host_flash_active || flash_busy) begin
                            state <= H_EXEC;
                        end else begin
                            case (flash_op_field)
                                F_READ: begin
                                    if (!count_ok || body_words != 9'd0) begin
                                        reply_status <= ST_BAD;
                                    end else begin
                                        host_length       <= {13'd0, frame_count, 2'b00};
                                        host_start        <= 1'b1;
                                        host_flash_active <= 1'b1;
                                        reply_stream      <= 1'b1;
                                        reply_words       <= 9'd2 + {1'b0, frame_count};
                                    end
                                end
                                F_READ_ID: begin
                                    host_length       <= 23'd4;
                                    host_start        <= 1'b1;
                                    host_flash_active <= 1'b1;
                                    reply_stream      <= 1'b1;
                                    reply_words       <= 9'd3;
                                end
                                F_PROGRAM: begin
                                    if (!count_ok || body_words != {1'b0, frame_count} ||
                                        page_end > 10'd256) begin
                                        reply_status <= ST_BAD;
                                    end else begin
                                        host_length       <= {13'd0, frame_count, 2'b00};
                                        host_start        <= 1'b1;
                                        host_flash_active <= 1'b1;
                                        state             <= H_FLASH;
                                    end
                                end
                                default: begin
                                    if (body_words != 9'd0) begin
                                        reply_status <= ST_BAD;
                                    end else begin
                                        host_length       <= 23'd0;
                                        host_start        <= 1'b1;
                                        host_flash_active <= 1'b1;
                                        state             <= H_FLASH;
                                    end
                                end
                            endcase
                        end
                    end
                end

                H_BRIDGE: begin
                    if (bridge_done) begin
                        reply_status <= {6'd0, bridge_status};
                        reply_body   <= bridge_rdata;
                        state        <= H_REPLY;
                    end
                end

                H_FLASH: begin
                    if (flash_done) begin
                        reply_status <= flash_result == 2'd0 ? ST_OK :
                                        flash_result == 2'd1 ? ST_BAD : ST_FLASH;
                        state        <= H_REPLY;
                    end
                end

                // -------------------------------------------- deferred reset ----
                // A tx, card or PHY reset would discard its own reply in the
                // queue or in the PHY, so it starts RESET_MARGIN cycles after
                // the transmitter has finished the reply, or after
                // RESET_TIMEOUT cycles when the tx clock has stopped.
                H_RESET: begin
                    if (!rep_valid && drained && reset_timer > REPLY_TAIL)
                        reset_timer <= REPLY_TAIL;
                    else if (reset_timer != 17'd0)
                        reset_timer <= reset_timer - 17'd1;
                    else begin
                        reset_request     <= {reset_pending[1:0], 2'b00};
                        phy_reset_request <= reset_pending[2];
                        reset_pending     <= 3'd0;
                        state             <= H_HEAD0;
                    end
                end

                // ---------------------------------------------------- reply ----
                default: begin
                    if (reply_index == reply_words) begin
                        reply_index <= 9'd0;
                        reset_timer <= REPLY_WAIT;
                        state       <= reset_pending != 3'd0 ? H_RESET : H_HEAD0;
                    end else if (rep_free) begin
                        if (reply_index == 9'd0) begin
                            rep_data    <= {frame_type | `FMI_REPLY, reply_status, frame_seq};
                            rep_last    <= reply_words == 9'd1;
                            rep_valid   <= 1'b1;
                            reply_index <= 9'd1;
                        end else if (reply_index == 9'd1) begin
                            rep_data    <= frame_arg;
                            rep_last    <= reply_words == 9'd2;
                            rep_valid   <= 1'b1;
                            reply_index <= 9'd2;
                        end else if (!reply_stream) begin
                            rep_data    <= reply_body;
                            rep_last    <= 1'b1;
                            rep_valid   <= 1'b1;
                            reply_index <= reply_index + 9'd1;
                        end else if (stream_bytes == 3'd4) begin
                            rep_data     <= stream_word;
                            rep_last     <= reply_index == reply_words - 9'd1;
                            rep_valid    <= 1'b1;
                            reply_index  <= reply_index + 9'd1;
                            stream_bytes <= 3'd0;
                        end
                    end
                end
            endcase
        end
    end

    // ======================================================= status lights ====
    assign led_link  = link_up;
    assign led_index = index_valid_ctrl;
    assign led_mode  = load_mode_ctrl;
    assign led_error = pll_locked != 4'hF || boot_error || boot_withheld;

endmodule
