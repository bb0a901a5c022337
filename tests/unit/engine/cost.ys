# Beamformer cost by part, with the delay unit removed as in ooc.ys
read_verilog ../../../rtl/engine/mux_add.v ../../../rtl/engine/engine_element.v
read_verilog ../../../rtl/engine/square.v ../../../rtl/engine/adder_tree.v
read_verilog ../../../rtl/engine/lane_sums.v ../../../rtl/engine/beamformer.v
read_verilog -lib <<EOT
module delay_unit (
    input clk, input rst, input [18:0] pitch, input signed [12:0] offset,
    input frame_start, output frame_ready, input setup_start, input [6:0] setup_line,
    output setup_busy, input run_start, output d_valid, output d_first, output d_last,
    output [6:0] d_line, output [128*14-1:0] d_delay);
endmodule
EOT
hierarchy -top beamformer

delete beamformer/delays
expose -input beamformer/d_delay beamformer/d_valid beamformer/d_first beamformer/d_last
expose -input beamformer/d_line beamformer/frame_ready beamformer/setup_busy
expose beamformer/frame_start beamformer/setup_start beamformer/setup_line beamformer/run_start

# Keep every module, as the full-design synthesis does
synth_ecp5 -nowidelut -noflatten -top beamformer
tee -q -o ../../../build/engine/cost/stat.txt stat
write_json ../../../build/engine/cost/parts.json
