// ============================================================================
// ecp5_sim.v : behavioural ECP5 primitives for simulation only
// ============================================================================
// The DDR cells model a one-cycle register stage and no insertion delay.
// PLL outputs are ideal clocks derived from the divider parameters and the
// measured input period.

`timescale 1ps/1ps

// ------------------------------------------------------------ ODDRX1F ------
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    reg first_half;
    reg second_half;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half  <= D0;
            second_half <= D1;
        end

    assign Q = SCLK ? first_half : second_half;
endmodule

// ------------------------------------------------------------ IDDRX1F ------
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
    reg rise_sample;
    reg fall_sample;

    always @(negedge SCLK or posedge RST)
        if (RST) fall_sample <= 1'b0;
        else     fall_sample <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            Q0          <= rise_sample;
            Q1          <= fall_sample;
            rise_sample <= D;
        end
endmodule

// ----------------------------------------------------------------- BB ------
module BB (input I, input T, output O, inout B);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

// ----------------------------------------------------------------- OB ------
module OB (input I, output O);
    assign O = I;
endmodule

// ----------------------------------------------------------------- IB ------
module IB (input I, output O);
    assign O = I;
endmodule

// ----------------------------------------------------------------- OBZ -----
module OBZ (input I, input T, output O);
    assign O = T ? 1'bz : I;
endmodule

// --------------------------------------------------------------- DCCA ------
module DCCA (input CLKI, input CE, output CLKO);
    assign CLKO = CLKI & CE;
endmodule

// ------------------------------------------------------------ USRMCLK ------
module USRMCLK (input USRMCLKI, input USRMCLKTS);
    wire cclk = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule

// ------------------------------------------------------------ EHXPLLL ------
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  CLKI, input CLKFB,
    input  PHASESEL1, input PHASESEL0, input PHASEDIR, input PHASESTEP,
    input  PHASELOADREG, input STDBY, input PLLWAKESYNC, input RST,
    input  ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
    output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
    output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
    // reference period measurement
    realtime last_edge;
    realtime ref_period;
    integer  ref_edges;

    initial begin
        CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
        ref_edges  = 0;
        ref_period = 0;
        last_edge  = 0;
    end

    always @(posedge CLKI) begin
        if (ref_edges > 0)
            ref_period = $realtime - last_edge;
        last_edge = $realtime;
        ref_edges = ref_edges + 1;
    end

    // feedback from CLKOP: VCO = fin * CLKFB_DIV / CLKI_DIV * CLKOP_DIV
    function real vco_period(input real period_in);
        vco_period = period_in * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    endfunction

    task automatic run_output(input integer which, input integer div,
                              input integer cphase, input integer fphase);
        real half;
        real offset;
        begin
            wait (ref_edges > 2 && !RST);
            half   = vco_period(ref_period) * div / 2.0;
            offset = vco_period(ref_period) * (cphase - CLKOP_CPHASE)
                   + vco_period(ref_period) * (fphase - CLKOP_FPHASE) / 8.0;
            while (offset < 0) offset = offset + 2.0 * half;
            #(offset);
            forever begin
                case (which)
                    0: CLKOP  = 1; 1: CLKOS  = 1; 2: CLKOS2 = 1; default: CLKOS3 = 1;
                endcase
                #(half);
                case (which)
                    0: CLKOP  = 0; 1: CLKOS  = 0; 2: CLKOS2 = 0; default: CLKOS3 = 0;
                endcase
                #(half);
            end
        end
    endtask

    initial run_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    initial if (CLKOS_ENABLE  == "ENABLED") run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    // lock after a settling delay, dropped while reset or reference stops
    initial begin
        wait (ref_edges > 8 && !RST);
        LOCK = 1;
    end

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;
endmodule
