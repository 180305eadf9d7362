// ============================================================================
// fmi_cdc_gray.v : Gray-coded counter crossing for unit steps
// ============================================================================
module fmi_cdc_gray #(
    parameter WIDTH = 4
) (
    input  wire             clk_src,
    input  wire             rst_src,
    input  wire [WIDTH-1:0] count_src,
    input  wire             clk_dst,
    input  wire             rst_dst,
    output wire [WIDTH-1:0] count_dst
);
    reg  [WIDTH-1:0] gray_src;
    wire [WIDTH-1:0] gray_dst;

    always @(posedge clk_src)
        if (rst_src) gray_src <= {WIDTH{1'b0}};
        else         gray_src <= count_src ^ (count_src >> 1);

    fmi_cdc_sync #(.WIDTH(WIDTH)) sync (
        .clk      (clk_dst),
        .rst      (rst_dst),
        .async_in (gray_src),
        .sync_out (gray_dst)
    );

    // gray to binary
    genvar g;
    generate
        for (g = 0; g < WIDTH; g = g + 1) begin : decode
            assign count_dst[g] = ^gray_dst[WIDTH-1:g];
        end
    endgenerate

`ifndef SYNTHESIS
    // Step check. A value that moves by more than one code per source clock
    // cannot cross here and needs the handshake crossing instead.
    reg [WIDTH-1:0] gray_before;
    reg             checking;
    wire [WIDTH-1:0] gray_change = gray_src ^ gray_before;

    initial checking = 1'b0;
    always @(posedge clk_src) begin
        if (checking && (gray_change & (gray_change - 1'b1)) != 0)
            $display("ERROR %m: Gray code moved by more than one step (%b to %b) at %0t",
                     gray_before, gray_src, $time);
        gray_before <= gray_src;
        checking    <= !rst_src;
    end
`endif
endmodule
