`verilator_config
lint_off -rule DECLFILENAME -file "*ecp5_sim.v"
lint_off -rule UNUSEDSIGNAL -file "*ecp5_sim.v"
lint_off -rule UNDRIVEN -file "*ecp5_sim.v"
