`verilator_config
lint_off -rule ZERODLY -file "*ecp5_sim.v"
lint_off -file "*ecp5_sim.v"
lint_off -file "*dp16kd_model.v"
