# Prove the fast CCU2C model equal to the Yosys cell model
read_verilog yosys_cells.v
read_verilog ccu2c_pair.v
hierarchy -top ccu2c_pair
proc
flatten
rename ccu2c_pair gold
design -stash gold

read_verilog ../../../sim/ecp5/CCU2C.v ccu2c_pair.v
hierarchy -top ccu2c_pair
proc
flatten
rename ccu2c_pair gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
