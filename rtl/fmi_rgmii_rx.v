// ============================================================================
// fmi_rgmii_rx.v : RGMII receive pins to a byte stream
// ============================================================================
module fmi_rgmii_rx (
    input  wire       clk_rx,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] rx_byte,
    output reg        rx_dv,
    output reg        rx_er
);
    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            IDDRX1F capture (
                .D    (rgmii_rxd[i]),
                .SCLK (clk_rx),
                .RST  (1'b0),
                .Q0   (rise_data[i]),
                .Q1   (fall_data[i])
            );
        end
    endgenerate

    IDDRX1F capture_ctl (
        .D    (rgmii_rx_ctl),
        .SCLK (clk_rx),
        .RST  (1'b0),
        .Q0   (rise_ctl),
        .Q1   (fall_ctl)
    );

    // The falling half carries data valid XOR error.
    always @(posedge clk_rx) begin
        rx_byte <= {fall_data, rise_data};
        rx_dv   <= rise_ctl;
        rx_er   <= rise_ctl ^ fall_ctl;
    end
endmodule
