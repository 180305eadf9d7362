// ============================================================================
// sram_capture.sv : SRAM read return delay and calibration check
// ============================================================================

`timescale 1ps/1ps

// ------------------------------------------------------------ return path ----
// The delay may change while reads are in flight. It is only ever raised,
// because a step down would leave changes queued behind an older one.
module sram_return (
    input      [71:0] value,
    input             driving,
    input      [31:0] delay,
    output reg [71:0] late_value = 72'd0,
    output reg        late_on    = 1'b0
);

    localparam SLOTS = 64;

    reg [71:0] slot_word [0:SLOTS-1];
    reg        slot_on   [0:SLOTS-1];
    time       slot_due  [0:SLOTS-1];
    integer    head = 0;
    integer    tail = 0;

    event queued;

    // straight through while there is no delay and nothing queued
    always @(value or driving)
        if (delay == 0 && head == tail) begin
            late_value = value;
            late_on    = driving;
        end else begin
            slot_word[tail % SLOTS] = value;
            slot_on[tail % SLOTS]   = driving;
            slot_due[tail % SLOTS]  = $time + delay;
            tail = tail + 1;
            -> queued;
        end

    initial forever begin
        @(queued);
        while (head != tail) begin
            if (slot_due[head % SLOTS] > $time)
                #(slot_due[head % SLOTS] - $time);
            late_value = slot_word[head % SLOTS];
            late_on    = slot_on[head % SLOTS];
            head = head + 1;
        end
    end

endmodule

// --------------------------------------------------- calibration result ----
module capture_check #(
    parameter NAME  = "a",
    parameter START = 234
) (
    input               clk,
    input               done,
    input               fail,
    input        [6:0]  run,
    input        [5:0]  step,
    input               count_restart,
    input signed [31:0] pll_steps,
    input signed [31:0] loop_shift
);

    // The read window of the capture edge runs from -1.052 to +3.097 ns
    // around the core edge at the nominal loop. The SRAM model widens its
    // invalid window by the IDDRX1F setup and hold, which the cell model
    // checks again, so the bench sees -0.699 to +2.882 ns, 15.3 steps.
    localparam real CENTRE   = 1091.5;
    localparam real STEP     = 234.375;
    localparam      RUN_LOW  = 15;
    localparam      RUN_HIGH = 16;

    integer errors       = 0;
    integer calibrations = 0;
    integer base         = 0;
    integer checked_loop = 0;
    reg     done_before  = 1'b0;

    integer taken;
    integer phase;
    integer expected;
    integer offset;
    integer counted;

    function integer wrap64(input integer value);
        wrap64 = ((value % 64) + 64) % 64;
    endfunction

    task report(input string what);
        begin
            $display("ERROR %0t calibration of bank %0s: %0s", $time, NAME, what);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk) begin
        taken = pll_steps;
        if (count_restart)
            base = taken;

        done_before <= done;
        if (done && !done_before) begin
            calibrations = calibrations + 1;
            checked_loop = loop_shift;
            phase    = wrap64(taken);
            expected = wrap64($rtoi($floor((CENTRE + checked_loop - START) / STEP + 0.5)));
            offset   = wrap64(phase - expected);
            if (offset >= 32)
                offset = offset - 64;
            counted  = wrap64(taken - base);
            $display("NOTE calibration %0s run %0d step %0d phase %0d expected %0d loop %0d",
                     NAME, run, step, phase, expected, checked_loop);

            if (fail)
                report($sformatf("failed, longest run %0d positions, below 7", run));
            else if (run == 7'd64)
                report("every position passed, so the capture clock never moved");
            else if (run < RUN_LOW || run > RUN_HIGH)
                report($sformatf("run of %0d positions, expected %0d to %0d", run, RUN_LOW,
                                 RUN_HIGH));
            else if (phase == 0)
                report("phase left at the start phase");
            else if (offset > 1 || offset < -1)
                report($sformatf("phase %0d steps, expected %0d for a loop shift of %0d ps",
                                 phase, expected, checked_loop));
            if (step != counted[5:0])
                report($sformatf("step %0d, but the PLL took %0d since the count restarted",
                                 step, counted));
        end
    end

    // called at the end of a case
    task finish;
        begin
            if (calibrations == 0)
                report("none finished");
            else if (loop_shift != checked_loop)
                report($sformatf("none since the loop shift moved from %0d to %0d ps",
                                 checked_loop, loop_shift));
        end
    endtask

endmodule
