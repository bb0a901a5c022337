# Prove mux_add on the Yosys cell model, odd and even widths, both carry-ins
read_verilog yosys_cells.v
read_verilog ../../../rtl/engine/mux_add.v mux_add_reference.v
chparam -set WIDTH 13 -set CARRY_IN 1 mux_add mux_add_reference
hierarchy -check
proc
flatten
miter -equiv -flatten -make_assert mux_add mux_add_reference miter_odd
hierarchy -top miter_odd
sat -verify -prove-asserts miter_odd
design -reset

read_verilog yosys_cells.v
read_verilog ../../../rtl/engine/mux_add.v mux_add_reference.v
chparam -set WIDTH 12 -set CARRY_IN 0 mux_add mux_add_reference
hierarchy -check
proc
flatten
miter -equiv -flatten -make_assert mux_add mux_add_reference miter_even
hierarchy -top miter_even
sat -verify -prove-asserts miter_even
