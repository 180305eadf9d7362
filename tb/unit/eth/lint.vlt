`verilator_config
// primitive models are checked with the whole design, not here
lint_off -rule DECLFILENAME -file "*tb/prims/ecp5_sim.v"
lint_off -rule DECLFILENAME -file "*tb/prims/ecp5_dp16kd_sim.v"
// outputs left open on purpose: status of one-way crossings and unused FIFO reports
lint_off -rule PINCONNECTEMPTY -file "*rtl/fmi_*.v"
// the block RAM model keeps every parameter and pin of the real cell
lint_off -rule UNUSEDPARAM -file "*tb/prims/ecp5_dp16kd_sim.v"
lint_off -rule UNUSEDSIGNAL -file "*tb/prims/ecp5_dp16kd_sim.v"
