# Out-of-context synthesis of the beamformer with its trace banks, delay unit removed
read_verilog ../../../rtl/engine/mux_add.v ../../../rtl/engine/engine_element.v
read_verilog ../../../rtl/engine/square.v ../../../rtl/engine/adder_tree.v
read_verilog ../../../rtl/engine/lane_sums.v ../../../rtl/engine/beamformer.v
read_verilog ../../../rtl/cond/trace_banks.v engine_banks.v
read_verilog -lib <<EOT
module delay_unit (
    input clk, input rst, input [18:0] pitch, input signed [12:0] offset,
    input frame_start, output frame_ready, input setup_start, input [6:0] setup_line,
    output setup_busy, input run_start, output d_valid, output d_first, output d_last,
    output [6:0] d_line, output [128*14-1:0] d_delay);
endmodule
EOT
hierarchy -top engine_banks
proc
flatten

# Turn the delay unit connections into ports, as in ooc.ys
delete engine_banks/engine.delays
expose -input w:engine.d_delay w:engine.d_valid w:engine.d_first w:engine.d_last
expose -input w:engine.d_line w:engine.frame_ready w:engine.setup_busy
expose w:engine.frame_start w:engine.setup_start w:engine.setup_line w:engine.run_start

synth_ecp5 -nowidelut -top engine_banks -json ../../../build/engine/synth/engine_banks.json
tee -o ../../../build/engine/synth/stat_banks.txt stat
