RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(abspath ../../build/model/ring)

MODEL_CFLAGS = -std=c11 -O2 -mcx16 -pthread

CHECKS = ring_frames ring_frames_nofault ring_receive ring_receive_nofault \
	ring_step_together ring_step_restart_alone ring_step_in_turn ring_step_half_range \
	ring_step_phase_lock ring_step_half_range_restart ring_step_any_time ring_step_spread
BROKEN = ring_frames_free_before_read ring_receive_early_close ring_receive_level_ready \
	ring_step_restart_alone_no_catch_up ring_step_in_turn_no_catch_up \
	ring_step_phase_lock_no_switch ring_step_half_range_restart_old ring_step_any_time_old \
	ring_step_any_time_own_until_older ring_step_half_range_restart_tie_only

.PHONY: all check broken clean
.SECONDARY:

all: check

check: $(CHECKS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.fails)

$(BUILD):
	mkdir -p $@

# model variants, each differing from its source in one or two constants
$(BUILD)/ring_frames.m: ring_frames.m | $(BUILD)
	cp $< $@

$(BUILD)/ring_frames_nofault.m: ring_frames.m | $(BUILD)
	sed 's/^  FAULTS : true;/  FAULTS : false;/' $< > $@
	grep -q '^  FAULTS : false;' $@

$(BUILD)/ring_frames_free_before_read.m: ring_frames.m | $(BUILD)
	sed 's/^  FREE_BEFORE_READ : false;/  FREE_BEFORE_READ : true;/' $< > $@
	grep -q '^  FREE_BEFORE_READ : true;' $@

$(BUILD)/ring_receive.m: ring_receive.m | $(BUILD)
	cp $< $@

$(BUILD)/ring_receive_nofault.m: ring_receive.m | $(BUILD)
	sed 's/^  FAULTS : true;/  FAULTS : false;/' $< > $@
	grep -q '^  FAULTS : false;' $@

$(BUILD)/ring_receive_early_close.m: ring_receive.m | $(BUILD)
	sed 's/^  EARLY_CLOSE : false;/  EARLY_CLOSE : true;/' $< > $@
	grep -q '^  EARLY_CLOSE : true;' $@

$(BUILD)/ring_receive_level_ready.m: ring_receive.m | $(BUILD)
	sed 's/^  LEVEL_READY : false;/  LEVEL_READY : true;/' $< > $@
	grep -q '^  LEVEL_READY : true;' $@

$(BUILD)/ring_step.m: ring_step.m | $(BUILD)
	cp $< $@

$(BUILD)/ring_step_together.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : TOGETHER;/' $< > $@
	grep -q '^  START : TOGETHER;' $@

$(BUILD)/ring_step_restart_alone.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : RESTART_ALONE;/' $< > $@
	grep -q '^  START : RESTART_ALONE;' $@

$(BUILD)/ring_step_in_turn.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : IN_TURN;/' $< > $@
	grep -q '^  START : IN_TURN;' $@

$(BUILD)/ring_step_half_range.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : HALF_RANGE;/' $< > $@
	grep -q '^  START : HALF_RANGE;' $@

$(BUILD)/ring_step_phase_lock.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : PHASE_LOCK;/' $< > $@
	grep -q '^  START : PHASE_LOCK;' $@

$(BUILD)/ring_step_half_range_restart.m: ring_step.m | $(BUILD)
	sed 's/^  START : ANY_TIME;/  START : HALF_RANGE_RESTART;/' $< > $@
	grep -q '^  START : HALF_RANGE_RESTART;' $@

# any start times: the bound of windows closed without a set is six
$(BUILD)/ring_step_any_time.m: ring_step.m | $(BUILD)
	sed 's/^  BOUND : 4;/  BOUND : 6;/' $< > $@
	grep -q '^  BOUND : 6;' $@

# starts within eight TIMEOUT periods, with 64 window numbers, so that the distances stay below a quarter of the
# range: the bound is four
$(BUILD)/ring_step_spread.m: ring_step.m | $(BUILD)
	sed -e 's/^  NUMBERS : 16;/  NUMBERS : 64;/' -e 's/^  SPREAD : 0;/  SPREAD : 64;/' $< > $@
	grep -q '^  NUMBERS : 64;' $@ && grep -q '^  SPREAD : 64;' $@ && grep -q '^  BOUND : 4;' $@

$(BUILD)/ring_step_%_own_until_older.m: $(BUILD)/ring_step_%.m
	sed 's/^  OWN_UNTIL_OLDER : false;/  OWN_UNTIL_OLDER : true;/' $< > $@
	grep -q '^  OWN_UNTIL_OLDER : true;' $@

$(BUILD)/ring_step_%_tie_only.m: $(BUILD)/ring_step_%.m
	sed 's/^  TIE_ONLY : false;/  TIE_ONLY : true;/' $< > $@
	grep -q '^  TIE_ONLY : true;' $@

$(BUILD)/ring_step_%_old.m: $(BUILD)/ring_step_%_own_until_older.m
	sed 's/^  TIE_ONLY : false;/  TIE_ONLY : true;/' $< > $@
	grep -q '^  TIE_ONLY : true;' $@

$(BUILD)/ring_step_%_no_switch.m: $(BUILD)/ring_step_%.m
	sed 's/^  NO_SWITCH : false;/  NO_SWITCH : true;/' $< > $@
	grep -q '^  NO_SWITCH : true;' $@

$(BUILD)/ring_step_%_no_catch_up.m: $(BUILD)/ring_step_%.m
	sed 's/^  NO_CATCH_UP : false;/  NO_CATCH_UP : true;/' $< > $@
	grep -q '^  NO_CATCH_UP : true;' $@

# verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# a check passes only if the verifier ends in time and finds no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep 'rules fired in' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; grep -A 2 'error trace for' $(BUILD)/$*.log; exit 1; fi; \
	echo "$*: pass, $$summary ($$seconds s)"; touch $@

# a broken variant must fail with its own message
$(BUILD)/ring_frames_free_before_read.fails: EXPECTED = slot written before the solver read it
$(BUILD)/ring_receive_early_close.fails: EXPECTED = solver read a header of another window
$(BUILD)/ring_receive_level_ready.fails: EXPECTED = slot written while not free
$(BUILD)/ring_step_%_no_catch_up.fails: EXPECTED = a window closed without its set after the faults ended
$(BUILD)/ring_step_%_no_switch.fails: EXPECTED = a window closed without its set after the faults ended
$(BUILD)/ring_step_%_own_until_older.fails: EXPECTED = a window closed without its set after the faults ended
$(BUILD)/ring_step_%_tie_only.fails: EXPECTED = a window closed without its set after the faults ended
$(BUILD)/ring_step_%_old.fails: EXPECTED = a window closed without its set after the faults ended

$(BUILD)/%.fails: $(BUILD)/%.verifier
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: FAIL, the error was not found"; exit 1; fi; \
	if ! grep -q '$(EXPECTED)' $(BUILD)/$*.log; then \
	  echo "$*: FAIL, another error was found"; grep -A 2 'error trace for' $(BUILD)/$*.log; exit 1; fi; \
	echo "$*: fails as expected ($(EXPECTED), trace of $$(grep -c 'fired\.$$' $(BUILD)/$*.log) steps)"; touch $@

clean:
	rm -rf $(BUILD)
