// ============================================================================
// fmi_lane_fifo.v : lane queue with a registered head
// ============================================================================

module fmi_lane_fifo #(
    parameter WIDTH      = 8,
    parameter ADDR_WIDTH = 5,
    parameter BLOCK      = 0
) (
    input              clk,
    input              rst,
    input              push,
    input  [WIDTH-1:0] push_data,
    output             head_valid,
    output [WIDTH-1:0] head_data,
    input              pop
);

    reg  [ADDR_WIDTH:0] write_pointer;
    reg  [ADDR_WIDTH:0] read_pointer;
    reg                 fetched;
    reg                 head_full;
    reg  [WIDTH-1:0]    head;
    wire [WIDTH-1:0]    fetch_data;

    wire stored     = write_pointer != read_pointer;
    wire head_load  = !head_full || pop;
    wire fetch_free = !fetched || head_load;
    wire fetch      = stored && fetch_free;

    // storage
    fmi_lane_ram #(
        .WIDTH      (WIDTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .BLOCK      (BLOCK)
    ) storage (
        .clk           (clk),
        .write_enable  (push),
        .write_address (write_pointer[ADDR_WIDTH-1:0]),
        .write_data    (push_data),
        .read_enable   (fetch),
        .read_address  (read_pointer[ADDR_WIDTH-1:0]),
        .read_data     (fetch_data)
    );

    // pointers and stages
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 0;
            read_pointer  <= 0;
            fetched       <= 1'b0;
            head_full     <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;

            if (fetch)
                fetched <= 1'b1;
            else if (head_load)
                fetched <= 1'b0;

            if (head_load)
                head_full <= fetched;
        end
    end

    always @(posedge clk)
        if (head_load && fetched)
            head <= fetch_data;

    assign head_valid = head_full;
    assign head_data  = head;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && push && (write_pointer - read_pointer) == (1 << ADDR_WIDTH)) begin
            $display("%m: push into a full queue at %0t", $time);
            $stop;
        end
`endif

endmodule
