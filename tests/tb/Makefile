# Top-level testbench

ROOT    := $(abspath ../..)
CASES   := $(ROOT)/tests/cases/tb
THREADS ?= 1
JOBS    ?= 4
# The testbench's delays are computed at run time and never zero, so the #0
# scheduling that Verilator 5.046 adds for them is switched off; the model's
# own code is compiled with -O2 instead of Verilator's default -Os.
SIM_OPT ?= --no-sched-zero-delay -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2
# simulations side by side
SIM_JOBS ?= 7

# COVERAGE=1 builds a line-coverage testbench, NETLIST=1 one around the
# synthesized netlist, each in its own folder
COVERAGE ?= 0
NETLIST  ?= 0
VFLAGS   :=
RTL      := $(sort $(shell find $(ROOT)/rtl -name '*.v'))
MODELS   := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
INCLUDE  := $(ROOT)/sim/ecp5
BUILD    := $(ROOT)/build/tb
ifeq ($(COVERAGE),1)
BUILD    := $(ROOT)/build/tb_coverage
VFLAGS   := --coverage-line
endif

# The netlist runs on the project's primitive models and on the logic-cell
# models cut from the installed Yosys (flow/netlist_cells.py)
ifeq ($(NETLIST),1)
BUILD    := $(ROOT)/build/tb_netlist
RTL      := $(ROOT)/build/netlist/gmunden.v $(ROOT)/build/netlist/cells.v $(ROOT)/tests/tb/netlist_pad.v
endif
BENCH   := $(addprefix $(ROOT)/tests/tb/,tb_top.sv fe_board.sv usb_host.sv sdram_model.sv)

# The ready probe reads signals of gmunden_top by name, which the netlist does not keep
PROBES  := $(if $(filter 1,$(NETLIST)),,+define+CAL_PROBE)

# A second testbench with the read calibration bypassed, its delay held at
# gmunden_top's static tap
BYPASS_BUILD := $(ROOT)/build/tb_bypass
BYPASS_SIM   := $(BYPASS_BUILD)/sim/Vtb_top

# SET overrides scenario settings, for example SET="sdram_tco_ps=5500 sdram_board_ps=800"
SET     ?=
SIM     := $(BUILD)/sim/Vtb_top
RUN     := python3 $(ROOT)/tests/tb/run.py --binary $(SIM) --bypass-binary $(BYPASS_SIM) --build $(BUILD) \
           --jobs $(SIM_JOBS) $(addprefix --set ,$(SET)) $(if $(filter 1,$(COVERAGE)),--coverage)

CI_SCENARIOS   := smoke faults resets_short resets_short_core slot_writes cal_early cal_late cal_fail bridge_txe
LONG_SCENARIOS := resets random_writes replug safety stall bridge_window cal_edge cal_reset
COVERAGE_SCENARIOS ?= $(LONG_SCENARIOS)

# Scenarios on the bypassed build, outside CI and coverage
BYPASS_SCENARIOS := cal_bypass cal_bypass_early

.PHONY: ci all run build build-bypass lint clean coverage rates

ci: build
	$(RUN) --corrupt smoke $(addprefix $(CASES)/,$(addsuffix .scn,$(CI_SCENARIOS)))

all: build build-bypass
	$(RUN) --corrupt smoke $(addprefix $(CASES)/,$(addsuffix .scn,$(CI_SCENARIOS) $(LONG_SCENARIOS) $(BYPASS_SCENARIOS)))

# Line coverage of every scenario: make coverage COVERAGE=1
coverage: build
	rm -rf $(BUILD)/runs
	$(RUN) $(addprefix $(CASES)/,$(addsuffix .scn,$(CI_SCENARIOS) $(COVERAGE_SCENARIOS))); \
	runs=$$?; \
	python3 $(ROOT)/tests/tb/coverage.py $(BUILD)/runs --report $(BUILD)/coverage.txt && [ $$runs -eq 0 ]

# One scenario: make run S=resets
run: build $(if $(filter $(S),$(BYPASS_SCENARIOS)),build-bypass)
	$(RUN) $(CASES)/$(S).scn

# Full-length rate run at the default pulse period (outside CI); it has its
# own build because the engine probe reads signals inside the design
RATES_BUILD := $(ROOT)/build/tb_rates
RATES_CASE  ?= rates

rates:
	$(MAKE) build BUILD=$(RATES_BUILD) VFLAGS=+define+ENGINE_PROBE
	python3 $(ROOT)/tests/tb/run.py --binary $(RATES_BUILD)/sim/Vtb_top --build $(RATES_BUILD) \
	    $(addprefix --set ,$(SET)) $(CASES)/$(RATES_CASE).scn; \
	runs=$$?; \
	python3 $(ROOT)/tests/tb/rates.py $(RATES_BUILD)/runs/$(RATES_CASE) && [ $$runs -eq 0 ]

build: $(SIM)

build-bypass:
	$(MAKE) build BUILD=$(BYPASS_BUILD) VFLAGS=+define+SDRAM_BYPASS

$(SIM): $(BENCH) $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/sim
	@echo "verilator: building the testbench with $(words $(RTL)) RTL files"
	@start=$$(date +%s); \
	verilator --binary --timing --threads $(THREADS) -timescale 1ns/1ps -O2 -j $(JOBS) $(SIM_OPT) $(VFLAGS) $(PROBES) \
	    -Wno-fatal -Wno-lint -Wno-style --top-module tb_top --Mdir $(BUILD)/sim \
	    -I$(INCLUDE) $(BENCH) $(RTL) $(MODELS) > $(BUILD)/sim/build.log 2>&1 \
	    || { tail -30 $(BUILD)/sim/build.log; exit 1; }; \
	echo "verilator: built in $$(( $$(date +%s) - start )) s"

lint:
	verilator --lint-only -Wall --timing -Wno-DECLFILENAME -Wno-PROCASSINIT -timescale 1ns/1ps \
	    --top-module tb_top -I$(ROOT)/sim/ecp5 $(ROOT)/tests/tb/lint.vlt $(BENCH) $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/runs
