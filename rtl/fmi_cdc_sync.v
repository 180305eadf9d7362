// ============================================================================
// fmi_cdc_sync.v : two-register synchronizer for level signals
// ============================================================================
module fmi_cdc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);
    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

`ifdef FMI_CDC_SKEW
    // Simulation only. A bit that changed less than FMI_CDC_SKEW time units
    // before the edge is captured old or new at random, as a metastable
    // flip-flop would resolve, so that a multi-bit jump shows torn values.
    realtime        changed_at [0:WIDTH-1];
    reg [WIDTH-1:0] previous;
    reg [WIDTH-1:0] current;
    reg [WIDTH-1:0] sampled;
    integer         i;

    genvar g;
    generate
        for (g = 0; g < WIDTH; g = g + 1) begin : track
            initial changed_at[g] = 0.0;
            always @(async_in[g]) begin
                previous[g]   = current[g];
                current[g]    = async_in[g];
                changed_at[g] = $realtime;
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < WIDTH; i = i + 1)
            sampled[i] = ($realtime - changed_at[i] < `FMI_CDC_SKEW && $urandom % 2 == 1)
                       ? previous[i] : async_in[i];
        if (rst) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= sampled;
            stage2 <= stage1;
        end
    end
`else
    always @(posedge clk)
        if (rst) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
`endif

    assign sync_out = stage2;
endmodule
