// ============================================================================
// tb_tables.v : unit testbench of the shared tables
// ============================================================================

`timescale 1ps/1ps
`include "fmi_defs.vh"

module tb_tables;

    localparam LAT = `FMI_TABLE_LATENCY;

    reg clk = 1'b1;
    always #7500 clk = ~clk;

    reg         rst = 1'b1;
    reg         load_mode = 1'b0;
    reg  [13:0] jump_addr = 14'd0;
    wire [51:0] jump_data;
    reg  [10:0] sb_addr_a = 11'd0;
    wire [25:0] sb_data_a;
    reg  [10:0] sb_addr_b = 11'd0;
    wire [25:0] sb_data_b;
    reg         tbl_valid = 1'b0;
    reg         tbl_write = 1'b0;
    reg         tbl_sel = 1'b0;
    reg  [13:0] tbl_addr = 14'd0;
    reg  [51:0] tbl_wdata = 52'd0;
    wire        tbl_rvalid;
    wire [51:0] tbl_rdata;

    fmi_tables dut (
        .clk (clk), .rst (rst), .load_mode (load_mode),
        .jump_addr (jump_addr), .jump_data (jump_data),
        .sb_addr_a (sb_addr_a), .sb_data_a (sb_data_a),
        .sb_addr_b (sb_addr_b), .sb_data_b (sb_data_b),
        .tbl_valid (tbl_valid), .tbl_write (tbl_write), .tbl_sel (tbl_sel),
        .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata),
        .tbl_rvalid (tbl_rvalid), .tbl_rdata (tbl_rdata)
    );

    reg [51:0] jump_shadow  [0:16383];
    reg [25:0] super_shadow [0:2047];

    integer passed = 0;
    integer failed = 0;
    integer errors = 0;

    task check;
        input [8*64-1:0] name;
        input            ok;
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // expected read data, LAT deep
    reg [51:0] want_jump  [0:LAT];
    reg [25:0] want_a     [0:LAT];
    reg [25:0] want_b     [0:LAT];
    reg        want_bank  [0:LAT];
    reg        want_rv    [0:LAT];
    reg [51:0] want_rdata [0:LAT];
    integer k;
    initial for (k = 0; k <= LAT; k = k + 1) begin
        want_bank[k] = 1'b0;
        want_rv[k]   = 1'b0;
    end

    reg loader_reads_ok = 1'b1;
    reg checking = 1'b0;
    integer loader_reads = 0;

    always @(posedge clk) begin
        // outputs of this cycle against requests LAT cycles ago
        if (want_bank[LAT]) begin
            if (jump_data !== want_jump[LAT]) errors = errors + 1;
            if (sb_data_a !== want_a[LAT])    errors = errors + 1;
            if (sb_data_b !== want_b[LAT])    errors = errors + 1;
        end
        if (checking && tbl_rvalid !== want_rv[LAT]) begin
            errors = errors + 1;
            loader_reads_ok = 1'b0;
        end
        if (want_rv[LAT]) begin
            loader_reads = loader_reads + 1;
            if (tbl_rdata !== want_rdata[LAT]) begin
                errors = errors + 1;
                loader_reads_ok = 1'b0;
            end
        end

        for (k = LAT; k > 1; k = k - 1) begin
            want_jump[k]  = want_jump[k - 1];
            want_a[k]     = want_a[k - 1];
            want_b[k]     = want_b[k - 1];
            want_bank[k]  = want_bank[k - 1];
            want_rv[k]    = want_rv[k - 1];
            want_rdata[k] = want_rdata[k - 1];
        end

        // requests of this cycle
        want_bank[1]  = !load_mode;
        want_jump[1]  = jump_shadow[jump_addr];
        want_a[1]     = super_shadow[sb_addr_a];
        want_b[1]     = super_shadow[sb_addr_b];
        want_rv[1]    = tbl_valid && !tbl_write && load_mode && !rst;
        want_rdata[1] = tbl_sel ? {26'd0, super_shadow[tbl_addr[10:0]]} : jump_shadow[tbl_addr];

        if (tbl_valid && tbl_write && load_mode && !rst) begin
            if (tbl_sel) super_shadow[tbl_addr[10:0]] = tbl_wdata[25:0];
            else         jump_shadow[tbl_addr]        = tbl_wdata;
        end
    end

    integer x, errors_before;
    reg ok;

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        load_mode = 1'b1;
        checking = 1'b1;

        // full load of both tables
        for (x = 0; x < 16384 + 2048; x = x + 1) begin
            @(negedge clk);
            tbl_valid = 1'b1;
            tbl_write = 1'b1;
            tbl_sel   = x >= 16384;
            tbl_addr  = (x >= 16384) ? x - 16384 : x;
            tbl_wdata = {$random, $random};
        end

        // loader reads back everything, one per cycle
        errors_before = errors;
        for (x = 0; x < 16384 + 2048; x = x + 1) begin
            @(negedge clk);
            tbl_write = 1'b0;
            tbl_sel   = x >= 16384;
            tbl_addr  = (x >= 16384) ? x - 16384 : x;
        end
        @(negedge clk);
        tbl_valid = 1'b0;
        repeat (LAT + 2) @(posedge clk);
        check("loader reads both tables back at TABLE_LATENCY",
              errors == errors_before && loader_reads_ok && loader_reads == 16384 + 2048);

        // search mode, every port every cycle
        @(negedge clk);
        load_mode = 1'b0;
        errors_before = errors;
        for (x = 0; x < 20000; x = x + 1) begin
            @(negedge clk);
            jump_addr = $random;
            sb_addr_a = $random;
            sb_addr_b = $random;
        end
        repeat (LAT + 2) @(posedge clk);
        check("intake and bank ports read at TABLE_LATENCY", errors == errors_before);

        // loader refused in search mode
        errors_before = errors;
        for (x = 0; x < 200; x = x + 1) begin
            @(negedge clk);
            tbl_valid = 1'b1;
            tbl_write = x[0];
            tbl_sel   = x[1];
            tbl_addr  = x;
            tbl_wdata = 52'hF_FFFF_FFFF_FFFF;
            jump_addr = x;
            sb_addr_a = x;
            sb_addr_b = x;
        end
        @(negedge clk);
        tbl_valid = 1'b0;
        repeat (LAT + 2) @(posedge clk);
        ok = errors == errors_before;
        for (x = 0; x < 200; x = x + 1)
            if (dut.jump_table[x] === 52'hF_FFFF_FFFF_FFFF) ok = 1'b0;
        check("loader writes and reads refused in search mode", ok);

        // reset keeps the contents
        errors_before = errors;
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (x = 0; x < 4000; x = x + 1) begin
            @(negedge clk);
            jump_addr = $random;
            sb_addr_a = $random;
            sb_addr_b = $random;
        end
        repeat (LAT + 2) @(posedge clk);
        check("core reset keeps both tables", errors == errors_before);

        // reload a few entries in load mode, then read them from the banks
        errors_before = errors;
        @(negedge clk);
        load_mode = 1'b1;
        for (x = 0; x < 64; x = x + 1) begin
            @(negedge clk);
            tbl_valid = 1'b1;
            tbl_write = 1'b1;
            tbl_sel   = 1'b1;
            tbl_addr  = x * 32;
            tbl_wdata = $random;
        end
        @(negedge clk);
        tbl_valid = 1'b0;
        load_mode = 1'b0;
        for (x = 0; x < 64; x = x + 1) begin
            @(negedge clk);
            sb_addr_a = x * 32;
            sb_addr_b = 2047 - x * 32;
        end
        repeat (LAT + 2) @(posedge clk);
        check("superblock port B switches between loader and bank B", errors == errors_before);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
