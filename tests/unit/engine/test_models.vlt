`verilator_config
// Test models are not synthesized
lint_off -file "*sim/ecp5/CCU2C.v"
lint_off -file "*delay_unit_model.v"
lint_off -file "*sim/ecp5/MULT18X18D.v"
