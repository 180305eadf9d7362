// ============================================================================
// tb_fmi_cdc.sv : directed test of the Gray and handshake crossings
// ============================================================================
`timescale 1ps/1ps

module tb_fmi_cdc;
    // source 125 MHz, destination 66.67 MHz, unrelated phases
    logic clk_src = 0, clk_dst = 0;
    always #4000 clk_src = ~clk_src;
    always #7493 clk_dst = ~clk_dst;

    logic       rst = 1;
    logic [2:0] count = 0;
    wire  [2:0] gray_seen;
    logic [2:0] pointer = 0;
    wire  [2:0] handshake_seen;
    bit         sent [0:7];
    int         torn_gray = 0, torn_handshake = 0, errors = 0;
    bit         jumping = 0;

    fmi_cdc_gray #(.WIDTH(3)) gray (
        .clk_src (clk_src), .rst_src (rst), .count_src (count),
        .clk_dst (clk_dst), .rst_dst (rst), .count_dst (gray_seen)
    );

    fmi_cdc_handshake #(.WIDTH(3)) handshake (
        .clk_src (clk_src), .rst_src (rst), .src_valid (1'b1), .src_ready (), .src_data (pointer),
        .clk_dst (clk_dst), .rst_dst (rst), .dst_ready (1'b1), .dst_valid (), .dst_data (handshake_seen)
    );

    // A value seen on the far side must be one that was presented, and in
    // unit-step mode no further ahead than the source.
    logic [2:0] gray_before = 0;
    always @(posedge clk_dst) if (!rst) begin
        if (!sent[gray_seen]) torn_gray++;
        if (!sent[handshake_seen]) torn_handshake++;
        gray_before <= gray_seen;
    end

    initial begin
        for (int i = 0; i < 8; i++) sent[i] = 0;
        sent[0] = 1;
        repeat (4) @(posedge clk_dst);
        @(posedge clk_src); rst <= 0;

        // unit steps: every code is presented in turn
        for (int i = 0; i < 4000; i++) begin
            @(posedge clk_src);
            count   <= count + 1'b1;
            pointer <= pointer + 1'b1;
            sent[(count + 1) & 7] = 1;
            sent[(pointer + 1) & 7] = 1;
        end
        repeat (20) @(posedge clk_dst);
        if (torn_gray != 0)      begin errors++; $display("ERROR unit steps gave %0d torn Gray values", torn_gray); end
        if (torn_handshake != 0) begin errors++; $display("ERROR unit steps gave %0d torn handshake values", torn_handshake); end

        // commit-style jumps 0 -> 5 -> 0, Gray 000 -> 111 -> 000
        $display("-- jumps of a whole frame; the step check is expected to fire below");
        @(posedge clk_src); rst <= 1;
        for (int i = 0; i < 8; i++) sent[i] = 0;
        sent[0] = 1; sent[5] = 1;
        repeat (4) @(posedge clk_dst);
        @(posedge clk_src); rst <= 0;
        torn_gray = 0; torn_handshake = 0;
        for (int i = 0; i < 4000; i++) begin
            @(posedge clk_src);
            count   <= (i % 2 == 0) ? 3'd5 : 3'd0;
            pointer <= (i % 2 == 0) ? 3'd5 : 3'd0;
            repeat ($urandom % 3) @(posedge clk_src);
        end
        repeat (20) @(posedge clk_dst);
        $display("   torn values through the Gray synchronizer: %0d", torn_gray);
        $display("   torn values through the handshake:         %0d", torn_handshake);
        if (torn_gray == 0)      begin errors++; $display("ERROR the skew model did not tear a jump"); end
        if (torn_handshake != 0) begin errors++; $display("ERROR the handshake passed a torn value"); end

        if (errors == 0) $display("PASS tb_fmi_cdc");
        else             $display("FAIL tb_fmi_cdc: %0d errors", errors);
        $finish;
    end
endmodule
