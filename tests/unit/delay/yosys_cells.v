// ECP5 carry cell model from the Yosys installation
`include "common_sim.vh"
`include "ccu2c_sim.vh"
