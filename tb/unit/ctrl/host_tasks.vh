// ============================================================================
// host_tasks.vh : host frame driver, reply collector and checks
// ============================================================================
// Included inside a testbench module that declares clk_ctrl, the cmd_* and
// rep_* stream signals (cmd_* and rep_ready as reg).

reg  [31:0] tx_words [0:127];
integer     tx_len;
reg  [31:0] rx_words [0:127];
integer     rx_len;
integer     rx_frames;
reg  [31:0] reply [0:127];
integer     reply_len;
integer     stall_percent;
integer     gap_percent;
integer     errors;
integer     passes;
reg  [15:0] seq;

initial begin
    tx_len        = 0;
    rx_len        = 0;
    rx_frames     = 0;
    reply_len     = 0;
    stall_percent = 0;
    gap_percent   = 0;
    errors        = 0;
    passes        = 0;
    seq           = 16'h0100;
    cmd_valid     = 1'b0;
    cmd_last      = 1'b0;
    cmd_data      = 32'd0;
    rep_ready     = 1'b1;
end

// ------------------------------------------------------------- checks ----
task check(input condition, input [8*72-1:0] message);
    begin
        if (condition) begin
            passes = passes + 1;
        end else begin
            errors = errors + 1;
            $display("%t FAIL: %0s", $time, message);
        end
    end
endtask

// ---------------------------------------------------------- collector ----
always @(negedge clk_ctrl)
    rep_ready <= ($urandom % 100) >= stall_percent;

integer collect_index;
always @(posedge clk_ctrl)
    if (rep_valid && rep_ready) begin
        rx_words[rx_len] = rep_data;
        rx_len = rx_len + 1;
        if (rep_last) begin
            for (collect_index = 0; collect_index < rx_len; collect_index = collect_index + 1)
                reply[collect_index] = rx_words[collect_index];
            reply_len = rx_len;
            rx_len    = 0;
            rx_frames = rx_frames + 1;
        end
    end

// ------------------------------------------------------------- driver ----
task send_frame;
    integer n;
    reg     accepted;
    reg     holding;
    begin
        n       = 0;
        holding = 1'b0;
        while (n < tx_len) begin
            @(negedge clk_ctrl);
            if (!holding && ($urandom % 100) < gap_percent) begin
                cmd_valid = 1'b0;
                accepted  = 1'b0;
            end else begin
                cmd_valid = 1'b1;
                cmd_data  = tx_words[n];
                cmd_last  = n == tx_len - 1;
                #1 accepted = cmd_ready;
                holding = !accepted;
            end
            @(posedge clk_ctrl);
            if (accepted)
                n = n + 1;
        end
        @(negedge clk_ctrl);
        cmd_valid = 1'b0;
        cmd_last  = 1'b0;
    end
endtask

task transact(input integer timeout_cycles);
    integer count_before;
    integer waited;
    begin
        count_before = rx_frames;
        send_frame;
        waited = 0;
        while (rx_frames == count_before && waited < timeout_cycles) begin
            @(posedge clk_ctrl);
            waited = waited + 1;
        end
        if (rx_frames == count_before)
            reply_len = 0;
        #1;
    end
endtask

// ------------------------------------------------------------ helpers ----
task reg_read(input [31:0] address, output [31:0] value, output [7:0] status);
    begin
        seq         = seq + 16'd1;
        tx_words[0] = {8'h01, 8'h00, seq};
        tx_words[1] = address;
        tx_len      = 2;
        transact(20000);
        value  = 32'hDEAD_BEEF;
        status = 8'hFF;
        if (reply_len == 3 && reply[0] == {8'h81, reply[0][23:16], seq} &&
            reply[1] == address) begin
            status = reply[0][23:16];
            value  = reply[2];
        end else begin
            errors = errors + 1;
            $display("%t FAIL: malformed REG_READ reply for %h (%0d words)",
                     $time, address, reply_len);
        end
    end
endtask

task reg_write(input [31:0] address, input [31:0] value, output [7:0] status);
    begin
        seq         = seq + 16'd1;
        tx_words[0] = {8'h02, 8'h00, seq};
        tx_words[1] = address;
        tx_words[2] = value;
        tx_len      = 3;
        transact(20000);
        status = 8'hFF;
        if (reply_len == 2 && reply[0] == {8'h82, reply[0][23:16], seq} &&
            reply[1] == address) begin
            status = reply[0][23:16];
        end else begin
            errors = errors + 1;
            $display("%t FAIL: malformed REG_WRITE reply for %h (%0d words)",
                     $time, address, reply_len);
        end
    end
endtask

// body words, when any, are placed in tx_words[2..] by the caller
task flash_frame(input [2:0] op, input [23:0] address, input [7:0] count,
                 input integer body, output [7:0] status);
    begin
        seq         = seq + 16'd1;
        tx_words[0] = {8'h20, count, seq};
        tx_words[1] = {5'd0, op, address};
        tx_len      = 2 + body;
        transact(400000);
        status = 8'hFF;
        if (reply_len >= 2 && reply[0] == {8'hA0, reply[0][23:16], seq} &&
            reply[1] == {5'd0, op, address}) begin
            status = reply[0][23:16];
        end else begin
            errors = errors + 1;
            $display("%t FAIL: malformed FLASH reply (%0d words)", $time, reply_len);
        end
    end
endtask
