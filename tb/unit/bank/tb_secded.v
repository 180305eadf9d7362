// ============================================================================
// tb_secded.v : unit testbench of the SECDED encoder and decoder
// ============================================================================

`timescale 1ps/1ps

module tb_secded;

    reg clk = 1'b0;
    always #5000 clk = ~clk;

    reg  [63:0] enc_data;
    reg  [4:0]  enc_addr;
    wire [7:0]  enc_check;

    reg  [71:0] dec_word;
    reg  [4:0]  dec_addr;
    wire [63:0] dec_data;
    wire        dec_corrected, dec_uncorrectable;

    fmi_secded_encode encoder (.data (enc_data), .addr (enc_addr), .check (enc_check));

    fmi_secded_decode decoder (
        .clk (clk), .word (dec_word), .addr (dec_addr),
        .data (dec_data), .corrected (dec_corrected), .uncorrectable (dec_uncorrectable)
    );

    // reference columns, built by bit position rather than by value
    reg [7:0] column [0:63];
    integer hi, mid, lo, n;
    initial begin
        n = 0;
        for (hi = 2; hi < 8; hi = hi + 1)
            for (mid = 1; mid < hi; mid = mid + 1)
                for (lo = 0; lo < mid; lo = lo + 1) begin
                    column[n] = (8'd1 << hi) | (8'd1 << mid) | (8'd1 << lo);
                    n = n + 1;
                end
        column[56] = 8'h1F; column[57] = 8'h2F; column[58] = 8'h37; column[59] = 8'h3B;
        column[60] = 8'h3D; column[61] = 8'h3E; column[62] = 8'h4F; column[63] = 8'h57;
    end

    function [7:0] reference_check;
        input [63:0] data;
        input [4:0]  a;
        integer b;
        begin
            reference_check = 8'h00;
            for (b = 0; b < 64; b = b + 1)
                if (data[b]) reference_check = reference_check ^ column[b];
            if (a[0]) reference_check = reference_check ^ 8'h03;
            if (a[1]) reference_check = reference_check ^ 8'h0C;
            if (a[2]) reference_check = reference_check ^ 8'h30;
            if (a[3]) reference_check = reference_check ^ 8'hC0;
            if (a[4]) reference_check = reference_check ^ 8'h55;
        end
    endfunction

    integer passed = 0;
    integer failed = 0;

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

    // one decode, result after the syndrome register
    task decode;
        input [71:0] word;
        input [4:0]  a;
        begin
            @(negedge clk);
            dec_word = word;
            dec_addr = a;
            @(negedge clk);
        end
    endtask

    integer x, m, b, bad, miscorrected, flagged;
    reg [63:0] data;
    reg [4:0]  a;
    reg [71:0] word;

    initial begin
        // encoder against the reference
        bad = 0;
        for (x = 0; x < 20000; x = x + 1) begin
            enc_data = {$random, $random};
            enc_addr = $random;
            if (x < 64) enc_data = 64'd1 << x;
            #1;
            if (enc_check !== reference_check(enc_data, enc_addr)) bad = bad + 1;
        end
        check("encoder matches the column table", bad == 0);

        // clean words
        bad = 0;
        for (x = 0; x < 2000; x = x + 1) begin
            data = {$random, $random};
            a    = $random;
            decode({reference_check(data, a), data}, a);
            if (dec_data !== data || dec_corrected !== 1'b0 || dec_uncorrectable !== 1'b0) bad = bad + 1;
        end
        check("clean words pass unchanged", bad == 0);

        // every non-zero error in the five address bits
        bad = 0;
        for (m = 1; m < 32; m = m + 1)
            for (x = 0; x < 300; x = x + 1) begin
                data = {$random, $random};
                a    = $random;
                decode({reference_check(data, a), data}, a ^ m[4:0]);
                if (dec_uncorrectable !== 1'b1 || dec_corrected !== 1'b0) bad = bad + 1;
            end
        check("every address error is uncorrectable", bad == 0);

        // An address error with one data error is a triple error, beyond
        // SECDED. Count the miscorrections for the record.
        miscorrected = 0;
        flagged = 0;
        for (m = 1; m < 32; m = m + 1)
            for (b = 0; b < 72; b = b + 1) begin
                data = {$random, $random};
                a    = $random;
                word = {reference_check(data, a), data} ^ (72'd1 << b);
                decode(word, a ^ m[4:0]);
                if (dec_uncorrectable) flagged = flagged + 1;
                else                   miscorrected = miscorrected + 1;
            end
        $display("address error with one data error: %0d flagged, %0d miscorrected of %0d",
                 flagged, miscorrected, 31 * 72);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
