# gmunden-pat build and check targets

SHELL  := /bin/bash
TOP    := gmunden_top
DEVICE := --85k --package CABGA381
SPEED  ?= 8
SEEDS  ?= 6 8 7 2
LPF    := constraints/gmunden.lpf
RTL    := $(sort $(shell find rtl -name '*.v'))
STAGE  := python3 flow/stage.py

.PHONY: all test lint synth pack model faults ooc fourstate release results clean

all: test

test:
	python3 flow/run_checks.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY \
	    --timing --timescale 1ns/1ps -Isim/ecp5 --top-module $(TOP) \
	    flow/lint.vlt $(RTL) sim/ecp5/*.v

# Synthesize the whole design and report resources per unit
synth: build/synth/gmunden.json
build/synth/gmunden.json: $(RTL) flow/synth.ys
	@mkdir -p build/synth
	$(STAGE) --stamp build/synth/.stamp --inputs 'rtl/**/*.v' flow/synth.ys \
	    --outputs build/synth/gmunden.json build/synth/stat.txt -- \
	    yosys -q -l build/synth/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); script flow/synth.ys"
	python3 flow/unit_stats.py build/synth/stat.txt > build/synth/units.txt
	cat build/synth/units.txt

# Clock crossings of the synthesized design, ROUTED=<report.json> adds the routed bounds
.PHONY: crossings
crossings:
	python3 flow/crossings.py $(if $(NETLIST),--netlist $(NETLIST)) $(if $(ROUTED),--routed $(ROUTED))

# Pack for the device with the real pins, then check the floorplan sites
pack: build/synth/gmunden.json
	@mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json build/synth/gmunden.json --lpf $(LPF) \
	    --pack-only --log build/pack/nextpnr.log
	python3 flow/check_pins.py $(LPF)
	python3 flow/pin_plan.py --netlist build/synth/gmunden.json $(LPF)
	for grade in 7 8; do FLOORPLAN_GRADE=$$grade nextpnr-ecp5 $(DEVICE) --speed $$grade \
	    --json build/synth/gmunden.json --lpf $(LPF) --pre-place flow/floorplan.py \
	    --pre-place flow/floorplan_check.py --log build/pack/floorplan-grade$$grade.log -q || exit 1; done

# Full place and route, seeds side by side (outside CI)
pnr: build/synth/gmunden.json flow/floorplan.py flow/route_settings.py
	bash flow/pnr.sh $(SPEED) $(SEEDS)

# Four-state run of the top level in Icarus, RUN_US=260 for the release
fourstate:
	$(MAKE) -C tests/fourstate

# Line coverage of the RTL over every testbench scenario (outside CI)
coverage:
	$(MAKE) -C tests/tb coverage COVERAGE=1 SIM_JOBS=9

# Smoke scenario on the synthesized netlist (outside CI)
# The bidirectional pads become a plain tristate model, which Verilator takes
# where it refuses the Yosys pad model.
netlist: build/synth/gmunden.json
	@mkdir -p build/netlist
	yosys -q -p "read_json build/synth/gmunden.json; chtype -map TRELLIS_IO netlist_pad; \
	    setparam -unset DIR t:netlist_pad; write_verilog -noattr build/netlist/gmunden.v"
	python3 flow/netlist_cells.py build/netlist/cells.v
	$(MAKE) -C tests/tb run NETLIST=1 S=smoke

# Release checks on top of CI, side by side, each with its log and exit status
# in the release folder. Every part runs even when another fails, and the
# summary judges them all. A grade-7 release also places and routes grade 8
# with the same RTL and its own seeds.
RELEASE_DIR  := build/release
GRADE8_SEEDS ?= 6 8 7 2
COMMITTED    := $(firstword $(SEEDS))
RELEASE_PNR  := pnr-grade$(SPEED) $(if $(filter-out 8,$(SPEED)),pnr-grade8)
RELEASE_PARTS := $(RELEASE_PNR) coverage netlist rates stall fourstate-long
RELEASE_ALL  := $(RELEASE_PARTS) crossings handoff
.PHONY: rates stall fourstate-long $(addprefix release-,$(RELEASE_ALL))

# Run a part: $(call part,name,commands)
part = { $(2); } > $(RELEASE_DIR)/$(1).log 2>&1; echo $$? > $(RELEASE_DIR)/$(1).status; \
	echo "release: $(1) ended with exit status $$(cat $(RELEASE_DIR)/$(1).status)"

release: build/synth/gmunden.json
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	$(MAKE) -k -j$(words $(RELEASE_PARTS)) $(addprefix release-,$(RELEASE_PARTS))
	$(MAKE) release-crossings
	$(MAKE) release-handoff
	python3 flow/release_verdict.py summary $(RELEASE_DIR) $(RELEASE_ALL) --out $(RELEASE_DIR)/summary.txt

release-pnr-grade$(SPEED): PNR_SEEDS = $(SEEDS)
release-pnr-grade8: PNR_SEEDS ?= $(GRADE8_SEEDS)
$(addprefix release-,$(RELEASE_PNR)): release-pnr-grade%:
	@$(call part,pnr-grade$*,bash flow/pnr.sh $* $(PNR_SEEDS); \
	    python3 flow/release_verdict.py pnr build/pnr/grade$* $(PNR_SEEDS) --speed $* --lpf $(LPF))

release-coverage release-netlist release-rates release-stall release-fourstate-long: release-%:
	@$(call part,$*,$(MAKE) $*)

# Routed crossing bounds of the committed seed of the release grade
release-crossings:
	@$(call part,crossings,python3 flow/crossings.py \
	    --routed build/pnr/grade$(SPEED)/seed$(COMMITTED)/report.json --json $(RELEASE_DIR)/crossings.json)

# Hand-off tables of doc/clocks.rst and doc/floorplan.rst from this run
release-handoff:
	@$(call part,handoff,python3 flow/handoff.py extract --pnr build/pnr/grade$(SPEED) --seeds $(SEEDS) \
	    --speed $(SPEED) --crossings $(RELEASE_DIR)/crossings.json --out $(RELEASE_DIR)/figures.json && \
	    python3 flow/handoff.py write --figures $(RELEASE_DIR)/figures.json)

# Rate run at the default pulse period (outside CI)
rates:
	$(MAKE) -C tests/tb rates

# The 100 ms host stalls on the frame path (outside CI)
stall:
	$(MAKE) -C tests/framepath stall

fourstate-long:
	$(MAKE) -C tests/fourstate RUN_US=260

# Model-check the frame ring (outside CI)
model:
	$(MAKE) -C murphi

# Planted-fault check
faults:
	python3 faults/plant.py run

# Rebuild every recorded result from committed files
results: test synth pnr model release
