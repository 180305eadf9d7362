// ============================================================================
// fmi_host.sv : scripted host, admission limit, probes and repeats
// ============================================================================

`timescale 1ps/1ps

module fmi_host #(
    parameter MAX_READS   = 65536,
    parameter MAX_WORDS   = 1 << 21,
    parameter FRAME_WORDS = 368
) (
    input  wire        clk,

    output reg  [31:0] out_data,
    output reg         out_last,
    output reg         out_valid,
    input  wire        out_ready,

    input  wire [31:0] in_data,
    input  wire        in_last,
    input  wire        in_valid,
    output wire        in_ready,

    output reg         event_toggle,
    output reg  [7:0]  event_code,
    output reg  [31:0] event_arg0,
    output reg  [31:0] event_arg1,
    output reg  [31:0] event_arg2,

    output reg         done,
    output reg         failed
);

    // --------------------------------------------------------- script ops ----
    localparam OP_CALL      = 1;
    localparam OP_READ      = 2;
    localparam OP_FLUSH     = 3;
    localparam OP_WAIT_ALL  = 4;
    localparam OP_DELAY     = 5;
    localparam OP_EVENT     = 6;
    localparam OP_SEND      = 7;
    localparam OP_UNTRACKED = 8;
    localparam OP_POLL      = 9;
    localparam OP_CONFIG    = 10;
    localparam OP_RESYNC    = 11;
    localparam OP_PROBE     = 12;
    localparam OP_WAIT_RESULTS = 13;
    localparam OP_END       = 15;

    localparam ST_NONE     = 0;
    localparam ST_PENDING  = 1;
    localparam ST_SENT     = 2;
    localparam ST_RECEIVED = 3;
    localparam ST_LOST     = 4;

    assign in_ready = 1'b1;

    integer script;
    integer log;
    integer gap_percent;
    integer probe_cycles;
    integer loss_cycles;
    integer call_cycles;
    reg [8*512-1:0] script_name;
    reg [8*512-1:0] log_name;

    reg [63:0] cycle;
    initial cycle = 64'd0;
    always @(posedge clk) cycle <= cycle + 64'd1;

    // ------------------------------------------------------ read records ----
    reg [31:0] record_store [0:MAX_WORDS-1];
    integer    record_offset [0:MAX_READS-1];
    integer    record_words  [0:MAX_READS-1];
    reg [2:0]  read_state    [0:MAX_READS-1];
    integer    store_top;

    integer    pending_ids [0:MAX_READS-1];
    integer    pending_count;

    // outstanding reads in send order
    integer    sent_order [0:MAX_READS-1];
    integer    sent_head;
    integer    sent_tail;

    integer    lost_ids [0:MAX_READS-1];
    integer    resend_ids [0:254];
    integer    lost_head;
    integer    lost_tail;

    integer    tracked_open;
    integer    unexpected;
    integer    results_seen;

    // --------------------------------------------------- credit and seqs ----
    reg [31:0] total_words;
    reg [31:0] limit;
    reg        have_limit;
    reg [15:0] host_seq;
    reg [63:0] last_result_cycle;
    reg [63:0] last_frame_cycle;
    reg [63:0] last_probe_cycle;
    reg [63:0] last_send_cycle;

    // --------------------------------------------------------- calls ----
    reg        call_open;
    reg [7:0]  call_type;
    reg [15:0] call_seq;
    reg        call_answered;
    reg [31:0] call_value;
    reg [7:0]  call_status;

    // --------------------------------------------------------- transmit ----
    reg [31:0] tx_buffer [0:FRAME_WORDS-1];
    integer    tx_count;
    integer    tx_index;
    reg        tx_start;
    reg        tx_busy;
    reg [31:0] gap_state;

    initial begin
        out_data  = 32'd0;
        out_last  = 1'b0;
        out_valid = 1'b0;
        tx_start  = 1'b0;
        tx_busy   = 1'b0;
        tx_index  = 0;
        gap_state = 32'h1234_5678;
    end

    function gap_now;
        input integer dummy;
        begin
            gap_state = gap_state ^ (gap_state << 13);
            gap_state = gap_state ^ (gap_state >> 17);
            gap_state = gap_state ^ (gap_state << 5);
            gap_now = gap_percent > 0 && (gap_state % 100) < gap_percent;
        end
    endfunction

    always @(posedge clk) begin
        if (tx_busy) begin
            if (out_valid && out_ready) begin
                if (out_last) begin
                    out_valid <= 1'b0;
                    out_last  <= 1'b0;
                    tx_busy   <= 1'b0;
                end else if (gap_now(0)) begin
                    out_valid <= 1'b0;
                    tx_index  <= tx_index + 1;
                end else begin
                    out_data  <= tx_buffer[tx_index + 1];
                    out_last  <= tx_index + 2 == tx_count;
                    tx_index  <= tx_index + 1;
                end
            end else if (!out_valid && !gap_now(0)) begin
                out_data  <= tx_buffer[tx_index];
                out_last  <= tx_index + 1 == tx_count;
                out_valid <= 1'b1;
            end
        end else if (tx_start) begin
            tx_busy   <= 1'b1;
            tx_index  <= 0;
            out_data  <= tx_buffer[0];
            out_last  <= tx_count == 1;
            out_valid <= 1'b1;
        end
    end

    task send_buffer;
        input integer words;
        begin
            tx_count = words;
            tx_start = 1'b1;
            @(posedge clk);
            while (!tx_busy) @(posedge clk);
            tx_start = 1'b0;
            while (tx_busy) @(posedge clk);
            last_frame_cycle = cycle;
        end
    endtask

    // ---------------------------------------------------------- receive ----
    reg [31:0] rx_buffer [0:1023];
    integer    rx_count;

    initial rx_count = 0;

    always @(posedge clk) begin
        if (in_valid) begin
            if (rx_count < 1024)
                rx_buffer[rx_count] = in_data;
            rx_count = rx_count + 1;
            if (in_last) begin
                take_frame(rx_count);
                rx_count = 0;
            end
        end
    end

    task take_frame;
        input integer words;
        integer w;
        integer r;
        reg [7:0] frame_type;
        reg [7:0] count;
        integer   record_size;
        begin
            $fwrite(log, "F %0d %0d", cycle, words);
            for (w = 0; w < words && w < 1024; w = w + 1)
                $fwrite(log, " %08x", rx_buffer[w]);
            $fwrite(log, "\n");

            frame_type = rx_buffer[0][31:24];
            count      = rx_buffer[0][23:16];
            record_size = frame_type == 8'hB1 ? 12 : 8;
            if ((frame_type == 8'hB0 || frame_type == 8'hB1) && words >= 2) begin
                limit      = rx_buffer[1];
                have_limit = 1'b1;
                last_frame_cycle = cycle;
                if (count != 0)
                    last_result_cycle = cycle;
                for (r = 0; r < count && 2 + record_size * r < words; r = r + 1)
                    take_result(rx_buffer[2 + record_size * r]);
            end else if (call_open && frame_type == (call_type | 8'h80) &&
                         rx_buffer[0][15:0] == call_seq) begin
                call_answered = 1'b1;
                call_status   = count;
                call_value    = words > 2 ? rx_buffer[2] : 32'd0;
            end
        end
    endtask

    // Results come back in send order, so every older outstanding read
    // that is still open when a newer one answers has been lost.
    task take_result;
        input [31:0] id;
        integer older;
        begin
            results_seen = results_seen + 1;
            if (id >= MAX_READS || read_state[id] == ST_NONE ||
                read_state[id] == ST_RECEIVED || read_state[id] == ST_PENDING) begin
                unexpected = unexpected + 1;
            end else if (read_state[id] == ST_LOST) begin
                read_state[id] = ST_RECEIVED;
                tracked_open   = tracked_open - 1;
            end else begin
                while (sent_head != sent_tail && sent_order[sent_head] != id) begin
                    older = sent_order[sent_head];
                    if (read_state[older] == ST_SENT) begin
                        read_state[older]  = ST_LOST;
                        lost_ids[lost_tail] = older;
                        lost_tail = lost_tail + 1;
                        $fwrite(log, "L %0d %0d\n", cycle, older);
                    end
                    sent_head = sent_head + 1;
                end
                if (sent_head != sent_tail)
                    sent_head = sent_head + 1;
                read_state[id] = ST_RECEIVED;
                tracked_open   = tracked_open - 1;
            end
        end
    endtask

    // ------------------------------------------------------ host frames ----
    task send_probe;
        begin
            host_seq     = {1'b1, host_seq[14:0] + 15'd1};
            tx_buffer[0] = {8'h30, 8'd0, host_seq};
            tx_buffer[1] = total_words;
            $fwrite(log, "P %0d %0d %0d\n", cycle, host_seq, total_words);
            last_probe_cycle = cycle;
            send_buffer(2);
        end
    endtask

    // Wait until the batch fits under the latest admission limit.
    task wait_credit;
        input integer words;
        input [63:0]  deadline;
        reg [31:0] room;
        begin
            room = limit - total_words - words;
            while ((!have_limit || room[31]) && !failed) begin
                if (cycle - last_probe_cycle > probe_cycles &&
                    cycle - last_frame_cycle > probe_cycles)
                    send_probe;
                else
                    @(posedge clk);
                if (cycle > deadline) begin
                    $fwrite(log, "X %0d credit %0d %0d %0d\n", cycle, limit, total_words, words);
                    failed = 1'b1;
                end
                room = limit - total_words - words;
            end
        end
    endtask

    task send_batch;
        input integer ids_first;
        input integer ids_count;
        input [15:0]  seq;
        input integer from_lost;
        input [63:0]  deadline;
        integer words;
        integer n;
        integer w;
        integer id;
        begin
            words = 0;
            for (n = 0; n < ids_count; n = n + 1) begin
                id = from_lost ? resend_ids[ids_first + n] : pending_ids[ids_first + n];
                words = words + record_words[id];
            end
            wait_credit(words, deadline);
            total_words = total_words + words;

            tx_buffer[0] = {8'h30, ids_count[7:0], seq};
            tx_buffer[1] = total_words;
            words = 2;
            $fwrite(log, "S %0d %0d %0d %0d", cycle, seq, total_words, ids_count);
            for (n = 0; n < ids_count; n = n + 1) begin
                id = from_lost ? resend_ids[ids_first + n] : pending_ids[ids_first + n];
                $fwrite(log, " %0d", id);
                for (w = 0; w < record_words[id]; w = w + 1)
                    tx_buffer[words + w] = record_store[record_offset[id] + w];
                words = words + record_words[id];
                read_state[id] = ST_SENT;
                sent_order[sent_tail] = id;
                sent_tail = sent_tail + 1;
            end
            $fwrite(log, "\n");
            send_buffer(words);
            last_send_cycle = cycle;
        end
    endtask

    // Lost reads are packed again into batches of at most one frame.
    task send_lost;
        input [63:0] deadline;
        integer n;
        integer words;
        integer id;
        reg     full;
        begin
            while (lost_head != lost_tail && !failed) begin
                n     = 0;
                words = 2;
                full  = 1'b0;
                while (lost_head != lost_tail && !full) begin
                    id = lost_ids[lost_head];
                    if (read_state[id] != ST_LOST) begin
                        lost_head = lost_head + 1;
                    end else if (n == 255 || words + record_words[id] > FRAME_WORDS) begin
                        full = 1'b1;
                    end else begin
                        resend_ids[n] = id;
                        n = n + 1;
                        words = words + record_words[id];
                        lost_head = lost_head + 1;
                    end
                end
                if (n > 0) begin
                    host_seq = {1'b1, host_seq[14:0] + 15'd1};
                    send_batch(0, n, host_seq, 1, deadline);
                end
            end
        end
    endtask

    task wait_all;
        input [63:0] timeout;
        reg [63:0] deadline;
        begin
            deadline = cycle + timeout;
            while (tracked_open > 0 && !failed) begin
                if (lost_head != lost_tail) begin
                    send_lost(deadline);
                end else if (cycle - last_result_cycle > loss_cycles &&
                             cycle - last_send_cycle > loss_cycles) begin
                    while (sent_head != sent_tail) begin
                        if (read_state[sent_order[sent_head]] == ST_SENT) begin
                            read_state[sent_order[sent_head]] = ST_LOST;
                            lost_ids[lost_tail] = sent_order[sent_head];
                            lost_tail = lost_tail + 1;
                            $fwrite(log, "L %0d %0d\n", cycle, sent_order[sent_head]);
                        end
                        sent_head = sent_head + 1;
                    end
                    last_result_cycle = cycle;
                end else if (cycle - last_probe_cycle > probe_cycles &&
                             cycle - last_result_cycle > probe_cycles) begin
                    send_probe;
                end else begin
                    @(posedge clk);
                end
                if (cycle > deadline) begin
                    $fwrite(log, "X %0d wait %0d open\n", cycle, tracked_open);
                    failed = 1'b1;
                end
            end
        end
    endtask

    // Acknowledged frames are repeated until their reply arrives.
    task call;
        input integer words;
        input [63:0]  timeout;
        input integer retry_cycles;
        integer tries;
        reg [63:0] sent_at;
        reg [63:0] deadline;
        begin
            call_type     = tx_buffer[0][31:24];
            call_seq      = tx_buffer[0][15:0];
            call_answered = 1'b0;
            call_open     = 1'b1;
            deadline      = cycle + timeout;
            tries         = 0;
            while (!call_answered && !failed) begin
                $fwrite(log, "C %0d %0d %02x %0d\n", cycle, call_seq, call_type, tries);
                send_buffer(words);
                sent_at = cycle;
                while (!call_answered && cycle - sent_at < retry_cycles && cycle < deadline)
                    @(posedge clk);
                tries = tries + 1;
                if (!call_answered && cycle >= deadline) begin
                    $fwrite(log, "X %0d call %0d %02x\n", cycle, call_seq, call_type);
                    failed = 1'b1;
                end
            end
            call_open = 1'b0;
        end
    endtask

    task poll;
        input [31:0] address;
        input [31:0] mask;
        input [31:0] value;
        input [63:0] timeout;
        reg [63:0] deadline;
        reg        matched;
        begin
            deadline = cycle + timeout;
            matched  = 1'b0;
            while (!matched && !failed) begin
                host_seq     = {1'b1, host_seq[14:0] + 15'd1};
                tx_buffer[0] = {8'h01, 8'd0, host_seq};
                tx_buffer[1] = address;
                call(2, timeout, call_cycles);
                matched = call_status == 8'd0 && (call_value & mask) == value;
                if (!matched)
                    repeat (200) @(posedge clk);
                if (!matched && cycle > deadline) begin
                    $fwrite(log, "X %0d poll %08x %08x %08x got %08x\n", cycle, address, mask,
                            value, call_value);
                    failed = 1'b1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------ script ----
    integer op;
    integer arg_a;
    integer arg_b;
    integer arg_c;
    integer arg_d;
    integer scanned;
    integer w;
    reg [31:0] word;
    integer status;
    integer pending_first;
    reg [63:0] deadline_results;

    initial begin
        done             = 1'b0;
        failed           = 1'b0;
        event_toggle     = 1'b0;
        event_code       = 8'd0;
        event_arg0       = 32'd0;
        event_arg1       = 32'd0;
        event_arg2       = 32'd0;
        store_top        = 0;
        pending_count    = 0;
        sent_head        = 0;
        sent_tail        = 0;
        lost_head        = 0;
        lost_tail        = 0;
        tracked_open     = 0;
        unexpected       = 0;
        results_seen     = 0;
        total_words      = 32'd0;
        limit            = 32'd0;
        have_limit       = 1'b0;
        host_seq         = 16'h8000;
        call_open        = 1'b0;
        call_answered    = 1'b0;
        call_value       = 32'd0;
        call_status      = 8'd0;
        last_result_cycle = 64'd0;
        last_frame_cycle  = 64'd0;
        last_probe_cycle  = 64'd0;
        last_send_cycle   = 64'd0;
        for (w = 0; w < MAX_READS; w = w + 1)
            read_state[w] = ST_NONE;

        if (!$value$plusargs("script=%s", script_name)) script_name = "script.txt";
        if (!$value$plusargs("log=%s", log_name))       log_name    = "host.log";
        if (!$value$plusargs("gap=%d", gap_percent))    gap_percent = 0;
        probe_cycles = 4000;
        loss_cycles  = 12000;
        call_cycles  = 4000;

        script = $fopen(script_name, "r");
        log    = $fopen(log_name, "w");
        if (script == 0 || log == 0) begin
            $display("ERROR host: cannot open script or log");
            failed = 1'b1;
        end

        op = 0;
        while (!failed && op != OP_END) begin
            scanned = $fscanf(script, "%d %h %h %h %h\n", op, arg_a, arg_b, arg_c, arg_d);
            if (scanned != 5) begin
                $fwrite(log, "X %0d script\n", cycle);
                failed = 1'b1;
                op = OP_END;
            end

            case (op)
                OP_CALL, OP_SEND: begin
                    for (w = 0; w < arg_a; w = w + 1) begin
                        status = $fscanf(script, "%h\n", word);
                        tx_buffer[w] = word;
                    end
                    if (op == OP_CALL)
                        call(arg_a, arg_b, arg_c != 0 ? arg_c : call_cycles);
                    else begin
                        $fwrite(log, "R %0d %0d %02x\n", cycle, tx_buffer[0][15:0],
                                tx_buffer[0][31:24]);
                        send_buffer(arg_a);
                    end
                end

                OP_READ: begin
                    record_offset[arg_a] = store_top;
                    record_words[arg_a]  = arg_b;
                    for (w = 0; w < arg_b; w = w + 1) begin
                        status = $fscanf(script, "%h\n", word);
                        record_store[store_top + w] = word;
                    end
                    store_top = store_top + arg_b;
                    if (read_state[arg_a] == ST_NONE)
                        tracked_open = tracked_open + 1;
                    read_state[arg_a] = ST_PENDING;
                    pending_ids[pending_count] = arg_a;
                    pending_count = pending_count + 1;
                end

                OP_FLUSH: begin
                    if (lost_head != lost_tail)
                        send_lost(cycle + arg_b);
                    pending_first = 0;
                    if (pending_count > 0)
                        send_batch(pending_first, pending_count, arg_a[15:0], 0, cycle + arg_b);
                    pending_count = 0;
                end

                // Reads sent with no tracking, expected to be dropped whole.
                OP_UNTRACKED: begin
                    for (w = 0; w < arg_a; w = w + 1) begin
                        status = $fscanf(script, "%h\n", word);
                        tx_buffer[w] = word;
                    end
                    total_words  = total_words + arg_b;
                    tx_buffer[1] = total_words;
                    $fwrite(log, "B %0d %0d %0d %0d\n", cycle, tx_buffer[0][15:0],
                            total_words, tx_buffer[0][23:16]);
                    send_buffer(arg_a);
                end

                OP_WAIT_ALL: wait_all(arg_a);

                // Results already flowing, for events that must meet reads in flight.
                OP_WAIT_RESULTS: begin
                    deadline_results = cycle + arg_b;
                    while (results_seen < arg_a && !failed) begin
                        @(posedge clk);
                        if (cycle > deadline_results) begin
                            $fwrite(log, "X %0d results %0d of %0d\n", cycle, results_seen, arg_a);
                            failed = 1'b1;
                        end
                    end
                    $fwrite(log, "W %0d %0d\n", cycle, results_seen);
                end

                OP_DELAY: repeat (arg_a) @(posedge clk);

                OP_EVENT: begin
                    $fwrite(log, "E %0d %0d %0d %0d %0d\n", cycle, arg_a, arg_b, arg_c, arg_d);
                    event_code  = arg_a;
                    event_arg0  = arg_b;
                    event_arg1  = arg_c;
                    event_arg2  = arg_d;
                    event_toggle = !event_toggle;
                    @(posedge clk);
                end

                OP_POLL: poll(arg_a, arg_b, arg_c, arg_d);

                OP_CONFIG: begin
                    probe_cycles = arg_a;
                    loss_cycles  = arg_b;
                    call_cycles  = arg_c;
                end

                // After a global reset the card knows no running total and
                // no limit, so a probe teaches it the host's.
                OP_RESYNC: begin
                    have_limit = 1'b0;
                    send_probe;
                end

                OP_PROBE: send_probe;

                OP_END: ;

                default: begin
                    $fwrite(log, "X %0d op %0d\n", cycle, op);
                    failed = 1'b1;
                end
            endcase
        end

        repeat (8) @(posedge clk);
        $fwrite(log, "D %0d %0d %0d %0d\n", cycle, failed, tracked_open, unexpected);
        $fclose(log);
        done = 1'b1;
    end

endmodule
