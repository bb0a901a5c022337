# Post-processing units: tests, lint and out-of-context runs

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl/post
SYNTH := $(ROOT)/build/post/synth
export PYTHONDONTWRITEBYTECODE := 1

LINT  := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT
PNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 --freq 120 --quiet

CF_WINDOW_SOURCES := $(RTL)/cf_window.v $(RTL)/cf_quotient.v $(RTL)/pair_delay.v
ENVELOPE_SOURCES  := $(RTL)/envelope.v $(RTL)/isqrt_pipe.v
FRAMER_SOURCES    := $(RTL)/framer.v
MULTIPLIER_MODEL  := $(ROOT)/sim/ecp5/MULT18X18D.v

.PHONY: test lint synth clean

test:
	python3 run.py

lint:
	$(LINT) --top-module cf_window $(ROOT)/flow/lint.vlt $(CF_WINDOW_SOURCES) $(MULTIPLIER_MODEL)
	$(LINT) --top-module envelope $(ENVELOPE_SOURCES)
	$(LINT) --top-module framer $(FRAMER_SOURCES)
	@echo "lint clean"

synth: $(SYNTH)/cf_window.pnr.log $(SYNTH)/envelope.pnr.log $(SYNTH)/framer.pnr.log
	python3 report.py $(SYNTH)

$(SYNTH)/cf_window.json: $(CF_WINDOW_SOURCES)
$(SYNTH)/envelope.json: $(ENVELOPE_SOURCES)
$(SYNTH)/framer.json: $(FRAMER_SOURCES)

$(SYNTH)/%.json:
	@mkdir -p $(SYNTH)
	@echo "synthesizing $*"
	yosys -q -l $(SYNTH)/$*.yosys.log -p "read_verilog $^; synth_ecp5 -nowidelut -top $* -json $@; stat"

$(SYNTH)/%.pnr.log: $(SYNTH)/%.json
	@echo "placing and routing $* at 120 MHz"
	$(PNR) --json $< --log $@.part
	mv $@.part $@

clean:
	rm -rf $(ROOT)/build/post
