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
    parameter NAME       = "a",
    parameter START      = 234,
    parameter PERIOD     = 0,
    parameter QUIET_WAIT = 65536
) (
    input               clk,
    input               done,
    input               fail,
    input        [6:0]  run,
    input        [5:0]  step,
    input               count_restart,
    input signed [31:0] pll_steps,
    input signed [31:0] loop_shift,
    input               idle,
    input               sweeping,
    input        [5:0]  position,
    input               quiet,
    input               load_mode,
    input               reset,
    input        [63:0] stamp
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
    integer moved;
    integer required;
    integer phase_before    = 0;
    integer expected_before = 0;

    // loop and phase at each sweep position
    integer loop_at  [0:63];
    integer phase_at [0:63];
    integer position_found;
    integer slack;
    integer k;

    initial
        for (k = 0; k < 64; k = k + 1) begin
            loop_at[k]  = 0;
            phase_at[k] = -1;
        end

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

        if (sweeping) begin
            loop_at[position]  = loop_shift;
            phase_at[position] = wrap64(taken);
        end

        // The loop is taken as it was when the sweep tested the phase that
        // was kept, because a drift goes on through the sweep.
        done_before <= done;
        if (done && !done_before) begin
            calibrations = calibrations + 1;
            phase    = wrap64(taken);
            position_found = -1;
            for (k = 0; k < 64; k = k + 1)
                if (position_found < 0 && phase_at[k] == phase)
                    position_found = k;
            checked_loop = position_found < 0 ? loop_shift : loop_at[position_found];

            // A loop that moved during the sweep moves the far end of the
            // run, by up to one position for each phase step it moved.
            slack = $rtoi($ceil((loop_at[63] - loop_at[0]) / STEP));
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
            else if (run < RUN_LOW - slack || run > RUN_HIGH + slack)
                report($sformatf("run of %0d positions, expected %0d to %0d", run,
                                 RUN_LOW - slack, RUN_HIGH + slack));
            else if (phase == 0)
                report("phase left at the start phase");
            else if (offset > 1 || offset < -1)
                report($sformatf("phase %0d steps, expected %0d for a loop shift of %0d ps",
                                 phase, expected, checked_loop));
            if (step != counted[5:0])
                report($sformatf("step %0d, but the PLL took %0d since the count restarted",
                                 step, counted));

            // movement since the last calibration against the drift
            moved    = wrap64(phase - phase_before);
            required = wrap64(expected - expected_before);
            if (moved >= 32)
                moved = moved - 64;
            if (required >= 32)
                required = required - 64;
            if (calibrations > 1 && !fail && (moved - required > 1 || required - moved > 1))
                report($sformatf("phase moved %0d steps, the loop asked for %0d", moved,
                                 required));
            phase_before    = phase;
            expected_before = expected;
        end
    end

    // ------------------------------------------------ periodic calibration ----
    // With PERIOD set, every calibration start is checked against the rule of
    // the period timer. The timer restarts at each start, the calibration
    // falls due PERIOD cycles later and starts after the first cycle of search
    // mode in which neither lane asks for a line, after QUIET_WAIT more cycles
    // at the latest, and at once when load mode ends.
    integer since        = -1;
    integer periodic     = 0;
    integer wanted_count = 0;
    reg     idle_before  = 1'b1;
    reg     load_before  = 1'b0;
    reg     due_before   = 1'b0;
    reg     entry_before = 1'b0;
    reg     reset_seen   = 1'b1;
    reg     late_seen    = 1'b0;
    reg     started;
    reg     due;

    initial
        if ($value$plusargs("periodic_calibrations=%d", wanted_count)) ;

    always @(posedge clk)
        if (PERIOD != 0) begin
            if (since >= 0)
                since = since + 1;
            started = idle_before && !idle;

            if (started) begin
                if (due_before) begin
                    periodic = periodic + 1;
                    $display("NOTE calibration %0s periodic start %0d after %0d cycles", NAME,
                             stamp, since);
                end else if (!(entry_before || reset_seen))
                    report($sformatf("started %0d cycles after the last, before it fell due",
                                     since));
                since      = 0;
                reset_seen = 1'b0;
                late_seen  = 1'b0;
            end else if (due_before && !late_seen) begin
                report($sformatf("due %0d cycles after the last start, but not started",
                                 since - 1));
                late_seen = 1'b1;
            end

            due = since >= PERIOD && idle && !load_mode && !reset &&
                  (quiet || load_before || since >= PERIOD + QUIET_WAIT);
            if (reset)
                reset_seen = 1'b1;
            due_before   = due;
            entry_before = load_mode && !load_before;
            load_before  = load_mode;
            idle_before  = idle;
        end

    // called at the end of a case
    task finish;
        begin
            if (calibrations == 0)
                report("none finished");
            else if (loop_shift != checked_loop)
                report($sformatf("none since the loop shift moved from %0d to %0d ps",
                                 checked_loop, loop_shift));
            if (periodic < wanted_count)
                report($sformatf("%0d periodic calibrations, the case needs %0d", periodic,
                                 wanted_count));
        end
    endtask

endmodule
