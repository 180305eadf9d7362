// ============================================================================
// trellis_io_gate.v : TRELLIS_IO pad model for Verilator netlist runs
// ============================================================================

`timescale 1ps/1ps

// The yosys model compares T with 1'bz, which Verilator rejects on a pad
// that reaches the testbench, so this model drives T as a plain enable.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);
    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule
