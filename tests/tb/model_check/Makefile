# Checks of the testbench's SDRAM model

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tb_model_check
SIM   := $(BUILD)/Vtb_refresh

.PHONY: all
all: $(SIM)
	@pass=0; fail=0; \
	for mode in active reinit end; do \
	    $(SIM) +mode=$$mode | tee $(BUILD)/$$mode.log | grep "refresh check"; \
	    if grep -q "^1 passed, 0 failed" $(BUILD)/$$mode.log; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

$(SIM): tb_refresh.sv ../sdram_model.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_refresh --Mdir $(BUILD) tb_refresh.sv ../sdram_model.sv > $(BUILD)/build.log 2>&1 \
	    || { tail -20 $(BUILD)/build.log; exit 1; }
