# Beamformer unit tests

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/engine
RESULTS := $(BUILD)/results.txt
CASES   := $(BUILD)/cases
RTL     := $(wildcard $(ROOT)/rtl/engine/*.v)
MODELS  := $(ROOT)/sim/ecp5/CCU2C.v $(ROOT)/sim/ecp5/MULT18X18D.v delay_unit_model.v
CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5
EXPECTED := 15

LINT_FLAGS := -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT

.PHONY: check lint cells squarers frames wrong-golden cost summary rtl-delay timing \
    timing-banks judge clean

check:
	@mkdir -p $(BUILD)
	@rm -f $(RESULTS)
	-@$(MAKE) --no-print-directory lint
	-@$(MAKE) --no-print-directory cells
	-@$(MAKE) --no-print-directory squarers
	-@$(MAKE) --no-print-directory frames
	-@$(MAKE) --no-print-directory wrong-golden
	-@$(MAKE) --no-print-directory cost
	@$(MAKE) --no-print-directory summary

lint:
	@echo "== lint of rtl/engine"
	@if verilator --lint-only $(LINT_FLAGS) --top-module beamformer test_models.vlt \
	        $(RTL) $(MODELS); then \
	    echo "PASS lint" | tee -a $(RESULTS); \
	else echo "FAIL lint" | tee -a $(RESULTS); fi

cells:
	@echo "== carry cell model against the Yosys cell"
	@if yosys -q -p "verilog_defaults -add -I$(CELLS); script equivalence.ys"; then \
	    echo "PASS carry cell model" | tee -a $(RESULTS); \
	else echo "FAIL carry cell model" | tee -a $(RESULTS); fi
	@echo "== mux_add against its arithmetic"
	@if yosys -q -p "verilog_defaults -add -I$(CELLS); script mux_add.ys"; then \
	    echo "PASS mux_add proof" | tee -a $(RESULTS); \
	else echo "FAIL mux_add proof" | tee -a $(RESULTS); fi

squarers:
	@echo "== both squarers on every 12-bit input (Icarus)"
	@mkdir -p $(BUILD)
	@if iverilog -g2005 -o $(BUILD)/tb_square.vvp -s tb_square $(ROOT)/rtl/engine/square.v \
	        $(ROOT)/rtl/engine/mux_add.v $(ROOT)/sim/ecp5/CCU2C.v \
	        $(ROOT)/sim/ecp5/MULT18X18D.v tb_square.v && \
	    vvp -n $(BUILD)/tb_square.vvp | tee $(BUILD)/squarers.txt && \
	    grep -q "squarers: 0 of 4096 inputs wrong" $(BUILD)/squarers.txt; then \
	    echo "PASS squarers, every input" | tee -a $(RESULTS); \
	else echo "FAIL squarers" | tee -a $(RESULTS); fi

$(BUILD)/sim/Vtb: $(RTL) $(MODELS) tb_beamformer.v
	@echo "== build the testbench"
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_beamformer --Mdir $(BUILD)/sim/obj -o ../Vtb \
	    $(RTL) $(MODELS) tb_beamformer.v -CFLAGS -O1 > $(BUILD)/sim/build.log

frames: $(BUILD)/sim/Vtb
	@echo "== generate frames and golden"
	@rm -rf $(CASES)
	python3 engine_golden.py generate $(CASES)
	@echo "== simulate"
	$(BUILD)/sim/Vtb +dir=$(CASES) +cases=$$(python3 engine_golden.py count) \
	    +reset_at=$$(python3 engine_golden.py reset-case)
	@echo "== compare"
	python3 engine_golden.py compare $(CASES) --results $(RESULTS)

wrong-golden:
	@echo "== compare against a deliberately wrong golden"
	@# Six image frames and two raw frames carry the altered values
	@python3 engine_golden.py compare $(CASES) --corrupt > $(BUILD)/wrong_golden.txt; \
	grep "wrong" $(BUILD)/wrong_golden.txt; \
	image=$$(grep -c "1 wrong Q values in lane 1, first at line 77 depth 301" $(BUILD)/wrong_golden.txt); \
	raw=$$(grep -c "1 wrong raw words, first word 12345" $(BUILD)/wrong_golden.txt); \
	if [ "$$image" = 6 ] && [ "$$raw" = 2 ]; then \
	    echo "PASS wrong golden rejected at the altered value" | tee -a $(RESULTS); \
	else echo "FAIL wrong golden not caught as expected" | tee -a $(RESULTS); fi

cost:
	@echo "== cost per part, synthesized with the hierarchy kept"
	@mkdir -p $(BUILD)/cost
	@if yosys -q -l $(BUILD)/cost/synth.log cost.ys && \
	    python3 cost.py $(BUILD)/cost/parts.json $(BUILD)/cost/stat.txt > $(BUILD)/cost/table.txt; then \
	    cat $(BUILD)/cost/table.txt; \
	    echo "PASS cost table covers the unit" | tee -a $(RESULTS); \
	else cat $(BUILD)/cost/table.txt 2>/dev/null; echo "FAIL cost table" | tee -a $(RESULTS); fi

summary:
	@passed=$$(grep -c '^PASS' $(RESULTS) 2>/dev/null); \
	failed=$$(grep -c '^FAIL' $(RESULTS) 2>/dev/null); \
	missing=$$(( $(EXPECTED) - $${passed:-0} - $${failed:-0} )); \
	if [ $$missing -gt 0 ]; then \
	    echo "$$missing checks did not report"; failed=$$(( $${failed:-0} + missing )); fi; \
	echo "$${passed:-0} passed, $${failed:-0} failed"; \
	[ $${failed:-0} -eq 0 ]

# The same frames with rtl/delay in place of the behavioural delay unit
rtl-delay: $(BUILD)/rtlsim/Vtb
	@echo "== generate frames and golden"
	@rm -rf $(BUILD)/rtlcases
	python3 engine_golden.py generate $(BUILD)/rtlcases
	@echo "== simulate with rtl/delay"
	$(BUILD)/rtlsim/Vtb +dir=$(BUILD)/rtlcases +cases=$$(python3 engine_golden.py count) \
	    +reset_at=$$(python3 engine_golden.py reset-case)
	@echo "== compare"
	python3 engine_golden.py compare $(BUILD)/rtlcases

$(BUILD)/rtlsim/Vtb: $(RTL) $(wildcard $(ROOT)/rtl/delay/*.v) $(ROOT)/sim/ecp5/CCU2C.v \
    $(ROOT)/sim/ecp5/MULT18X18D.v tb_beamformer.v
	@echo "== build the testbench with rtl/delay"
	@mkdir -p $(BUILD)/rtlsim
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DRTL_DELAY \
	    --top-module tb_beamformer --Mdir $(BUILD)/rtlsim/obj -o ../Vtb \
	    $(RTL) $(wildcard $(ROOT)/rtl/delay/*.v) $(ROOT)/sim/ecp5/CCU2C.v \
	    $(ROOT)/sim/ecp5/MULT18X18D.v tb_beamformer.v -CFLAGS -O1 \
	    > $(BUILD)/rtlsim/build.log

# Out-of-context synthesis and place and route at 120 MHz, two seeds side by side,
# with router2 as in the full design. timing-banks adds the trace banks and the
# element floorplan of the full design.
SEEDS := 1 2

timing:
	@mkdir -p $(BUILD)/synth
	@echo "== synthesize"
	yosys -q -l $(BUILD)/synth/synth.log ooc.ys
	grep -E "CCU2C|LUT4|TRELLIS_FF|MULT18|DP16KD" $(BUILD)/synth/stat_ooc.txt | tail -n 4
	@echo "== place and route, seeds $(SEEDS)"
	rm -f $(BUILD)/synth/exit_s* $(BUILD)/synth/pnr_s*.log
	for seed in $(SEEDS); do \
	    (nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	        --router router2 --threads 1 --json $(BUILD)/synth/beamformer_ooc.json \
	        --freq 120 --seed $$seed \
	        --report $(BUILD)/synth/report_s$$seed.json --detailed-timing-report \
	        -l $(BUILD)/synth/pnr_s$$seed.log > /dev/null 2>&1; \
	     echo $$? > $(BUILD)/synth/exit_s$$seed) & \
	done; wait
	@$(MAKE) --no-print-directory judge LOGS=pnr_s
	@for seed in $(SEEDS); do \
	    echo "== worst slack per structure, seed $$seed"; \
	    python3 slack.py $(BUILD)/synth/report_s$$seed.json || exit 1; \
	done

timing-banks:
	@mkdir -p $(BUILD)/synth
	@echo "== synthesize with the trace banks"
	yosys -q -l $(BUILD)/synth/synth_banks.log ooc_banks.ys
	grep -E "CCU2C|LUT4|TRELLIS_FF|MULT18|DP16KD" $(BUILD)/synth/stat_banks.txt | tail -n 5
	@echo "== place and route with the floorplan, seeds $(SEEDS)"
	rm -f $(BUILD)/synth/exit_banks_s* $(BUILD)/synth/pnr_banks_s*.log
	for seed in $(SEEDS); do \
	    (FLOORPLAN_GRADE=8 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	        --threads 1 --json $(BUILD)/synth/engine_banks.json \
	        --pre-place $(ROOT)/flow/floorplan.py --router router2 --freq 120 --seed $$seed \
	        --report $(BUILD)/synth/report_banks_s$$seed.json --detailed-timing-report \
	        -l $(BUILD)/synth/pnr_banks_s$$seed.log > /dev/null 2>&1; \
	     echo $$? > $(BUILD)/synth/exit_banks_s$$seed) & \
	done; wait
	@$(MAKE) --no-print-directory judge LOGS=pnr_banks_s
	@for seed in $(SEEDS); do \
	    echo "== worst slack per structure, seed $$seed"; \
	    python3 slack.py $(BUILD)/synth/report_banks_s$$seed.json engine. || exit 1; \
	done

# A run that stopped early or missed 120 MHz fails. The last figure of a log is the routed one.
judge:
	@status=0; for seed in $(SEEDS); do \
	    log=$(BUILD)/synth/$(LOGS)$$seed.log; \
	    code=$$(cat $$(echo $$log | sed 's/pnr_/exit_/; s/\.log$$//') 2>/dev/null); \
	    figure=$$(grep 'Max frequency' $$log 2>/dev/null | tail -n 1); \
	    echo "seed $$seed: exit $${code:-missing}, $${figure:-no figure}"; \
	    if [ "$$code" != 0 ] || ! echo "$$figure" | grep -q PASS; then status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/rtlsim $(CASES) $(BUILD)/rtlcases $(RESULTS) \
	    $(BUILD)/wrong_golden.txt
