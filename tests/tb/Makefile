# Top-level testbench

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/tb
CASES   := $(ROOT)/tests/cases/tb
THREADS ?= 1
JOBS    ?= 4

# EXCLUDE leaves RTL files out and EXTRA adds sources, for netlist runs
EXCLUDE ?=
EXTRA   ?=
RTL     := $(filter-out $(EXCLUDE),$(sort $(shell find $(ROOT)/rtl -name '*.v'))) $(EXTRA)
MODELS  := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
BENCH   := $(addprefix $(ROOT)/tests/tb/,tb_top.sv fe_board.sv usb_host.sv sdram_model.sv)

# SET overrides scenario settings, for example SET="sdram_tco_ps=5500 sdram_board_ps=800"
SET     ?=
SIM     := $(BUILD)/sim/Vtb_top
RUN     := python3 $(ROOT)/tests/tb/run.py --binary $(SIM) --build $(BUILD) $(addprefix --set ,$(SET))

CI_SCENARIOS   := smoke faults
LONG_SCENARIOS := resets random_writes replug safety stall

.PHONY: ci all run build lint clean

ci: build
	$(RUN) --corrupt smoke $(addprefix $(CASES)/,$(addsuffix .scn,$(CI_SCENARIOS)))

all: build
	$(RUN) --corrupt smoke $(addprefix $(CASES)/,$(addsuffix .scn,$(CI_SCENARIOS) $(LONG_SCENARIOS)))

# One scenario: make run S=resets
run: build
	$(RUN) $(CASES)/$(S).scn

build: $(SIM)

$(SIM): $(BENCH) $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/sim
	@echo "verilator: building the testbench with $(words $(RTL)) RTL files"
	@start=$$(date +%s); \
	verilator --binary --timing --threads $(THREADS) -timescale 1ns/1ps -O2 -j $(JOBS) \
	    -Wno-fatal -Wno-lint -Wno-style --top-module tb_top --Mdir $(BUILD)/sim \
	    -I$(ROOT)/sim/ecp5 $(BENCH) $(RTL) $(MODELS) > $(BUILD)/sim/build.log 2>&1 \
	    || { tail -30 $(BUILD)/sim/build.log; exit 1; }; \
	echo "verilator: built in $$(( $$(date +%s) - start )) s"

lint:
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-PROCASSINIT -timescale 1ns/1ps \
	    --top-module tb_top -I$(ROOT)/sim/ecp5 $(ROOT)/tests/tb/lint.vlt $(BENCH) $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/runs
