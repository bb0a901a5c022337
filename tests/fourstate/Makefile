# Four-state run of the top level in Icarus

ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/fourstate
RTL    := $(sort $(shell find $(ROOT)/rtl -name '*.v'))
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
SIM    := $(BUILD)/tb_fourstate.vvp

# RUN_US=260 covers the SDRAM power-up wait, initialization and refresh
RUN_US ?= 30

.PHONY: all run planted

all: planted run
	@echo "fourstate: 2 passed, 0 failed"

$(SIM): tb_fourstate.v $(RTL) $(MODELS)
	@mkdir -p $(BUILD)
	@echo "fourstate: compiling $(words $(RTL)) RTL files with Icarus"
	iverilog -g2012 -o $@ -s tb_fourstate -I$(ROOT)/sim/ecp5 tb_fourstate.v $(RTL) $(MODELS)

# The run must fail once an unknown is forced onto the laser pin register
planted: $(SIM)
	@echo "fourstate: planted unknown, this run must fail"
	@if vvp -n $(SIM) +run_us=8 +plant > $(BUILD)/planted.log 2>&1; then \
	    cat $(BUILD)/planted.log; echo "fourstate: FAIL, the planted unknown was not seen"; exit 1; \
	fi
	@grep -q "unknown control or bus values after reset" $(BUILD)/planted.log \
	    || { cat $(BUILD)/planted.log; echo "fourstate: FAIL, the planted run did not finish"; exit 1; }
	@grep "fourstate:" $(BUILD)/planted.log | tail -2
	@echo "fourstate: planted unknown caught"

run: $(SIM)
	@echo "fourstate: $(RUN_US) us after power-up"
	vvp -n $(SIM) +run_us=$(RUN_US) | tee $(BUILD)/run.log
	@grep -q "fourstate: PASS" $(BUILD)/run.log
