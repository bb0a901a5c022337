`verilator_config
// primitive models keep every vendor parameter, used or not
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/*"
