// ============================================================================
// sram_model.v : 2M x 72 pipelined burst SRAM with fault injection
// ============================================================================

`timescale 1ps/1ps

module sram_model #(
    parameter NAME         = "sram",
    parameter PERIOD       = 7500,
    // device figures in ps, assumed for a 133 MHz no-bus-latency part
    parameter T_CO         = 4200,
    parameter T_DOH        = 1500,
    parameter T_SETUP      = 1500,
    parameter T_HOLD       = 500,
    // clock path to the SRAM plus the data path back to the capture cell,
    // longest and shortest, added to the pin-level clock of the simulation
    parameter READ_LOOP    = 0,
    parameter READ_LOOP_MIN = 0,
    // write data arrives at the SRAM this much before or after the clock,
    // for a change at the pins at the same simulated time
    parameter WRITE_EARLY  = 0,
    parameter WRITE_LATE   = 0,
    // capture register window at the FPGA pins, widens the invalid window
    parameter CAPTURE_SU   = 0,
    parameter CAPTURE_HD   = 0,
    parameter SEED         = 1
) (
    input         clk,
    input  [20:0] addr,
    input         ce_n,
    input         we_n,
    input         adv_ld_n,
    input         oe_n,
    inout  [71:0] dq
);

    localparam WORDS  = 1 << 21;
    localparam FAULTS = 16;

    reg [71:0] mem [0:WORDS-1];

    // ------------------------------------------------------------- faults ----
    reg [20:0] data_fault_addr [0:FAULTS-1];
    reg [71:0] data_fault_mask [0:FAULTS-1];
    reg [FAULTS-1:0] data_fault_used;

    reg [20:0] stuck_mask;
    reg [20:0] stuck_value;
    reg [4:0]  bridge_low;
    reg [4:0]  bridge_high;
    reg        bridge_on;
    reg [20:0] corrupt_xor;
    reg [20:0] corrupt_match_mask;
    reg [20:0] corrupt_match_value;

    // ----------------------------------------------------------- counters ----
    // Protocol errors count once the testbench arms the model after its
    // first reset, because the pins are undefined until then.
    reg     armed;
    integer errors;
    integer early_errors;
    integer reads_done;
    integer writes_done;
    integer faulted_loads;

    integer i;
    reg [31:0] fill_state;

    initial begin
        fill_state = SEED * 32'h9E3779B9 + 32'h6A09E667;
        for (i = 0; i < WORDS; i = i + 1) begin
            fill_state = fill_state ^ (fill_state << 13);
            fill_state = fill_state ^ (fill_state >> 17);
            fill_state = fill_state ^ (fill_state << 5);
            mem[i] = {fill_state[7:0], fill_state, fill_state ^ 32'h5A5AC3C3};
        end
        clear_faults;
        armed         = 1'b0;
        errors        = 0;
        early_errors  = 0;
        reads_done    = 0;
        writes_done   = 0;
        faulted_loads = 0;
    end

    function [8*5-1:0] severity;
        input dummy;
        severity = armed ? "ERROR" : "NOTE";
    endfunction

    task count_error;
        if (armed) errors = errors + 1;
        else       early_errors = early_errors + 1;
    endtask

    // ---------------------------------------------------- testbench tasks ----
    task preload;
        input [8*256-1:0] file;
        begin
            $readmemh(file, mem);
        end
    endtask

    task clear_faults;
        integer f;
        begin
            for (f = 0; f < FAULTS; f = f + 1) begin
                data_fault_addr[f] = 21'd0;
                data_fault_mask[f] = 72'd0;
            end
            data_fault_used     = {FAULTS{1'b0}};
            stuck_mask          = 21'd0;
            stuck_value         = 21'd0;
            bridge_low          = 5'd0;
            bridge_high         = 5'd0;
            bridge_on           = 1'b0;
            corrupt_xor         = 21'd0;
            corrupt_match_mask  = 21'd0;
            corrupt_match_value = 21'd0;
        end
    endtask

    // Flip the given bits on every read of one word, as a stored cell error.
    task add_data_fault;
        input [20:0] where;
        input [71:0] mask;
        integer f;
        reg placed;
        begin
            placed = 1'b0;
            for (f = 0; f < FAULTS; f = f + 1)
                if (!placed && !data_fault_used[f]) begin
                    data_fault_used[f] = 1'b1;
                    data_fault_addr[f] = where;
                    data_fault_mask[f] = mask;
                    placed = 1'b1;
                end
            if (!placed) begin
                $display("%0s %s: data fault table full", severity(0), NAME);
                count_error;
            end
        end
    endtask

    task set_stuck;
        input [20:0] mask;
        input [20:0] value;
        begin
            stuck_mask  = mask;
            stuck_value = value & mask;
        end
    endtask

    // Two bridged address lines both read as the AND of the two.
    task set_bridge;
        input [4:0] low;
        input [4:0] high;
        begin
            bridge_low  = low;
            bridge_high = high;
            bridge_on   = 1'b1;
        end
    endtask

    task set_corruption;
        input [20:0] flip;
        input [20:0] match_mask;
        input [20:0] match_value;
        begin
            corrupt_xor         = flip;
            corrupt_match_mask  = match_mask;
            corrupt_match_value = match_value;
        end
    endtask

    function [20:0] address_seen;
        input [20:0] a;
        reg [20:0] b;
        reg both;
        begin
            b = a;
            if ((a & corrupt_match_mask) == corrupt_match_value)
                b = b ^ corrupt_xor;
            if (bridge_on) begin
                both = b[bridge_low] & b[bridge_high];
                b[bridge_low]  = both;
                b[bridge_high] = both;
            end
            address_seen = (b & ~stuck_mask) | stuck_value;
        end
    endfunction

    function [71:0] fault_mask_of;
        input [20:0] a;
        integer f;
        reg [71:0] m;
        begin
            m = 72'd0;
            for (f = 0; f < FAULTS; f = f + 1)
                if (data_fault_used[f] && data_fault_addr[f] == a)
                    m = m ^ data_fault_mask[f];
            fault_mask_of = m;
        end
    endfunction

    // ------------------------------------------------------ input timing ----
    time addr_changed;
    time control_changed;
    time dq_changed;
    time last_edge;

    initial begin
        addr_changed    = 0;
        control_changed = 0;
        dq_changed      = 0;
        last_edge       = 0;
    end

    always @(addr) begin
        addr_changed = $time;
        if (last_edge > 0 && $time - last_edge < T_HOLD) begin
            $display("%0s %s: address hold %0d ps at %0t", severity(0), NAME,
                     $time - last_edge, $time);
            count_error;
        end
    end

    always @(ce_n or we_n or adv_ld_n) begin
        control_changed = $time;
        if (last_edge > 0 && $time - last_edge < T_HOLD) begin
            $display("%0s %s: control hold %0d ps at %0t", severity(0), NAME,
                     $time - last_edge, $time);
            count_error;
        end
    end

    always @(dq) dq_changed = $time;

    // ---------------------------------------------------------- bus drive ----
    reg [71:0] drive_value;
    reg        drive_on;

    initial begin
        drive_value = 72'd0;
        drive_on    = 1'b0;
    end

    assign dq = (drive_on && oe_n === 1'b0) ? drive_value : {72{1'bz}};

    reg [31:0] garbage_state;
    initial garbage_state = SEED * 32'h2545F491 + 32'h1;

    function [71:0] garbage;
        input [71:0] word;
        begin
            garbage_state = garbage_state ^ (garbage_state << 13);
            garbage_state = garbage_state ^ (garbage_state >> 17);
            garbage_state = garbage_state ^ (garbage_state << 5);
            garbage = word ^ {garbage_state[7:0], garbage_state, ~garbage_state} ^ 72'h1;
        end
    endfunction

    // ------------------------------------------------------ data phases ----
    // Data phases are queued at the clock edge and played out by their own
    // processes, so that nothing is read from a variable after its edge.
    localparam RING = 16;

    reg [71:0] read_word    [0:RING-1];
    time       read_edge    [0:RING-1];
    reg        read_release [0:RING-1];
    integer    read_head;
    integer    read_tail;

    reg [20:0] write_addr   [0:RING-1];
    time       write_edge   [0:RING-1];
    integer    write_head;
    integer    write_tail;

    initial begin
        read_head  = 0;
        read_tail  = 0;
        write_head = 0;
        write_tail = 0;
    end

    // Old data turns invalid at tDOH and the new word is valid at tCO, both
    // shifted by the board loop. The window between holds a scrambled word
    // so that a capture in it fails in a two-state simulator as well.
    time read_at;

    initial forever begin
        wait (read_head != read_tail);
        read_at = read_edge[read_head % RING] + READ_LOOP_MIN + T_DOH - CAPTURE_HD;
        if (read_at > $time) #(read_at - $time);
        drive_value = garbage(read_word[read_head % RING]);
        drive_on    = 1'b1;

        read_at = read_edge[read_head % RING] + READ_LOOP + T_CO + CAPTURE_SU;
        if (read_at > $time) #(read_at - $time);
        drive_value = read_word[read_head % RING];

        if (read_release[read_head % RING]) begin
            read_at = read_edge[read_head % RING] + PERIOD + READ_LOOP_MIN + T_DOH;
            if (read_at > $time) #(read_at - $time);
            drive_on = 1'b0;
        end
        read_head = read_head + 1;
    end

    // Write data is taken once the hold time has passed on the fastest path.
    // The last change before the edge must reach the SRAM by its setup time
    // even on the slowest path, and the next change must not reach it
    // within the hold time on the fastest.
    localparam WRITE_WAIT = T_HOLD - WRITE_EARLY > 0 ? T_HOLD - WRITE_EARLY : 0;

    time write_at;

    initial forever begin
        wait (write_head != write_tail);
        write_at = write_edge[write_head % RING] + WRITE_WAIT;
        if (write_at > $time) #(write_at - $time);
        if (dq_changed + WRITE_LATE > write_edge[write_head % RING] - T_SETUP) begin
            $display("%0s %s: write data window at %0t, changed at %0t", severity(0), NAME,
                     write_edge[write_head % RING], dq_changed);
            count_error;
        end
        if (oe_n !== 1'b1 || (^dq) === 1'bx) begin
            $display("%0s %s: write data not driven at %0t", severity(0), NAME,
                     write_edge[write_head % RING]);
            count_error;
        end
        mem[write_addr[write_head % RING]] = dq;
        writes_done = writes_done + 1;
        write_head  = write_head + 1;
    end

    // --------------------------------------------------------- edge logic ----
    reg        burst_active;
    reg        burst_write;
    reg [20:0] burst_addr;

    reg        pipe_read  [0:1];
    reg        pipe_write [0:1];
    reg [20:0] pipe_addr  [0:1];

    initial begin
        burst_active  = 1'b0;
        burst_write   = 1'b0;
        burst_addr    = 21'd0;
        pipe_read[0]  = 1'b0;
        pipe_read[1]  = 1'b0;
        pipe_write[0] = 1'b0;
        pipe_write[1] = 1'b0;
        pipe_addr[0]  = 21'd0;
        pipe_addr[1]  = 21'd0;
    end

    reg        access;
    reg        access_write;
    reg [20:0] access_addr;

    always @(posedge clk) begin
        last_edge = $time;

        // setup
        if (addr_changed > 0 && $time - addr_changed < T_SETUP) begin
            $display("%0s %s: address setup %0d ps at %0t", severity(0), NAME,
                     $time - addr_changed, $time);
            count_error;
        end
        if (control_changed > 0 && $time - control_changed < T_SETUP) begin
            $display("%0s %s: control setup %0d ps at %0t", severity(0), NAME,
                     $time - control_changed, $time);
            count_error;
        end

        // command
        access       = 1'b0;
        access_write = 1'b0;
        access_addr  = 21'd0;
        if (adv_ld_n === 1'b0) begin
            if (ce_n === 1'b0) begin
                burst_active = 1'b1;
                burst_write  = we_n === 1'b0;
                burst_addr   = address_seen(addr);
                if (burst_addr != addr)
                    faulted_loads = faulted_loads + 1;
                access       = 1'b1;
                access_write = burst_write;
                access_addr  = burst_addr;
            end else if (ce_n === 1'b1) begin
                burst_active = 1'b0;
            end else begin
                $display("%0s %s: unknown chip enable at %0t", severity(0), NAME, $time);
                count_error;
            end
        end else if (adv_ld_n === 1'b1) begin
            if (burst_active) begin
                burst_addr   = {burst_addr[20:2], burst_addr[1:0] + 2'd1};
                access       = 1'b1;
                access_write = burst_write;
                access_addr  = burst_addr;
            end
        end else begin
            $display("%0s %s: unknown ADV/LD at %0t", severity(0), NAME, $time);
            count_error;
        end

        // Read data of the command two edges back. Old data turns invalid at
        // tDOH and the new word is valid at tCO, both shifted by the board
        // loop, and the window between holds a scrambled word so that a
        // capture in it fails in a two-state simulator as well.
        if (pipe_read[1]) begin
            if (oe_n !== 1'b0) begin
                $display("%0s %s: read data due with OE high at %0t", severity(0), NAME,
                         $time);
                count_error;
            end
            reads_done = reads_done + 1;
            read_word[read_tail % RING]    = mem[pipe_addr[1]] ^ fault_mask_of(pipe_addr[1]);
            read_edge[read_tail % RING]    = $time;
            read_release[read_tail % RING] = !pipe_read[0];
            read_tail = read_tail + 1;
        end

        // write data of the command two edges back
        if (pipe_write[1]) begin
            write_addr[write_tail % RING] = pipe_addr[1];
            write_edge[write_tail % RING] = $time;
            write_tail = write_tail + 1;
        end

        pipe_read[1]  = pipe_read[0];
        pipe_write[1] = pipe_write[0];
        pipe_addr[1]  = pipe_addr[0];
        pipe_read[0]  = access & ~access_write;
        pipe_write[0] = access & access_write;
        pipe_addr[0]  = access_addr;
    end

endmodule
