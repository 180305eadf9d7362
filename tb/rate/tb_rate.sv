// ============================================================================
// tb_rate.sv : search core rate testbench on a backdoor index
// ============================================================================

`timescale 1ps/1ps

`include "board.vh"

`ifndef CAPTURE_PHASE
`define CAPTURE_PHASE 1641
`endif

// reseeding built into the core, as in the update image
`ifndef RATE_RESEED
`define RATE_RESEED 0
`endif

module tb_rate;

    localparam CORE_PERIOD   = 15000;
    localparam STREAM_DEPTH  = 1 << 21;
    localparam PROBE_CYCLES  = 4096;
    localparam HANG_CYCLES   = 200000;

    // ----------------------------------------------------------- clocks ----
    // core and sram rise together, capture follows by the budget phase
    reg clk_core    = 1'b1;
    reg clk_sram    = 1'b1;
    reg clk_capture = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = !clk_core;
    always #(CORE_PERIOD / 4) clk_sram = !clk_sram;

    initial begin
        #(`CAPTURE_PHASE);
        forever begin
            clk_capture = 1'b1;
            #(CORE_PERIOD / 2);
            clk_capture = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    reg [63:0] cycle = 64'd0;
    always @(posedge clk_core) cycle <= cycle + 64'd1;

    reg rst        = 1'b1;
    reg rst_global = 1'b1;

    integer errors = 0;

    // -------------------------------------------------------------- DUT ----
    reg  [31:0] rx_data;
    reg         rx_last;
    reg         rx_valid;
    wire        rx_ready;
    wire [31:0] tx_data;
    wire        tx_last;
    wire        tx_valid;
    wire        tx_ready = 1'b1;

    reg         creg_valid;
    reg         creg_write;
    reg  [7:0]  creg_addr;
    reg  [31:0] creg_wdata;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    wire [1:0]  creg_status;

    wire        load_mode;
    wire        index_valid;

    wire [20:0] sram_a_addr, sram_b_addr;
    wire        sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_clk;
    wire        sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_clk;
    wire [71:0] sram_a_dq, sram_b_dq;

    fmi_core #(
        .RESEED          (`RATE_RESEED)
    ) dut (
        .clk_core        (clk_core),
        .clk_sram        (clk_sram),
        .clk_capture_a   (clk_capture),
        .clk_capture_b   (clk_capture),
        .rst             (rst),
        .rst_global      (rst_global),
        .rx_data         (rx_data),
        .rx_last         (rx_last),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .tx_data         (tx_data),
        .tx_last         (tx_last),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .creg_valid      (creg_valid),
        .creg_write      (creg_write),
        .creg_addr       (creg_addr),
        .creg_wdata      (creg_wdata),
        .creg_ack        (creg_ack),
        .creg_rdata      (creg_rdata),
        .creg_status     (creg_status),
        .load_mode       (load_mode),
        .index_valid     (index_valid),
        .sram_a_addr     (sram_a_addr),
        .sram_a_ce_n     (sram_a_ce_n),
        .sram_a_we_n     (sram_a_we_n),
        .sram_a_adv_ld_n (sram_a_adv_ld_n),
        .sram_a_oe_n     (sram_a_oe_n),
        .sram_a_clk      (sram_a_clk),
        .sram_a_dq       (sram_a_dq),
        .sram_b_addr     (sram_b_addr),
        .sram_b_ce_n     (sram_b_ce_n),
        .sram_b_we_n     (sram_b_we_n),
        .sram_b_adv_ld_n (sram_b_adv_ld_n),
        .sram_b_oe_n     (sram_b_oe_n),
        .sram_b_clk      (sram_b_clk),
        .sram_b_dq       (sram_b_dq)
    );

    // ------------------------------------------------------------ SRAMs ----
    sram_model #(
        .NAME          ("sram_a"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN),
        .WRITE_EARLY   (`SRAM_WRITE_EARLY),
        .WRITE_LATE    (`SRAM_WRITE_LATE),
        .CAPTURE_SU    (`CAPTURE_SETUP),
        .CAPTURE_HD    (`CAPTURE_HOLD),
        .SEED          (1)
    ) bank_a (
        .clk      (sram_a_clk),
        .addr     (sram_a_addr),
        .ce_n     (sram_a_ce_n),
        .we_n     (sram_a_we_n),
        .adv_ld_n (sram_a_adv_ld_n),
        .oe_n     (sram_a_oe_n),
        .dq       (sram_a_dq)
    );

    sram_model #(
        .NAME          ("sram_b"),
        .T_CO          (`SRAM_T_CO),
        .T_DOH         (`SRAM_T_DOH),
        .T_SETUP       (`SRAM_T_SETUP),
        .T_HOLD        (`SRAM_T_HOLD),
        .READ_LOOP     (`SRAM_READ_LOOP),
        .READ_LOOP_MIN (`SRAM_READ_LOOP_MIN),
        .WRITE_EARLY   (`SRAM_WRITE_EARLY),
        .WRITE_LATE    (`SRAM_WRITE_LATE),
        .CAPTURE_SU    (`CAPTURE_SETUP),
        .CAPTURE_HD    (`CAPTURE_HOLD),
        .SEED          (2)
    ) bank_b (
        .clk      (sram_b_clk),
        .addr     (sram_b_addr),
        .ce_n     (sram_b_ce_n),
        .we_n     (sram_b_we_n),
        .adv_ld_n (sram_b_adv_ld_n),
        .oe_n     (sram_b_oe_n),
        .dq       (sram_b_dq)
    );

    // ------------------------------------------------------------ files ----
    reg [8*256-1:0] path;
    reg [31:0]      settings [0:9];
    reg [32:0]      stream   [0:STREAM_DEPTH-1];
    integer         stream_words;
    integer         read_count;
    integer         tx_file;
    reg [63:0]      max_cycles;

    // Backdoor load. Both banks hold the same image, and the tables are
    // written straight into the fmi_tables arrays.
    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 64'd50000000;
        if (!$value$plusargs("reads=%d", read_count))
            read_count = 0;
        if (!$value$plusargs("stream_words=%d", stream_words))
            stream_words = 0;
        if (!$value$plusargs("settings=%s", path)) begin
            $display("ERROR no +settings file");
            $finish;
        end
        $readmemh(path, settings);
        if ($value$plusargs("stream=%s", path))
            $readmemh(path, stream, 0, stream_words - 1);
        if (!$value$plusargs("tx_dump=%s", path)) begin
            $display("ERROR no +tx_dump file");
            $finish;
        end
        tx_file = $fopen(path, "w");

        #1;
        if (!$value$plusargs("sram_image=%s", path)) begin
            $display("ERROR no +sram_image file");
            $finish;
        end
        bank_a.preload(path);
        bank_b.preload(path);
        if ($value$plusargs("jump_image=%s", path))
            $readmemh(path, dut.tables.jump_table);
        if ($value$plusargs("super_image=%s", path))
            $readmemh(path, dut.tables.super_table);
    end

    // ------------------------------------------------------- rx source ----
    // A control frame (LOAD_CLOSE or probe) goes out between batches. A batch
    // starts only when its running total is within the admission limit.
    reg  [31:0] control_words [0:3];
    integer     control_length;
    reg         control_pending;
    integer     control_index;
    reg         sending_control;
    reg         sending_batch;
    reg         streaming;
    integer     stream_index;
    reg  [31:0] credit_limit;
    reg         credit_known;
    reg  [31:0] host_total;
    integer     batches_sent;
    integer     probes_sent;
    integer     credit_wait_cycles;
    integer     credit_wait_run;

    initial begin
        rx_valid        = 1'b0;
        rx_last         = 1'b0;
        rx_data         = 32'd0;
        control_length  = 0;
        control_pending = 1'b0;
        control_index   = 0;
        sending_control = 1'b0;
        sending_batch   = 1'b0;
        streaming       = 1'b0;
        stream_index    = 0;
        credit_limit    = 32'd0;
        credit_known    = 1'b0;
        host_total      = 32'd0;
        batches_sent    = 0;
        probes_sent     = 0;
        credit_wait_cycles = 0;
        credit_wait_run    = 0;
    end

    function automatic within_credit(input [31:0] total);
        reg [31:0] margin;
        begin
            margin = credit_limit - total;
            within_credit = credit_known && !margin[31];
        end
    endfunction

    reg        offer;
    reg [32:0] next_word;

    always @(posedge clk_core) begin
        if (rx_valid && rx_ready) begin
            if (sending_control) begin
                control_index = control_index + 1;
                if (rx_last) begin
                    sending_control = 1'b0;
                    control_pending = 1'b0;
                end
            end else begin
                stream_index = stream_index + 1;
                if (rx_last) begin
                    sending_batch = 1'b0;
                    batches_sent  = batches_sent + 1;
                end
            end
        end

        if (!sending_control && !sending_batch) begin
            if (control_pending) begin
                sending_control = 1'b1;
                control_index   = 0;
            end else if (streaming && stream_index < stream_words) begin
                if (within_credit(stream[stream_index + 1][31:0])) begin
                    sending_batch   = 1'b1;
                    host_total      = stream[stream_index + 1][31:0];
                    credit_wait_run = 0;
                end else begin
                    credit_wait_cycles = credit_wait_cycles + 1;
                    credit_wait_run    = credit_wait_run + 1;
                end
            end
        end

        offer = 1'b0;
        next_word = 33'd0;
        if (sending_control) begin
            offer     = 1'b1;
            next_word = {control_index == control_length - 1, control_words[control_index]};
        end else if (sending_batch) begin
            offer     = 1'b1;
            next_word = stream[stream_index];
        end
        rx_valid <= offer && !rst;
        rx_last  <= next_word[32];
        rx_data  <= next_word[31:0];

        // A host held at its limit with nothing coming back probes the card
        // for a fresh limit, as a host with a lost reply would.
        if (credit_wait_run >= PROBE_CYCLES && !control_pending) begin
            control_words[0] = {8'h30, 8'h00, 16'hF000 + probes_sent[15:0]};
            control_words[1] = host_total;
            control_length   = 2;
            control_pending  = 1'b1;
            probes_sent      = probes_sent + 1;
            credit_wait_run  = 0;
        end
    end

    // --------------------------------------------------------- tx sink ----
    integer     tx_word;
    reg  [7:0]  tx_type;
    reg  [7:0]  tx_count;
    integer     results_received;
    integer     result_frames;
    integer     other_frames;
    reg         close_replied;
    reg  [7:0]  close_status;
    reg  [63:0] close_checksum_a;
    reg  [63:0] close_checksum_b;

    initial begin
        tx_word          = 0;
        tx_type          = 8'd0;
        tx_count         = 8'd0;
        results_received = 0;
        result_frames    = 0;
        other_frames     = 0;
        close_replied    = 1'b0;
        close_status     = 8'd0;
        close_checksum_a = 64'd0;
        close_checksum_b = 64'd0;
    end

    always @(posedge clk_core)
        if (tx_valid && tx_ready) begin
            $fwrite(tx_file, "%0d %08x\n", tx_last, tx_data);
            if (tx_word == 0) begin
                tx_type  = tx_data[31:24];
                tx_count = tx_data[23:16];
            end
            if ((tx_type == 8'hB0 || tx_type == 8'hB1) && tx_word == 1) begin
                credit_limit = tx_data;
                credit_known = 1'b1;
            end
            if (tx_type == 8'h93) begin
                case (tx_word)
                    2: close_checksum_a[63:32] = tx_data;
                    3: close_checksum_a[31:0]  = tx_data;
                    4: close_checksum_b[63:32] = tx_data;
                    5: close_checksum_b[31:0]  = tx_data;
                    default: ;
                endcase
            end
            tx_word = tx_word + 1;
            if (tx_last) begin
                if (tx_type == 8'hB0 || tx_type == 8'hB1) begin
                    result_frames    = result_frames + 1;
                    results_received = results_received + tx_count;
                end else if (tx_type == 8'h93) begin
                    close_replied = 1'b1;
                    close_status  = tx_count;
                end else begin
                    other_frames = other_frames + 1;
                end
                tx_word = 0;
            end
        end

    // ------------------------------------------------- register access ----
    reg [1:0]  access_status;
    reg [31:0] access_data;

    initial begin
        creg_valid = 1'b0;
        creg_write = 1'b0;
        creg_addr  = 8'd0;
        creg_wdata = 32'd0;
    end

    task automatic register_access(input write, input [7:0] address, input [31:0] value);
        begin
            @(posedge clk_core);
            creg_valid <= 1'b1;
            creg_write <= write;
            creg_addr  <= address;
            creg_wdata <= value;
            @(posedge clk_core);
            creg_valid <= 1'b0;
            @(posedge clk_core);
            while (!creg_ack) @(posedge clk_core);
            access_status = creg_status;
            access_data   = creg_rdata;
        end
    endtask

    task automatic register_write(input [7:0] address, input [31:0] value);
        begin
            register_access(1'b1, address, value);
            if (access_status != 2'd0) begin
                $display("ERROR %0d register write %02x status %0d", cycle, address,
                         access_status);
                errors = errors + 1;
            end
        end
    endtask

    task automatic register_read(input [7:0] address);
        begin
            register_access(1'b0, address, 32'd0);
            if (access_status != 2'd0) begin
                $display("ERROR %0d register read %02x status %0d", cycle, address,
                         access_status);
                errors = errors + 1;
            end
        end
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] value, input [63:0] limit);
        reg [63:0] start;
        begin
            start = cycle;
            register_read(8'h00);
            while ((access_data & mask) != value && cycle - start < limit)
                register_read(8'h00);
            if ((access_data & mask) != value) begin
                $display("ERROR %0d CORE_STATUS %08x, waited for %08x under %08x", cycle,
                         access_data, value, mask);
                errors = errors + 1;
            end
        end
    endtask

    // -------------------------------------------------------- measures ----
    // The window runs from the first admitted read to the last release.
    reg        window_open;
    reg        window_closed;
    reg [63:0] window_start;
    reg [63:0] window_end;
    integer    admitted;
    integer    released;

    reg [63:0] lines_a, lines_b;
    reg [63:0] grant_whole_a, grant_seed_a, grant_whole_b, grant_seed_b;
    reg [63:0] want_whole_a, want_seed_a, want_whole_b, want_seed_b;
    reg [63:0] both_want_a, both_want_b;
    reg [63:0] bank_idle_a, bank_idle_b;
    reg [63:0] busy_whole_a, busy_seed_a, busy_whole_b, busy_seed_b;
    reg [63:0] full_whole_a, full_whole_b, full_seed_a, full_seed_b;
    reg [63:0] dispatch_offer, dispatch_wait, dispatch_none;
    reg [63:0] handoff_wait_a, handoff_wait_b;
    reg [63:0] slots_full;
    reg [63:0] rx_offer, rx_stall;
    reg [63:0] tx_busy;
    reg [63:0] result_wait [0:4];
    reg [63:0] in_flight_sum;
    integer    slots_max;

    integer i;

    initial begin
        window_open   = 1'b0;
        window_closed = 1'b0;
        window_start  = 64'd0;
        window_end    = 64'd0;
        admitted      = 0;
        released      = 0;
        {lines_a, lines_b} = 128'd0;
        {grant_whole_a, grant_seed_a, grant_whole_b, grant_seed_b} = 256'd0;
        {want_whole_a, want_seed_a, want_whole_b, want_seed_b} = 256'd0;
        {both_want_a, both_want_b, bank_idle_a, bank_idle_b} = 256'd0;
        {busy_whole_a, busy_seed_a, busy_whole_b, busy_seed_b} = 256'd0;
        {full_whole_a, full_whole_b, full_seed_a, full_seed_b} = 256'd0;
        {dispatch_offer, dispatch_wait, dispatch_none} = 192'd0;
        {handoff_wait_a, handoff_wait_b} = 128'd0;
        {slots_full, rx_offer, rx_stall, tx_busy} = 256'd0;
        in_flight_sum = 64'd0;
        slots_max     = 0;
        for (i = 0; i < 5; i = i + 1)
            result_wait[i] = 64'd0;
    end

    wire [1:0] want_a  = dut.half_a.req_valid;
    wire [1:0] grant_a = dut.half_a.req_valid & dut.half_a.req_ready;
    wire [1:0] want_b  = dut.half_b.req_valid;
    wire [1:0] grant_b = dut.half_b.req_valid & dut.half_b.req_ready;
    wire [5:0] free_whole_a = dut.free_a;
    wire [5:0] free_whole_b = dut.free_b;
    wire [5:0] free_seed_a  = dut.half_a.seed_free_unused;
    wire [5:0] free_seed_b  = dut.half_b.seed_free_unused;

    always @(posedge clk_core) begin
        if (!rst && dut.adm_valid) begin
            admitted = admitted + 1;
            if (!window_open) begin
                window_open  = 1'b1;
                window_start = cycle;
            end
        end
        if (!rst && dut.release_pulse) begin
            released = released + 1;
            if (read_count > 0 && released == read_count) begin
                window_closed = 1'b1;
                window_end    = cycle;
            end
        end

        // line strobes are counted over the whole run
        if (dut.ev_line_a) lines_a = lines_a + 1;
        if (dut.ev_line_b) lines_b = lines_b + 1;

        if (window_open && !window_closed) begin
            if (grant_a[0]) grant_whole_a = grant_whole_a + 1;
            if (grant_a[1]) grant_seed_a  = grant_seed_a + 1;
            if (grant_b[0]) grant_whole_b = grant_whole_b + 1;
            if (grant_b[1]) grant_seed_b  = grant_seed_b + 1;
            if (want_a[0])  want_whole_a  = want_whole_a + 1;
            if (want_a[1])  want_seed_a   = want_seed_a + 1;
            if (want_b[0])  want_whole_b  = want_whole_b + 1;
            if (want_b[1])  want_seed_b   = want_seed_b + 1;
            if (&want_a)    both_want_a   = both_want_a + 1;
            if (&want_b)    both_want_b   = both_want_b + 1;
            if (want_a == 2'b00) bank_idle_a = bank_idle_a + 1;
            if (want_b == 2'b00) bank_idle_b = bank_idle_b + 1;

            busy_whole_a = busy_whole_a + (32 - free_whole_a);
            busy_whole_b = busy_whole_b + (32 - free_whole_b);
            busy_seed_a  = busy_seed_a + (32 - free_seed_a);
            busy_seed_b  = busy_seed_b + (32 - free_seed_b);
            if (free_whole_a == 0) full_whole_a = full_whole_a + 1;
            if (free_whole_b == 0) full_whole_b = full_whole_b + 1;
            if (free_seed_a == 0)  full_seed_a  = full_seed_a + 1;
            if (free_seed_b == 0)  full_seed_b  = full_seed_b + 1;

            if (dut.disp_valid != 2'b00) begin
                dispatch_offer = dispatch_offer + 1;
                if ((dut.disp_valid & dut.disp_ready) == 2'b00)
                    dispatch_wait = dispatch_wait + 1;
            end else begin
                dispatch_none = dispatch_none + 1;
            end
            if (dut.half_a.ho_valid && !dut.half_a.ho_ready)
                handoff_wait_a = handoff_wait_a + 1;
            if (dut.half_b.ho_valid && !dut.half_b.ho_ready)
                handoff_wait_b = handoff_wait_b + 1;

            in_flight_sum = in_flight_sum + (admitted - released);
            if (admitted - released >= 256)
                slots_full = slots_full + 1;
            if (admitted - released > slots_max)
                slots_max = admitted - released;

            if (rx_valid) begin
                rx_offer = rx_offer + 1;
                if (!rx_ready)
                    rx_stall = rx_stall + 1;
            end
            if (tx_valid)
                tx_busy = tx_busy + 1;
            for (i = 0; i < 5; i = i + 1)
                if (dut.res_valid[i] && !dut.res_ready[i])
                    result_wait[i] = result_wait[i] + 1;
        end
    end

    // ------------------------------------------------------- watchdog ----
    reg [63:0] last_progress;
    integer    last_released;

    initial begin
        last_progress = 64'd0;
        last_released = 0;
    end

    task automatic dump_state;
        begin
            $display("STATE cycle %0d admitted %0d released %0d received %0d", cycle,
                     admitted, released, results_received);
            $display("STATE stream %0d of %0d words, batches %0d, credit %0d total %0d",
                     stream_index, stream_words, batches_sent, credit_limit, host_total);
            $display("STATE free whole %0d %0d seed %0d %0d idle %b intake_empty %0d result_empty %0d",
                     free_whole_a, free_whole_b, free_seed_a, free_seed_b, dut.lanes_idle,
                     dut.intake_empty, dut.result_empty);
            $display("STATE disp_valid %b disp_ready %b res_valid %b res_ready %b rx_valid %0d rx_ready %0d",
                     dut.disp_valid, dut.disp_ready, dut.res_valid, dut.res_ready, rx_valid,
                     rx_ready);
            $display("STATE load_mode %0d index_valid %0d", load_mode, index_valid);
        end
    endtask

    always @(posedge clk_core) begin
        if (released != last_released || !streaming) begin
            last_released = released;
            last_progress = cycle;
        end else if (released < read_count && cycle - last_progress > HANG_CYCLES) begin
            $display("ERROR %0d HANG no release for %0d cycles", cycle, HANG_CYCLES);
            dump_state;
            errors = errors + 1;
            finish_run;
        end
        if (cycle >= max_cycles) begin
            $display("ERROR %0d simulation cycle limit", cycle);
            dump_state;
            errors = errors + 1;
            finish_run;
        end
    end

    // ---------------------------------------------------------- report ----
    task automatic stat(input [8*32-1:0] name, input [63:0] value);
        $display("STAT %0s %0d", name, value);
    endtask

    task automatic finish_run;
        begin
            $fflush(tx_file);
            $fclose(tx_file);
            errors = errors + bank_a.errors + bank_b.errors;
            stat("window_start", window_start);
            stat("window_end", window_end);
            stat("window_cycles", window_closed ? window_end - window_start : 64'd0);
            stat("admitted", admitted);
            stat("released", released);
            stat("results_received", results_received);
            stat("result_frames", result_frames);
            stat("other_frames", other_frames);
            stat("batches_sent", batches_sent);
            stat("probes_sent", probes_sent);
            stat("credit_wait_cycles", credit_wait_cycles);
            stat("lines_a", lines_a);
            stat("lines_b", lines_b);
            stat("grant_whole_a", grant_whole_a);
            stat("grant_seed_a", grant_seed_a);
            stat("grant_whole_b", grant_whole_b);
            stat("grant_seed_b", grant_seed_b);
            stat("want_whole_a", want_whole_a);
            stat("want_seed_a", want_seed_a);
            stat("want_whole_b", want_whole_b);
            stat("want_seed_b", want_seed_b);
            stat("both_want_a", both_want_a);
            stat("both_want_b", both_want_b);
            stat("bank_idle_a", bank_idle_a);
            stat("bank_idle_b", bank_idle_b);
            stat("busy_whole_a", busy_whole_a);
            stat("busy_seed_a", busy_seed_a);
            stat("busy_whole_b", busy_whole_b);
            stat("busy_seed_b", busy_seed_b);
            stat("full_whole_a", full_whole_a);
            stat("full_whole_b", full_whole_b);
            stat("full_seed_a", full_seed_a);
            stat("full_seed_b", full_seed_b);
            stat("dispatch_offer", dispatch_offer);
            stat("dispatch_wait", dispatch_wait);
            stat("dispatch_none", dispatch_none);
            stat("handoff_wait_a", handoff_wait_a);
            stat("handoff_wait_b", handoff_wait_b);
            stat("in_flight_sum", in_flight_sum);
            stat("slots_full", slots_full);
            stat("slots_max", slots_max);
            stat("rx_offer", rx_offer);
            stat("rx_stall", rx_stall);
            stat("tx_busy", tx_busy);
            for (i = 0; i < 5; i = i + 1)
                $display("STAT result_wait_%0d %0d", i, result_wait[i]);
            stat("close_status", close_status);
            stat("sram_a_reads", bank_a.reads_done);
            stat("sram_b_reads", bank_b.reads_done);
            stat("sram_errors", bank_a.errors + bank_b.errors);
            $display("DONE cycles %0d errors %0d", cycle, errors);
            $finish;
        end
    endtask

    // ---------------------------------------------------------- counters ----
    localparam COUNTERS = `RATE_RESEED ? 22 : 20;

    integer counter;
    reg [31:0] counters [0:21];

    task automatic read_counters;
        begin
            for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
                register_read(8'h80 + 8'(counter * 4));
                counters[counter] = access_data;
            end
            stat("reg_corrected_a", counters[0]);
            stat("reg_corrected_b", counters[1]);
            stat("reg_uncorrectable_a", counters[2]);
            stat("reg_uncorrectable_b", counters[3]);
            stat("reg_lines_a", counters[4]);
            stat("reg_lines_b", counters[5]);
            stat("reg_batch_drop_load", counters[6]);
            stat("reg_batch_drop_invalid", counters[7]);
            stat("reg_batch_drop_full", counters[8]);
            stat("reg_frame_unknown", counters[9]);
            stat("reg_record_invalid", counters[10]);
            stat("reg_reads_admitted", counters[11]);
            stat("reg_reads_released", counters[12]);
            stat("reg_result_frames", counters[13]);
            stat("reg_reply_frames", counters[14]);
            stat("reg_load_refused", counters[15]);
            stat("reg_steps_whole_a", counters[16]);
            stat("reg_steps_seed_a", counters[17]);
            stat("reg_steps_whole_b", counters[18]);
            stat("reg_steps_seed_b", counters[19]);
            if (`RATE_RESEED) begin
                stat("reg_reseeds_a", counters[20]);
                stat("reg_reseeds_b", counters[21]);
            end
        end
    endtask

    // --------------------------------------------------------- sequence ----
    reg [63:0] phase_start;

    initial begin
        repeat (16) @(posedge clk_core);
        rst        <= 1'b0;
        rst_global <= 1'b0;
        repeat (8) @(posedge clk_core);
        bank_a.armed = 1'b1;
        bank_b.armed = 1'b1;

        // load mode and settings
        register_write(8'h04, 32'd1);
        wait_status(32'h1, 32'h1, 64'd1000);
        register_write(8'h10, settings[0]);
        register_write(8'h14, settings[1]);
        register_write(8'h18, settings[2]);
        register_write(8'h1C, settings[3]);
        register_write(8'h20, settings[4]);
        register_write(8'h24, settings[5]);
        register_write(8'h28, settings[6]);
        if (settings[9] != 32'd0)
            register_write(8'h2C, settings[9]);

        // LOAD_CLOSE with the model's checksum, scanned by the card
        phase_start = cycle;
        control_words[0] = {8'h13, 8'h00, 16'h0001};
        control_words[1] = 32'd0;
        control_words[2] = settings[7];
        control_words[3] = settings[8];
        control_length   = 4;
        control_pending  = 1'b1;
        while (!close_replied && cycle - phase_start < 64'd4000000)
            @(posedge clk_core);
        $display("NOTE %0d LOAD_CLOSE reply status %0d after %0d cycles", cycle, close_status,
                 cycle - phase_start);
        $display("NOTE checksum A %016x B %016x", close_checksum_a, close_checksum_b);
        $fflush;
        if (close_checksum_a != {settings[7], settings[8]} ||
            close_checksum_b != {settings[7], settings[8]}) begin
            $display("ERROR %0d scan checksums differ from the model's %08x%08x", cycle,
                     settings[7], settings[8]);
            errors = errors + 1;
        end
        if (!close_replied || close_status != 8'd0) begin
            $display("ERROR %0d LOAD_CLOSE not accepted", cycle);
            errors = errors + 1;
            finish_run;
        end
        wait_status(32'h2, 32'h2, 64'd100);

        // search mode, then a probe for the first limit
        register_write(8'h04, 32'd0);
        wait_status(32'h3, 32'h2, 64'd1000);
        control_words[0] = {8'h30, 8'h00, 16'hEFFF};
        control_words[1] = 32'd0;
        control_length   = 2;
        control_pending  = 1'b1;
        while (!credit_known)
            @(posedge clk_core);
        $display("NOTE %0d first limit %0d", cycle, credit_limit);
        $fflush;

        streaming = 1'b1;
        while (!window_closed || results_received < read_count)
            @(posedge clk_core);
        repeat (300) @(posedge clk_core);
        if (results_received != read_count) begin
            $display("ERROR %0d results received %0d, reads %0d", cycle, results_received,
                     read_count);
            errors = errors + 1;
        end
        read_counters;
        finish_run;
    end

endmodule
