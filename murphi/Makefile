# Murphi models of the frame ring

BUILD   ?= ../build/sdram/murphi
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 3
LIMIT   ?= 300
RUMURFLAGS := --threads $(THREADS) --deadlock-detection off

# Each run names its model, its constants (NAME=VALUE), up to three sed
# edits (EDIT, EDIT2, EDIT3), and LIVE=1 to keep the liveness property. A
# planted fault or a bound also names the message the checker must report.

# the RTL, each must pass
RUNS := ring_g2 ring_g3 write write_even write_free write_live refresh \
        read read_short read_free read_live read_sdram report_limit report_limit_short
G2       := SLOTS=2 GROUP=2 FRAMES=3
WRITE    := READ_SIDE=0 FRAMES=2
READ     := WRITE_SIDE=0 FRAMES=2 OTHER_BURSTS=0
BOUND    := $(READ) MIN_LENGTH=2 REFRESHES=0
SDRAM    := $(READ) MIN_LENGTH=3 REFRESHES=0 SDRAM_RESETS=1 USB_RESETS=0

ring_g2_MODEL    := frame_ring
ring_g2_SET      := $(G2)
ring_g2_LIVE     := 1
ring_g3_MODEL    := frame_ring
ring_g3_SET      := SLOTS=3 GROUP=3 FRAMES=4 USB_RESETS=0 BRIDGE_HOLDS=0
ring_g3_LIVE     := 1
write_MODEL      := ring_arbiter
write_SET        := $(WRITE) LENGTH=3 MIN_LENGTH=2
write_even_MODEL := ring_arbiter
write_even_SET   := $(WRITE) LENGTH=4 MIN_LENGTH=4
write_free_MODEL := ring_arbiter
write_free_SET   := $(WRITE) LENGTH=4 MIN_LENGTH=4 PER_CORE=0 REFRESHES=0 OTHER_BURSTS=0
write_live_MODEL := ring_arbiter
write_live_SET   := $(WRITE) LENGTH=4 MIN_LENGTH=4 REFRESHES=0 OTHER_BURSTS=0
write_live_LIVE  := 1
refresh_MODEL    := ring_arbiter
refresh_SET      := READ_SIDE=0 FRAMES=1 LENGTH=4 MIN_LENGTH=4 CORE_RESETS=0 REFRESH_WAIT=14
read_MODEL       := ring_arbiter
read_SET         := $(READ) MIN_LENGTH=3
read_short_MODEL := ring_arbiter
read_short_SET   := $(READ) MIN_LENGTH=2 REFRESHES=0
read_free_MODEL  := ring_arbiter
read_free_SET    := $(READ) LENGTH=2 MIN_LENGTH=2 PER_USB=0 REFRESHES=0
read_live_MODEL  := ring_arbiter
read_live_SET    := WRITE_SIDE=0 FRAMES=1 OTHER_BURSTS=0 MIN_LENGTH=2
read_live_LIVE   := 1
read_sdram_MODEL := ring_arbiter
read_sdram_SET   := $(SDRAM)

# the latest up_sent report that the reader still settles, after a bridge
# reset of the shortest allowed length and after a one-cycle reset
report_limit_MODEL       := ring_arbiter
report_limit_SET         := $(BOUND) RESET_CYCLES=5 LAUNCH_LAG=18
report_limit_short_MODEL := ring_arbiter
report_limit_short_SET   := $(BOUND) RESET_CYCLES=1 LAUNCH_LAG=14

# planted faults, each must be reported
PLANTS := free_counts_stored sync_misses_cut rewind_in_flight abandon_at_once answer_early load_skipped \
          commit_unfixed sent_at_handover sent_at_handover_ring wait_skipped wait_skipped_usb \
          wait_skipped_ring wait_skipped_ring_usb
