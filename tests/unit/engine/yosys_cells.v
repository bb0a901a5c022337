// ECP5 cell models from the Yosys installation
`include "common_sim.vh"
`include "ccu2c_sim.vh"
