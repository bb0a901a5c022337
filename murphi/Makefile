# Murphi models of the frame ring

BUILD   ?= ../build/sdram/murphi
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 2
LIMIT   ?= 300
RUMURFLAGS := --threads $(THREADS) --deadlock-detection off

# name, source model, then constant overrides (NAME=VALUE)
RUNS := ring_g2 ring_g3 arbiter arbiter_live
ring_g2_MODEL      := frame_ring
ring_g2_SET        := SLOTS=2 GROUP=2 FRAMES=3
ring_g3_MODEL      := frame_ring
ring_g3_SET        := SLOTS=3 GROUP=3 FRAMES=4 USB_RESETS=0
arbiter_MODEL      := ring_arbiter
arbiter_SET        := FRAMES=3
arbiter_EDIT       := /^liveness/,$$d
arbiter_live_MODEL := ring_arbiter
arbiter_live_SET   := FRAMES=2

# planted faults, each must be reported by the checker
PLANTS := free_counts_stored sync_misses_cut rewind_in_flight abandon_at_once
free_counts_stored_MODEL := frame_ring
free_counts_stored_SET   := SLOTS=2 GROUP=2 FRAMES=3
free_counts_stored_EDIT  := s/return SLOTS - (fired - credit_seen);/return SLOTS - (write_count - release_count);/
sync_misses_cut_MODEL    := frame_ring
sync_misses_cut_SET      := SLOTS=2 GROUP=2 FRAMES=3
sync_misses_cut_EDIT     := s/push(wfifo, SYNC, port_seq + 1, false);/push(wfifo, SYNC, port_seq, false);/
rewind_in_flight_MODEL   := ring_arbiter
rewind_in_flight_SET     :=
rewind_in_flight_EDIT    := s/if resync \& !reading then/if resync then/
abandon_at_once_MODEL    := ring_arbiter
abandon_at_once_SET      :=
abandon_at_once_EDIT     := s/if abandon_age < 3 then/if abandon_age < 0 then/

.PHONY: all planted clean
.SECONDEXPANSION:
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass)

planted: $(PLANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# set each constant by rewriting its line in the const section
define variant
	sed -e '' $(foreach c,$(2),-e 's/^  $(word 1,$(subst =, ,$(c))):.*/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') $(1)
endef

$(BUILD)/%.m: $$($$*_MODEL).m | $(BUILD)
	$(call variant,$<,$($*_SET)) $(if $($*_EDIT),| sed -e '$($*_EDIT)') > $@
	@if [ -n "$($*_EDIT)" ] && cmp -s $@ $<; then echo "$*: edit did not apply"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*: checking ($($*_SET))"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -h 'states, ' $(BUILD)/$*.log | tail -1; \
	if [ $$rc -eq 124 ]; then echo "model $*: FAILED, over $(LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
		grep -A2 'error trace for' $(BUILD)/$*.log; echo "model $*: FAILED"; exit 1; fi; \
	echo "model $*: passed in $$((end - start)) s"; touch $@

$(BUILD)/%.caught: $(BUILD)/%.bin
	@echo "planted fault $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "planted fault $*: FAILED, over $(LIMIT) s"; exit 1; fi; \
	if grep -q 'error trace for' $(BUILD)/$*.log; then \
		grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; echo "planted fault $*: caught"; touch $@; \
	else echo "planted fault $*: MISSED"; exit 1; fi

clean:
	rm -rf $(BUILD)
