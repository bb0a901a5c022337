# Host units: testbenches and timing

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/host
COMMON := $(wildcard $(ROOT)/rtl/common/*.v)
HOST  := $(ROOT)/rtl/host
STANDIN := $(ROOT)/tests/unit/host/ecp5_standin.v $(ROOT)/sim/ecp5/DELAYG.v

VERILATOR := verilator --binary --timing -timescale 1ns/1ps -O2 -j 2 \
             -Wno-fatal -Wno-lint -Wno-style

BRIDGE_SRC := $(HOST)/usb_pins.v $(HOST)/usb_link.v $(HOST)/usb_bridge.v
REG_SRC    := $(HOST)/reg_file.v
LASER_SRC  := $(HOST)/laser_seq.v $(HOST)/osc_monitor.v
RESET_SRC  := $(HOST)/reset_ctrl.v

BENCHES := tb_usb_bridge tb_reg_file tb_laser_seq tb_osc_monitor tb_reset_ctrl

SRC_tb_usb_bridge  := $(BRIDGE_SRC)
SRC_tb_reg_file    := $(REG_SRC)
SRC_tb_laser_seq   := $(LASER_SRC)
SRC_tb_osc_monitor := $(LASER_SRC)
SRC_tb_reset_ctrl  := $(RESET_SRC)

# runs: bench:plusargs, and the runs that must fail on a planted bad input
RUNS := tb_usb_bridge:+case=normal tb_usb_bridge:+case=reset tb_usb_bridge:+case=abort \
        tb_usb_bridge:+case=lengths tb_usb_bridge:+case=sent_reset tb_usb_bridge:+case=command \
        tb_usb_bridge:+case=flood tb_usb_bridge:+case=pattern+txe_low=1+frames=1 \
        tb_usb_bridge:+case=pattern+txe_low=2+frames=1 tb_usb_bridge:+case=pattern+txe_low=3+frames=1 \
        tb_usb_bridge:+case=pattern+txe_low=4+frames=1 tb_usb_bridge:+case=pattern+txe_low=5+frames=1 \
        tb_usb_bridge:+case=pattern+txe_low=-1+frames=2 \
        tb_usb_bridge:+case=pattern+rxf_low=1 tb_usb_bridge:+case=pattern+rxf_low=2 \
        tb_usb_bridge:+case=pattern+rxf_low=3 tb_usb_bridge:+case=pattern+rxf_low=4 \
        tb_usb_bridge:+case=pattern+rxf_low=6 tb_usb_bridge:+case=pattern+rxf_low=-1 \
        tb_usb_bridge:+case=pattern+txe_low=-1+rxf_low=-1+frames=2 \
        tb_reg_file: tb_laser_seq: tb_osc_monitor: tb_reset_ctrl:
# a run after @ must also report an error naming that signal
MUST_FAIL := tb_usb_bridge:+case=normal+inject tb_usb_bridge:+case=normal+txe_min=1 tb_reg_file:+inject tb_laser_seq:+inject \
             tb_usb_bridge_flag:+case=normal@replay_ready

.PHONY: all test lint timing timing-link compare clean

all: test

define bench_rule
$(BUILD)/sim/$(1)/V$(1): $(ROOT)/tests/unit/host/$(1).v $(COMMON) $(STANDIN) $(BRIDGE_SRC) $(REG_SRC) $(LASER_SRC) $(RESET_SRC)
	@echo "build $(1)"
	@mkdir -p $(BUILD)/sim/$(1)
	@$(VERILATOR) --Mdir $(BUILD)/sim/$(1) --top-module $(1) $(COMMON) $(STANDIN) $(SRC_$(1)) $$< \
	    > $(BUILD)/sim/$(1)/build.log 2>&1 || (tail -20 $(BUILD)/sim/$(1)/build.log; exit 1)
endef
$(foreach b,$(BENCHES),$(eval $(call bench_rule,$(b))))

# Plant a bad early flag in a copy of the link: replay_ready stays set after
# the last queued word is sent. The flag checks of tb_usb_bridge must catch it.
PLANTED_LINK := $(BUILD)/planted/usb_link.v

$(PLANTED_LINK): $(HOST)/usb_link.v
	@mkdir -p $(dir $@)
	@sed 's/(replay_ready && !(launch && last_queued))/replay_ready/' $< > $@
	@if cmp -s $< $@; then echo "the planted flag fault did not apply"; rm -f $@; exit 1; fi

$(BUILD)/sim/tb_usb_bridge_flag/Vtb_usb_bridge_flag: $(ROOT)/tests/unit/host/tb_usb_bridge.v $(COMMON) $(STANDIN) $(PLANTED_LINK) $(HOST)/usb_pins.v $(HOST)/usb_bridge.v
	@echo "build tb_usb_bridge_flag (planted replay_ready)"
	@mkdir -p $(dir $@)
	@$(VERILATOR) --Mdir $(dir $@) -o Vtb_usb_bridge_flag --top-module tb_usb_bridge $(COMMON) $(STANDIN) \
	    $(HOST)/usb_pins.v $(PLANTED_LINK) $(HOST)/usb_bridge.v $< \
	    > $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)

# the bridge pin budget is judged first, and a miss fails the target after the benches
test: $(foreach b,$(BENCHES),$(BUILD)/sim/$(b)/V$(b)) $(BUILD)/sim/tb_usb_bridge_flag/Vtb_usb_bridge_flag
	@python3 $(ROOT)/tests/unit/host/bridge_trial_budget.py; budget=$$?; \
	$(ROOT)/tests/unit/host/run_tests.sh $(BUILD) "$(RUNS)" "$(MUST_FAIL)" && [ $$budget -eq 0 ]

lint:
	@echo "lint rtl/host"
	@for top in usb_bridge reg_file laser_seq osc_monitor reset_ctrl; do \
	    echo "  $$top"; \
	    verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --timescale 1ns/1ps --top-module $$top \
	        $(COMMON) $(STANDIN) $(BRIDGE_SRC) $(REG_SRC) $(LASER_SRC) $(RESET_SRC) || exit 1; \
	done
	@echo "lint clean"

timing:
	@$(ROOT)/tests/unit/host/timing.sh $(BUILD)/timing

# the link alone on grade 7 at 135 MHz, seeds side by side
SEEDS ?= 1 2 3 4 5 6
LINK  ?= $(HOST)/usb_link.v
timing-link:
	@$(ROOT)/tests/unit/host/link_timing.sh $(BUILD)/link_timing $(LINK) $(SEEDS)

# bridge pins of the link against the link of commit REF, every bridge case
REF ?= HEAD
compare:
	@$(ROOT)/tests/unit/host/pin_compare.sh $(BUILD) $(REF) normal reset abort lengths sent_reset command flood

clean:
	rm -rf $(BUILD)/sim $(BUILD)/timing $(BUILD)/planted