free_counts_stored_MODEL  := frame_ring
free_counts_stored_SET    := $(G2)
free_counts_stored_EDIT   := s/return SLOTS - (fired - credit_seen);/return SLOTS - (write_count - release_count);/
free_counts_stored_EXPECT := credits cover stored frames
sync_misses_cut_MODEL     := frame_ring
sync_misses_cut_SET       := $(G2)
sync_misses_cut_EDIT      := s/push(wfifo, SYNC, port_seq + 1, false);/push(wfifo, SYNC, port_seq, false);/
sync_misses_cut_EXPECT    := frame number out of step
rewind_in_flight_MODEL    := ring_arbiter
rewind_in_flight_SET      := WRITE_SIDE=0 FRAMES=1 OTHER_BURSTS=0 REFRESHES=0 PER_USB=0
rewind_in_flight_EDIT     := s/((m.resync = R_DRAIN \& !c.read_busy) |/((m.resync = R_DRAIN) |/
rewind_in_flight_EXPECT   := word outside a packet at the host
abandon_at_once_MODEL     := ring_arbiter
abandon_at_once_SET       := $(WRITE) LENGTH=4 MIN_LENGTH=4 REFRESHES=0
abandon_at_once_EDIT      := s/m.abandon_age = 3 \& !c.write_busy/m.abandon_age = 0 \& !c.write_busy/
abandon_at_once_EXPECT    := write burst of a word not in the buffer
answer_early_MODEL        := ring_arbiter
answer_early_SET          := $(READ) MIN_LENGTH=3 REFRESHES=0
answer_early_EDIT         := s/answered := m.answer_late\[ANSWER_LAG-1\]/answered := m.answer_late[ANSWER_LAG-2]/
answer_early_EXPECT       := frame delivered twice
load_skipped_MODEL        := ring_arbiter
load_skipped_SET          := $(WRITE) LENGTH=4 MIN_LENGTH=4 REFRESHES=0
load_skipped_EDIT         := s/if c.writing then ctrl.state := S_LOAD;/if c.writing then ctrl.state := S_WRITE;/
load_skipped_EXPECT       := write burst of a word not in the buffer

# a commit in the cycle after a push, as before the commit waited for it
commit_unfixed_MODEL  := ring_arbiter
commit_unfixed_SET    := $(WRITE) LENGTH=3 MIN_LENGTH=2
commit_unfixed_EDIT   := s/ \& !m.pushed \& / \& /
commit_unfixed_EXPECT := commit before every word was written

# a frame counted when the bridge takes its last word, as before up_sent
sent_at_handover_MODEL       := frame_ring
sent_at_handover_SET         := $(G2)
sent_at_handover_EDIT        := s/held := true;/held := true; taken := taken + 1;/
sent_at_handover_EDIT2       := /^rule "bridge sends a frame to the host"/,/^end;/s/  taken := taken + 1;//
sent_at_handover_EDIT3       := s/      report_due := true;//
sent_at_handover_EXPECT      := release of a frame not yet sent
sent_at_handover_ring_MODEL  := ring_arbiter
sent_at_handover_ring_SET    := $(BOUND) RESET_CYCLES=5 LAUNCH_LAG=7
sent_at_handover_ring_EDIT   := s/if r.sent_q then reader.taken_count/if r.last_q then reader.taken_count/
sent_at_handover_ring_EXPECT := release of a frame the host has not received

# the reader answers a poll at once after a hold
wait_skipped_MODEL          := frame_ring
wait_skipped_SET            := $(G2) USB_RESETS=0
wait_skipped_EDIT           := s/req_seen != poll_ack \& settled/req_seen != poll_ack/
wait_skipped_EXPECT         := release of a frame not yet sent
wait_skipped_usb_MODEL      := frame_ring
wait_skipped_usb_SET        := $(G2) SDRAM_RESETS=0
wait_skipped_usb_EDIT       := s/req_seen != poll_ack \& settled/req_seen != poll_ack/
wait_skipped_usb_EXPECT     := frame repeated or out of order
wait_skipped_ring_MODEL     := ring_arbiter
wait_skipped_ring_SET       := $(SDRAM)
wait_skipped_ring_EDIT      := s/if r.settled \& r.request_s/if r.request_s/
wait_skipped_ring_EXPECT    := release of a frame the host has not received
wait_skipped_ring_usb_MODEL  := ring_arbiter
wait_skipped_ring_usb_SET    := $(BOUND) RESET_CYCLES=1 LAUNCH_LAG=7
wait_skipped_ring_usb_EDIT   := s/if r.settled \& r.request_s/if r.request_s/
wait_skipped_ring_usb_EXPECT := frame delivered twice

# one cycle past each report limit, which must be reported
BOUNDS := report_late report_late_short
report_late_MODEL        := ring_arbiter
report_late_SET          := $(BOUND) RESET_CYCLES=5 LAUNCH_LAG=19
report_late_EXPECT       := frame reported sent after the reader settled its drop
report_late_short_MODEL  := ring_arbiter
report_late_short_SET    := $(BOUND) RESET_CYCLES=1 LAUNCH_LAG=15
report_late_short_EXPECT := frame reported sent after the reader settled its drop

.PHONY: all clean
.SECONDEXPANSION:
.SECONDARY:

# run every check, then report the count and the names of any that failed
define summary
	@pass=0; fail=0; failed=; \
	for t in $(1); do \
		if $(MAKE) --no-print-directory $(BUILD)/$$t; then pass=$$((pass + 1)); \
		else fail=$$((fail + 1)); failed="$$failed $${t%.*}"; fi; \
	done; \
	echo "models: $$pass passed, $$fail failed$${failed:+:$$failed}"; \
	[ $$fail -eq 0 ]
endef

all:
	$(call summary,$(RUNS:%=%.pass) $(PLANTS:%=%.caught) $(BOUNDS:%=%.caught))

$(BUILD):
	mkdir -p $@

# set each constant by rewriting its line in the const section
define variant
	sed -e '' $(foreach c,$(2),-e 's/^  $(word 1,$(subst =, ,$(c))):.*/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') $(1)
endef

# apply each edit in turn; every one of them must change the model
$(BUILD)/%.m: $$($$*_MODEL).m Makefile | $(BUILD)
	$(call variant,$<,$($*_SET)) $(if $($*_LIVE),,| sed -e '/^liveness/,$$d') > $@.edit
	@for c in $($*_SET); do \
		grep -q "^  $${c%%=*}: $${c#*=};" $@.edit || { echo "$*: constant $${c%%=*} not set"; exit 1; }; \
	done
	@$(foreach e,$*_EDIT $*_EDIT2 $*_EDIT3,$(if $($(e)),sed -e '$($(e))' $@.edit > $@.next; \
		if cmp -s $@.edit $@.next; then echo "$*: $(e) did not apply"; exit 1; fi; mv $@.next $@.edit;))
	mv $@.edit $@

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
		grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; echo "model $*: FAILED"; exit 1; fi; \
	echo "model $*: passed in $$((end - start)) s"; touch $@

$(BUILD)/%.caught: $(BUILD)/%.bin
	@echo "model $*: must report '$($*_EXPECT)'"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	if [ $$rc -eq 124 ]; then echo "model $*: FAILED, over $(LIMIT) s"; exit 1; fi; \
	if ! grep -q 'error trace for' $(BUILD)/$*.log; then echo "model $*: MISSED"; exit 1; fi; \
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	if ! grep -A2 'error trace for' $(BUILD)/$*.log | grep -qF '$($*_EXPECT)'; then \
		echo "model $*: FAILED, another error was reported"; exit 1; fi; \
	echo "model $*: reported in $$((end - start)) s"; touch $@

clean:
	rm -rf $(BUILD)
