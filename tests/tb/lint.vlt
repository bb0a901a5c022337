`verilator_config
// The design and the primitive models are linted with their own settings
lint_off -file "*/rtl/*"
lint_off -file "*/sim/ecp5/*"
