// ============================================================================
// fmi_cdc_event.v : event counts carried to strobes in another domain
// ============================================================================
module fmi_cdc_event #(
    parameter ADD_W = 1
) (
    input  wire             clk_src,
    input  wire             rst_src,
    input  wire             add_en,
    input  wire [ADD_W-1:0] add,

    input  wire             clk_dst,
    input  wire             rst_dst,
    output reg              strobe
);
    localparam COUNT_W = 4;

    // source side
    reg  [ADD_W:0]   pending;
    reg  [1:0]       spacing;
    reg  [COUNT_W-1:0] sent;
    reg              pending_seen;
    wire             send = pending_seen && spacing == 2'd0;

    // Release one count every four source clocks, slower than the
    // destination drains them, so the Gray count never laps.
    // pending_seen lags pending by a cycle. It can only be stale high right
    // after a send, while the spacing holds the next one back.
    always @(posedge clk_src)
        if (rst_src) begin
            pending      <= {(ADD_W+1){1'b0}};
            pending_seen <= 1'b0;
            spacing      <= 2'd0;
            sent         <= {COUNT_W{1'b0}};
        end else begin
            pending_seen <= pending != {(ADD_W+1){1'b0}};
            pending      <= pending - {{ADD_W{1'b0}}, send} + (add_en ? {1'b0, add} : {(ADD_W+1){1'b0}});
            spacing      <= (send || spacing != 2'd0) ? spacing + 2'd1 : 2'd0;
            if (send)
                sent <= sent + 1'b1;
        end

    // destination side
    wire [COUNT_W-1:0] seen;
    reg  [COUNT_W-1:0] counted;

    fmi_cdc_gray #(.WIDTH(COUNT_W)) count_cross (
        .clk_src   (clk_src),
        .rst_src   (rst_src),
        .count_src (sent),
        .clk_dst   (clk_dst),
        .rst_dst   (rst_dst),
        .count_dst (seen)
    );

    always @(posedge clk_dst)
        if (rst_dst) begin
            counted <= {COUNT_W{1'b0}};
            strobe  <= 1'b0;
        end else begin
            strobe <= seen != counted;
            if (seen != counted)
                counted <= counted + 1'b1;
        end
endmodule
