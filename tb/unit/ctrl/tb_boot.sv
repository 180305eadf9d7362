// ============================================================================
// tb_boot.sv : power-on boot flow testbench with golden and update images
// ============================================================================
`timescale 1ns/1ps

module tb_boot;

    localparam [23:0] UPDATE_BASE = 24'h400000;
    localparam [23:0] HEADER_BASE = 24'h7FE000;
    localparam [23:0] LOG_BASE    = 24'h7FE100;
    localparam [31:0] MAGIC       = 32'h464D4955;
    localparam        IMAGE_BYTES = 1000;

    localparam [2:0] F_READ = 3'd0, F_PROGRAM = 3'd1, F_ERASE_SECTOR = 3'd2,
                     F_ERASE_BLOCK = 3'd3;

    // ------------------------------------------------------------- clocks ----
    reg clk_ctrl = 1'b0;
    always #10.0 clk_ctrl = !clk_ctrl;

    // ------------------------------------------------------ host streams ----
    reg  [31:0] cmd_data;
    reg         cmd_last;
    reg         cmd_valid;
    wire        cmd_ready;
    wire [31:0] rep_data;
    wire        rep_last;
    wire        rep_valid;
    reg         rep_ready;

    `include "host_tasks.vh"

    // 0 golden configured, 1 update configured, 2 device unconfigured
    integer running = 2;
    reg     rst_golden = 1'b1;
    reg     rst_update = 1'b1;

    // ------------------------------------------------------------- flash ----
    wire [3:0] flash_dq;
    wire       golden_cs_n,  update_cs_n;
    wire       golden_clk,   update_clk;
    wire [3:0] golden_dq_o,  update_dq_o;
    wire [3:0] golden_dq_oe, update_dq_oe;
    wire [3:0] bus_oe = running == 0 ? golden_dq_oe : running == 1 ? update_dq_oe : 4'd0;
    wire [3:0] bus_o  = running == 0 ? golden_dq_o  : update_dq_o;
    wire       bus_cs = running == 0 ? golden_cs_n  : running == 1 ? update_cs_n : 1'b1;
    wire       bus_clk = running == 0 ? golden_clk  : running == 1 ? update_clk  : 1'b0;

    wire [3:0] model_dq_oe;
    wire [3:0] model_dq;
    integer    contention = 0;

    // pulled-up lines driven from either side
    assign flash_dq = (bus_oe & bus_o) | (model_dq_oe & model_dq) | ~(bus_oe | model_dq_oe);

    always @(bus_oe or model_dq_oe)
        if ((bus_oe & model_dq_oe) != 4'd0 && !bus_cs)
            contention = contention + 1;

    flash_model flash (
        .cs_n         (bus_cs),
        .sck          (bus_clk),
        .dq           (flash_dq),
        .drive_enable (model_dq_oe),
        .drive_value  (model_dq)
    );

    // ------------------------------------------------------------ images ----
    wire        golden_cmd_ready, update_cmd_ready;
    wire [31:0] golden_rep_data,  update_rep_data;
    wire        golden_rep_last,  update_rep_last;
    wire        golden_rep_valid, update_rep_valid;
    wire        golden_programn,  update_programn;

    assign cmd_ready = running == 0 ? golden_cmd_ready : running == 1 ? update_cmd_ready : 1'b0;
    assign rep_data  = running == 0 ? golden_rep_data  : update_rep_data;
    assign rep_last  = running == 0 ? golden_rep_last  : update_rep_last;
    assign rep_valid = running == 0 ? golden_rep_valid : running == 1 ? update_rep_valid : 1'b0;

    fmi_ctrl #(
        .IMAGE               (0),
        .PHY_RESET_CYCLES    (200),
        .MDIO_POLL_CYCLES    (2000),
        .RXC_STABLE_CYCLES   (1000),
        .RXC_RATE_WINDOW     (1000),
        .FLASH_RESET_WAIT    (100)
    ) golden (
        .clk_ctrl (clk_ctrl), .rst_ctrl (rst_golden),
        .cmd_data (cmd_data), .cmd_last (cmd_last),
        .cmd_valid (cmd_valid && running == 0), .cmd_ready (golden_cmd_ready),
        .rep_data (golden_rep_data), .rep_last (golden_rep_last),
        .rep_valid (golden_rep_valid), .rep_ready (rep_ready), .rep_drained (1'b1),
        .clk_core (clk_ctrl), .rst_core (1'b1), .rst_core_global (1'b1),
        .creg_valid (), .creg_write (), .creg_addr (), .creg_wdata (),
        .creg_ack (1'b0), .creg_rdata (32'd0), .creg_status (2'd0),
        .mdc (), .mdio_i (1'b1), .mdio_o (), .mdio_oe (), .phy_rst_oe (),
        .flash_cs_n (golden_cs_n), .flash_clk (golden_clk), .flash_dq_i (flash_dq),
        .flash_dq_o (golden_dq_o), .flash_dq_oe (golden_dq_oe),
        .programn_n (golden_programn),
        .rxc_raw (1'b0), .pll_lock_core (1'b1), .pll_lock_ctrl (1'b1),
        .pll_lock_tx (1'b1), .pll_lock_rx (1'b1),
        .link_up (), .rx_enable (), .reset_request (),
        .ev_rx_frame (1'b0), .ev_rx_crc_error (1'b0), .ev_rx_drop_fifo (1'b0),
        .ev_rx_drop_other (1'b0), .ev_tx_frame (1'b0), .ev_tx_discard_reset (1'b0),
        .ev_tx_drop_link (1'b0),
        .cfg_mac (), .cfg_ip (), .cfg_port (),
        .index_valid (1'b0), .load_mode (1'b0),
        .led_link (), .led_index (), .led_mode (), .led_error ()
    );

    fmi_ctrl #(
        .IMAGE               (1),
        .PHY_RESET_CYCLES    (200),
        .MDIO_POLL_CYCLES    (2000),
        .RXC_STABLE_CYCLES   (1000),
        .RXC_RATE_WINDOW     (1000),
        .FLASH_RESET_WAIT    (100)
    ) update (
        .clk_ctrl (clk_ctrl), .rst_ctrl (rst_update),
        .cmd_data (cmd_data), .cmd_last (cmd_last),
        .cmd_valid (cmd_valid && running == 1), .cmd_ready (update_cmd_ready),
        .rep_data (update_rep_data), .rep_last (update_rep_last),
        .rep_valid (update_rep_valid), .rep_ready (rep_ready), .rep_drained (1'b1),
        .clk_core (clk_ctrl), .rst_core (1'b1), .rst_core_global (1'b1),
        .creg_valid (), .creg_write (), .creg_addr (), .creg_wdata (),
        .creg_ack (1'b0), .creg_rdata (32'd0), .creg_status (2'd0),
        .mdc (), .mdio_i (1'b1), .mdio_o (), .mdio_oe (), .phy_rst_oe (),
        .flash_cs_n (update_cs_n), .flash_clk (update_clk), .flash_dq_i (flash_dq),
        .flash_dq_o (update_dq_o), .flash_dq_oe (update_dq_oe),
        .programn_n (update_programn),
        .rxc_raw (1'b0), .pll_lock_core (1'b1), .pll_lock_ctrl (1'b1),
        .pll_lock_tx (1'b1), .pll_lock_rx (1'b1),
        .link_up (), .rx_enable (), .reset_request (),
        .ev_rx_frame (1'b0), .ev_rx_crc_error (1'b0), .ev_rx_drop_fifo (1'b0),
        .ev_rx_drop_other (1'b0), .ev_tx_frame (1'b0), .ev_tx_discard_reset (1'b0),
        .ev_tx_drop_link (1'b0),
        .cfg_mac (), .cfg_ip (), .cfg_port (),
        .index_valid (1'b0), .load_mode (1'b0),
        .led_link (), .led_index (), .led_mode (), .led_error ()
    );

    // ===================================================== image content ====
    reg  [7:0]  image [0:IMAGE_BYTES-1];
    reg  [31:0] image_crc;
    reg  [31:0] header [0:3];

    function [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
        integer i;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc32_byte = value;
        end
    endfunction

    task make_image(input integer seed_value);
        integer i;
        integer state;
        reg [31:0] crc;
        begin
            state = seed_value;
            crc   = 32'hFFFF_FFFF;
            for (i = 0; i < IMAGE_BYTES; i = i + 1) begin
                state    = state * 1103515245 + 12345;
                image[i] = state[23:16];
                crc      = crc32_byte(crc, image[i]);
            end
            image_crc = ~crc;
            header[0] = MAGIC;
            header[1] = IMAGE_BYTES;
            header[2] = image_crc;
            crc = 32'hFFFF_FFFF;
            for (i = 0; i < 12; i = i + 1)
                crc = crc32_byte(crc, header[i / 4] >> (24 - 8 * (i % 4)));
            header[3] = ~crc;
        end
    endtask

    // ====================================================== host update ====
    reg  [7:0] status;
    reg [31:0] value;

    task host_erase_header;
        begin
            flash_frame(F_ERASE_SECTOR, HEADER_BASE, 8'd0, 0, status);
            check(status == 8'd0, "header sector erased");
        end
    endtask

    task host_erase_image;
        begin
            flash_frame(F_ERASE_SECTOR, UPDATE_BASE, 8'd0, 0, status);
            check(status == 8'd0, "image sector erased");
        end
    endtask

    task host_program_pages(input integer first, input integer last);
        integer p;
        integer w;
        integer words;
        integer b;
        begin
            for (p = first; p <= last; p = p + 1) begin
                words = (IMAGE_BYTES - 256 * p + 3) / 4;
                if (words > 64)
                    words = 64;
                for (w = 0; w < words; w = w + 1) begin
                    tx_words[2 + w] = 32'hFFFF_FFFF;
                    for (b = 0; b < 4; b = b + 1)
                        if (256 * p + 4 * w + b < IMAGE_BYTES)
                            tx_words[2 + w][31 - 8 * b -: 8] = image[256 * p + 4 * w + b];
                end
                flash_frame(F_PROGRAM, UPDATE_BASE + 256 * p, words, words, status);
                check(status == 8'd0, "image page programmed");
            end
        end
    endtask

    task host_program_header(input integer first, input integer last);
        integer w;
        begin
            for (w = first; w <= last; w = w + 1)
                tx_words[2 + w - first] = header[w];
            flash_frame(F_PROGRAM, HEADER_BASE + 4 * first, last - first + 1,
                        last - first + 1, status);
            check(status == 8'd0, "header words programmed");
        end
    endtask

    // ====================================================== boot log view ====
    function integer log_attempts(input integer dummy);
        integer i;
        integer b;
        begin
            log_attempts = 0;
            for (i = 4; i < 12; i = i + 1)
                for (b = 0; b < 8; b = b + 1)
                    if (!flash.mem[LOG_BASE + i][b])
                        log_attempts = log_attempts + 1;
        end
    endfunction

    function log_confirmed(input integer dummy);
        integer i;
        begin
            log_confirmed = 1'b0;
            for (i = 0; i < 4; i = i + 1)
                if (flash.mem[LOG_BASE + i] != 8'hFF)
                    log_confirmed = 1'b1;
        end
    endfunction

    // ===================================================== device model ====
    // A hand-over loads the update image when image_good is set. Otherwise the
    // load fails and the device falls back to the golden image at offset 0.
    reg     image_good = 1'b1;
    integer handovers  = 0;
    integer outcome;
    integer waited;

    localparam OUTCOME_GOLDEN = 0, OUTCOME_UPDATE = 1, OUTCOME_HUNG = 2;

    task check_release_state;
        begin
            check(flash.last_opcode == 8'h99 && flash.previous_opcode == 8'h66 &&
                  bus_cs === 1'b1 && !flash.wip,
                  "flash reset to plain SPI read mode before PROGRAMN");
        end
    endtask

    task start_golden;
        begin
            rst_update = 1'b1;
            rst_golden = 1'b1;
            running    = 0;
            repeat (3) @(negedge clk_ctrl);
            rst_golden = 1'b0;
        end
    endtask

    // Runs the device from power-on until it settles, with the host answering
    // or absent.
    task settle(input host_present);
        reg done;
        begin
            done = 1'b0;
            while (!done) begin
                waited = 0;
                while (golden.boot.busy && golden_programn && waited < 200000) begin
                    @(posedge clk_ctrl);
                    waited = waited + 1;
                end
                if (!golden_programn) begin
                    handovers = handovers + 1;
                    check_release_state;
                    rst_golden = 1'b1;
                    if (image_good) begin
                        running = 1;
                        repeat (3) @(negedge clk_ctrl);
                        rst_update = 1'b0;
                        wait (!update.boot.busy);
                        if (host_present) begin
                            reg_read(32'h004, value, status);
                            check(status == 8'd0 && value == 32'd3,
                                  "host reaches the update image, reseeding built in");
                            waited = 0;
                            @(posedge clk_ctrl);
                            while ((update.boot.busy || !update.boot.confirmed) && waited < 100000) begin
                                @(posedge clk_ctrl);
                                waited = waited + 1;
                            end
                        end else begin
                            repeat (2000) @(posedge clk_ctrl);
                        end
                        outcome = OUTCOME_UPDATE;
                        done    = 1'b1;
                    end else begin
                        start_golden;
                    end
                end else if (golden.boot.busy) begin
                    outcome = OUTCOME_HUNG;
                    done    = 1'b1;
                end else begin
                    if (host_present) begin
                        reg_read(32'h004, value, status);
                        check(status == 8'd0 && value == 32'd0, "host reaches the golden image");
                    end
                    outcome = OUTCOME_GOLDEN;
                    done    = 1'b1;
                end
            end
        end
    endtask

    task power_cycle(input host_present);
        begin
            rst_golden = 1'b1;
            rst_update = 1'b1;
            running    = 2;
            #1000;
            start_golden;
            settle(host_present);
        end
    endtask

    integer handovers_before;
    integer programs_before;
    integer step;

    // ============================================================ program ====
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_boot.vcd");
            $dumpvars(0, tb_boot);
        end
        stall_percent = 10;
        gap_percent   = 10;

        // ------------------------------------------------------ blank flash ----
        $display("--- blank flash");
        power_cycle(1'b1);
        check(outcome == OUTCOME_GOLDEN && handovers == 0, "blank flash stays on golden");
        reg_read(32'h040, value, status);
        check(value[1] == 1'b0 && value[4] == 1'b0, "BOOT_STATUS shows no valid header");

        // ------------------------------- first update, interrupted each step ----
        $display("--- update A written with a power cycle after every step");
        make_image(11);
        for (step = 0; step < 7; step = step + 1) begin
            case (step)
                0: host_erase_header;
                1: host_erase_image;
                2: host_program_pages(0, 1);
                3: host_program_pages(2, 3);
                4: host_program_header(0, 1);
                5: host_program_header(2, 2);
                6: host_program_header(3, 3);
            endcase
            handovers_before = handovers;
            if (step < 6) begin
                power_cycle(1'b1);
            end else begin
                // global reset while the flash is still erasing another block
                seq         = seq + 16'd1;
                tx_words[0] = {8'h20, 8'd0, seq};
                tx_words[1] = {5'd0, F_ERASE_BLOCK, 24'h600000};
                tx_len      = 2;
                send_frame;
                wait (flash.wip === 1'b1);
                start_golden;
                check(flash.wip === 1'b1, "golden restarts while the flash is busy");
                settle(1'b1);
                check(flash.protocol_errors == 0, "boot sends nothing until the erase ends");
            end
            if (step < 6)
                check(outcome == OUTCOME_GOLDEN && handovers == handovers_before,
                      "interrupted update stays on golden");
            else
                check(outcome == OUTCOME_UPDATE && handovers == handovers_before + 1,
                      "complete update is handed over");
        end
        check(log_attempts(0) == 1 && log_confirmed(0), "first boot recorded and confirmed");

        // ---------------------------------- power cycles without the host ----
        $display("--- confirmed update, power cycles with the host off");
        programs_before = flash.program_count;
        for (step = 0; step < 5; step = step + 1) begin
            handovers_before = handovers;
            power_cycle(1'b0);
            check(outcome == OUTCOME_UPDATE && handovers == handovers_before + 1,
                  "confirmed update boots without the host");
        end
        check(flash.program_count == programs_before, "no flash writes at a confirmed boot");
        check(log_attempts(0) == 1, "attempt count unchanged after confirmation");
        power_cycle(1'b1);
        check(outcome == OUTCOME_UPDATE, "confirmed update still boots with the host");

        // ----------------------- update B from the update image, then reboot ----
        $display("--- update B written from the update image, first boots without host");
        make_image(22);
        host_erase_header;
        host_erase_image;
        host_program_pages(0, 3);
        host_program_header(0, 3);
        check(log_attempts(0) == 0 && !log_confirmed(0), "new header starts an empty log");
        reg_write(32'h044, 32'h5245_5452, status);
        check(status == 8'd1, "retry refused by the update image");
        reg_write(32'h044, 32'h1234_5678, status);
        check(status == 8'd2, "unknown boot key refused");
        handovers_before = handovers;
        reg_write(32'h044, 32'h5245_424F, status);
        check(status == 8'd0, "reboot accepted by the update image");
        wait (!update_programn);
        check_release_state;
        start_golden;
        settle(1'b0);
        check(outcome == OUTCOME_UPDATE && handovers == handovers_before + 1,
              "golden hands over to update B after reboot");
        check(log_attempts(0) == 1 && !log_confirmed(0), "unconfirmed first attempt");
        for (step = 2; step <= 3; step = step + 1) begin
            power_cycle(1'b0);
            check(outcome == OUTCOME_UPDATE && log_attempts(0) == step,
                  "unconfirmed update tried again");
        end
        handovers_before = handovers;
        power_cycle(1'b1);
        check(outcome == OUTCOME_GOLDEN && handovers == handovers_before,
              "attempt limit reached, golden stays");
        reg_read(32'h040, value, status);
        check(value[5:1] == 5'b10011 && value[14:8] == 7'd3,
              "BOOT_STATUS shows a good image withheld after three attempts");
        reg_write(32'h044, 32'h5245_424F, status);
        check(status == 8'd1, "reboot refused by the golden image");

        // host-requested retry from the golden image
        reg_write(32'h044, 32'h5245_5452, status);
        check(status == 8'd0, "retry accepted by the golden image");
        wait (!golden.boot.busy || !golden_programn);
        settle(1'b1);
        check(outcome == OUTCOME_UPDATE && log_attempts(0) == 4 && log_confirmed(0),
              "retry boots the update and the host confirms it");
        power_cycle(1'b0);
        check(outcome == OUTCOME_UPDATE && log_attempts(0) == 4,
              "retried update then boots without the host");

        // ------------------------------------------- well-formed bad image ----
        $display("--- well-formed image that fails to configure");
        make_image(33);
        host_erase_header;
        host_erase_image;
        host_program_pages(0, 3);
        host_program_header(0, 3);
        image_good = 1'b0;
        handovers_before = handovers;
        power_cycle(1'b1);
        check(outcome == OUTCOME_GOLDEN, "bad image ends on golden");
        check(handovers == handovers_before + 3, "bad image tried exactly three times");
        check(log_attempts(0) == 3 && !log_confirmed(0), "three attempts on record");
        reg_read(32'h040, value, status);
        check(value[5] == 1'b1, "BOOT_STATUS shows the image withheld");
        handovers_before = handovers;
        reg_write(32'h044, 32'h5245_5452, status);
        wait (!golden.boot.busy || !golden_programn);
        settle(1'b1);
        check(outcome == OUTCOME_GOLDEN && handovers == handovers_before + 1,
              "retry of a bad image tries once and returns to golden");
        image_good = 1'b1;

        // ----------------------------------------------------- CRC fault ----
        $display("--- image damaged after its header was written");
        make_image(44);
        host_erase_header;
        host_erase_image;
        host_program_pages(0, 3);
        host_program_header(0, 3);
        tx_words[2] = 32'h0000_0000;
        flash_frame(F_PROGRAM, UPDATE_BASE + 100, 8'd1, 1, status);
        handovers_before = handovers;
        programs_before  = flash.program_count;
        power_cycle(1'b1);
        check(outcome == OUTCOME_GOLDEN && handovers == handovers_before,
              "image with a bad CRC stays on golden");
        check(flash.program_count == programs_before, "no attempt spent on a bad CRC");
        reg_read(32'h040, value, status);
        check(value[1] == 1'b1 && value[2] == 1'b0, "BOOT_STATUS shows header good, CRC bad");
        reg_read(32'h04C, value, status);
        check(value != image_crc, "BOOT_CRC reports the computed CRC");

        check(flash.golden_writes == 0 && flash.protocol_errors == 0 && contention == 0,
              "flash protocol and bus clean");
        $display("tb_boot: %0d hand-overs, %0d checks passed, %0d failed",
                 handovers, passes, errors);
        if (errors == 0)
            $display("PASS tb_boot");
        else
            $display("FAIL tb_boot");
        $finish;
    end

    initial begin
        #30_000_000;
        $display("FAIL tb_boot: watchdog expired");
        $finish;
    end

endmodule
