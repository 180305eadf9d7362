`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the whole design
// ============================================================================

// simulation models of the vendor primitives keep every vendor parameter
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"

// unused PLL, FIFO and status outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// reset control asserts the domain resets asynchronously and releases them
// through synchronizers, so these nets are used both ways by design
lint_off -rule SYNCASYNCNET -file "*rtl/fmi_reset.v"
lint_off -rule SYNCASYNCNET -file "*rtl/fmi_engine.v"
