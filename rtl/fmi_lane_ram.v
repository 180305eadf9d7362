// ============================================================================
// fmi_lane_ram.v : lane context store, one write, one read
// ============================================================================

module fmi_lane_ram #(
    parameter WIDTH      = 8,
    parameter ADDR_WIDTH = 5,
    parameter BLOCK      = 0
) (
    input                   clk,
    input                   write_enable,
    input  [ADDR_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]      write_data,
    input                   read_enable,
    input  [ADDR_WIDTH-1:0] read_address,
    output [WIDTH-1:0]      read_data
);

    // The lane never reads an entry in the cycle it is written, so the
    // collision check is switched off to keep yosys from adding a bypass.
    generate
        if (BLOCK) begin : block
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];
            reg [WIDTH-1:0] data;

            always @(posedge clk) begin
                if (write_enable)
                    memory[write_address] <= write_data;
                if (read_enable)
                    data <= memory[read_address];
            end

            assign read_data = data;
        end else begin : distributed
            (* ram_style = "distributed", no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];
            reg [WIDTH-1:0] data;

            always @(posedge clk) begin
                if (write_enable)
                    memory[write_address] <= write_data;
                if (read_enable)
                    data <= memory[read_address];
            end

            assign read_data = data;
        end
    endgenerate

endmodule
