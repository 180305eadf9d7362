// ============================================================================
// sram_loop.vh : SRAM read return paths and calibration checks
// ============================================================================

    // ------------------------------------------------------ return paths ----
    // Read data pass a delay of the bench on their way back to the pins, set
    // at the start (+read_delay_a, +read_delay_b in ps) and raised by a loop
    // drift event. Write data pass straight through.
    integer read_delay_a = 0;
    integer read_delay_b = 0;

    initial begin
        if ($value$plusargs("read_delay_a=%d", read_delay_a)) ;
        if ($value$plusargs("read_delay_b=%d", read_delay_b)) ;
    end

    wire        sram_a_drives = bank_a.drive_on && sram_a_oe_n === 1'b0;
    wire        sram_b_drives = bank_b.drive_on && sram_b_oe_n === 1'b0;
    wire [71:0] sram_a_late, sram_b_late;
    wire        sram_a_late_on, sram_b_late_on;

    sram_return return_a (
        .value      (bank_a.drive_value),
        .driving    (sram_a_drives),
        .delay      (read_delay_a),
        .late_value (sram_a_late),
        .late_on    (sram_a_late_on)
    );

    sram_return return_b (
        .value      (bank_b.drive_value),
        .driving    (sram_b_drives),
        .delay      (read_delay_b),
        .late_value (sram_b_late),
        .late_on    (sram_b_late_on)
    );

    assign sram_a_dq  = sram_a_late_on ? sram_a_late : {72{1'bz}};
    assign sram_b_dq  = sram_b_late_on ? sram_b_late : {72{1'bz}};
    assign sram_a_far = sram_a_drives ? {72{1'bz}} : sram_a_dq;
    assign sram_b_far = sram_b_drives ? {72{1'bz}} : sram_b_dq;

    // loop drift in 25 ps steps, one a microsecond unless the event sets
    // the spacing in ns
    reg     drift_request = 1'b0;
    integer drift_banks   = 0;
    integer drift_ps      = 0;
    integer drift_step_ns = 0;
    integer drift_moved;

    always @(posedge drift_request) begin
        drift_request = 1'b0;
        if (drift_step_ns <= 0)
            drift_step_ns = 1000;
        $display("NOTE loop drift of %0d ps on banks %0d from %0t, 25 ps every %0d ns", drift_ps,
                 drift_banks, $time, drift_step_ns);
        for (drift_moved = 0; drift_moved < drift_ps; drift_moved = drift_moved + 25) begin
            #(drift_step_ns * 1000);
            if (drift_banks & 1) read_delay_a = read_delay_a + 25;
            if (drift_banks & 2) read_delay_b = read_delay_b + 25;
        end
        $display("NOTE loop drift ended at %0t", $time);
    end

    // ----------------------------------------------- calibration results ----
    // The period check runs only in a build that shortens the period.
`ifdef RECALIBRATION_CYCLES
`define CAPTURE_PERIOD `RECALIBRATION_CYCLES
`else
`define CAPTURE_PERIOD 0
`endif

    capture_check #(
        .NAME   ("a"),
        .START  (`CAPTURE_PHASE_A),
        .PERIOD (`CAPTURE_PERIOD)
    ) capture_a (
        .clk           (clk_core),
        .done          (`CAPTURE_BANKS.half_a.bank.calibration_done),
        .fail          (`CAPTURE_BANKS.half_a.bank.calibration_fail),
        .run           (`CAPTURE_BANKS.half_a.bank.calibration_run),
        .step          (`CAPTURE_BANKS.half_a.bank.calibration_step),
        .count_restart (`CAPTURE_BANKS.half_a.bank.count_restart),
        .pll_steps     (clocks.core_pll.steps_taken[2]),
        .loop_shift    (`SRAM_LOOP_SHIFT_A + read_delay_a),
        .idle          (`CAPTURE_BANKS.half_a.bank.calibration_state == 3'd0),
        .sweeping      (`CAPTURE_BANKS.half_a.bank.sweeping),
        .position      (`CAPTURE_BANKS.half_a.bank.position),
        .quiet         (`CAPTURE_BANKS.half_a.bank.req_valid == 2'b00),
        .load_mode     (`CAPTURE_BANKS.half_a.bank.load_mode),
        .reset         (`CAPTURE_BANKS.half_a.bank.rst),
        .stamp         (host.cycle)
    );

    capture_check #(
        .NAME   ("b"),
        .START  (`CAPTURE_PHASE_B),
        .PERIOD (`CAPTURE_PERIOD)
    ) capture_b (
        .clk           (clk_core),
        .done          (`CAPTURE_BANKS.half_b.bank.calibration_done),
        .fail          (`CAPTURE_BANKS.half_b.bank.calibration_fail),
        .run           (`CAPTURE_BANKS.half_b.bank.calibration_run),
        .step          (`CAPTURE_BANKS.half_b.bank.calibration_step),
        .count_restart (`CAPTURE_BANKS.half_b.bank.count_restart),
        .pll_steps     (clocks.core_pll.steps_taken[3]),
        .loop_shift    (`SRAM_LOOP_SHIFT_B + read_delay_b),
        .idle          (`CAPTURE_BANKS.half_b.bank.calibration_state == 3'd0),
        .sweeping      (`CAPTURE_BANKS.half_b.bank.sweeping),
        .position      (`CAPTURE_BANKS.half_b.bank.position),
        .quiet         (`CAPTURE_BANKS.half_b.bank.req_valid == 2'b00),
        .load_mode     (`CAPTURE_BANKS.half_b.bank.load_mode),
        .reset         (`CAPTURE_BANKS.half_b.bank.rst),
        .stamp         (host.cycle)
    );
