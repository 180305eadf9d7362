// ============================================================================
// fmi_cdc_handshake.v : held-register crossing with four-phase handshake
// ============================================================================
module fmi_cdc_handshake #(
    parameter WIDTH = 8
) (
    input  wire             clk_src,
    input  wire             rst_src,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             clk_dst,
    input  wire             rst_dst,
    input  wire             dst_ready,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);
    // source side
    reg              request;
    reg  [WIDTH-1:0] held;
    wire             acknowledge_seen;

    assign src_ready = !request && !acknowledge_seen;

    always @(posedge clk_src)
        if (rst_src) begin
            request <= 1'b0;
            held    <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            request <= 1'b1;
            held    <= src_data;
        end else if (request && acknowledge_seen) begin
            request <= 1'b0;
        end

    // destination side
    reg  acknowledge;
    wire request_seen;

    fmi_cdc_sync sync_request (
        .clk      (clk_dst),
        .rst      (rst_dst),
        .async_in (request),
        .sync_out (request_seen)
    );

    fmi_cdc_sync sync_acknowledge (
        .clk      (clk_src),
        .rst      (rst_src),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    // The held value is stable for at least two destination clocks before
    // it is captured, so this multi-bit path only needs a bounded delay.
    always @(posedge clk_dst)
        if (rst_dst) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (request_seen && !acknowledge && dst_ready) begin
                acknowledge <= 1'b1;
                dst_valid   <= 1'b1;
                dst_data    <= held;
            end else if (!request_seen && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
endmodule
