# Frame buffer unit tests

ROOT   := ../../..
BUILD  ?= $(ROOT)/build/sdram/tb
RTL    := $(sort $(wildcard $(ROOT)/rtl/common/*.v)) $(sort $(wildcard $(ROOT)/rtl/sdram/*.v))
PRIMS  := $(addprefix $(ROOT)/sim/ecp5/,ODDRX1F.v IDDRX1F.v BB.v DP16KD.v)
TB     := tb_frame_buffer.sv sdram_model.sv
TESTS  := stream stall short_bursts core_reset sdram_reset usb_reset \
          cx_core_reset_tail cx_sdram_reset_mid_frame cx_sdram_then_core cx_usb_reset_in_burst \
          cx_abandon_with_request
LIMIT  ?= 240

.PHONY: all clean
all: $(BUILD)/obj/tb_frame_buffer
	@pass=0; fail=0; \
	for t in $(TESTS); do \
		echo "running $$t"; \
		timeout $(LIMIT) $< +test=$$t > $(BUILD)/$$t.log 2>&1; rc=$$?; \
		grep -E '^(FAIL|test )' $(BUILD)/$$t.log | grep -v ': start$$'; \
		if [ $$rc -eq 0 ] && grep -q "^PASS $$t$$" $(BUILD)/$$t.log; then pass=$$((pass + 1)); \
		else echo "$$t: FAILED (exit $$rc)"; fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

$(BUILD)/obj/tb_frame_buffer: $(TB) $(RTL) $(PRIMS)
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/obj \
	    -o tb_frame_buffer --top-module tb_frame_buffer $(TB) $(RTL) $(PRIMS)

clean:
	rm -rf $(BUILD)

# Out-of-context synthesis and timing, outside CI
OOC  := $(ROOT)/build/sdram/ooc
FREQ ?= 180
SEED ?= 1
.PHONY: ooc
ooc:
	@mkdir -p $(OOC)
	@echo "synthesizing frame_buffer with its pin registers"
	yosys -q -l $(OOC)/buffer_synth.log -p "read_verilog $(RTL)" \
	    -p "synth_ecp5 -nowidelut -top frame_buffer" -p "tee -q -o $(OOC)/buffer_stat.txt stat"
	@echo "synthesizing frame_ring for timing"
	yosys -q -l $(OOC)/ring_synth.log -p "read_verilog $(RTL)" \
	    -p "synth_ecp5 -nowidelut -top frame_ring" -p "tee -q -o $(OOC)/ring_stat.txt stat" \
	    -p "write_json $(OOC)/ring.json"
	@echo "placing and routing frame_ring at $(FREQ) MHz, seed $(SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	    --json $(OOC)/ring.json --freq $(FREQ) --seed $(SEED) --log $(OOC)/ring_pnr.log \
	    --report $(OOC)/ring_report.json
	@grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" $(OOC)/ring_pnr.log | tail -12
