# Murphi models of the accumulation protocol

BUILD ?= $(abspath ../../build/murphi)
RUMUR ?= rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# Variants that must pass
PASS := messages pipeline_lanes1 pipeline_lanes2 pipeline_lanes3

# Variants that must fail, each with the messages that it may fail on
FAIL := messages_no_forward messages_no_override messages_handover_first \
        messages_count_stays_saturated pipeline_lanes1_loader_next \
        pipeline_lanes3_delay3 pipeline_lanes2_loader_on_write \
        pipeline_lanes2_no_forward pipeline_lanes2_override_keeps_exponent

# Constants of each variant: FORWARD OVERRIDE TABLE_WRITE_FIRST COUNT_HALVES
messages                        := true  true  true  true
messages_no_forward             := false true  true  true
messages_no_override            := true  false true  true
messages_handover_first         := true  true  false true
messages_count_stays_saturated  := true  true  true  false

# Constants of each variant: LANES DELAY LOADER_GAP FORWARD OVERRIDE_CLEARS_EXP
pipeline_lanes1                          := 1 4 2 true  true
pipeline_lanes1_loader_next              := 1 4 1 true  true
pipeline_lanes2                          := 2 3 1 true  true
pipeline_lanes3                          := 3 2 1 true  true
pipeline_lanes3_delay3                   := 3 3 1 true  true
pipeline_lanes2_loader_on_write          := 2 3 3 true  true
pipeline_lanes2_no_forward               := 2 3 1 false true
pipeline_lanes2_override_keeps_exponent  := 2 3 1 true  false

# With four threads the first error found can differ from run to run, so each
# variant accepts every message that its fault can raise.
messages_no_forward_expect                     := stale count or exponent|loaded word differs|handed count or exponent differs
messages_no_override_expect                    := stale count or exponent|adds to another window|new window writes before
messages_handover_first_expect                 := refused a window that holds enough|handed count or exponent differs
messages_count_stays_saturated_expect          := window erased|out-of-range value
pipeline_lanes1_loader_next_expect             := bank accessed in consecutive cycles
pipeline_lanes3_delay3_expect                  := bank accessed twice in one cycle|word changed between read and write
pipeline_lanes2_loader_on_write_expect         := bank accessed twice in one cycle|loader reads a word of the wrong window|loaded word disagrees
pipeline_lanes2_no_forward_expect              := slot 0 read misses|word read disagrees
pipeline_lanes2_override_keeps_exponent_expect := slot 0 read misses|word read disagrees

.PHONY: all model pass fail clean $(PASS) $(FAIL)

all model: pass fail

pass: $(PASS)

fail: $(FAIL)

MESSAGES := $(filter messages%,$(PASS) $(FAIL))
PIPELINE := $(filter pipeline%,$(PASS) $(FAIL))

# Model source with its constants in front
$(MESSAGES:%=$(BUILD)/%.m): $(BUILD)/%.m: messages.m Makefile
	@mkdir -p $(BUILD)
	@set -- $($(notdir $(basename $@))); \
	printf 'const\n  FORWARD: %s;\n  OVERRIDE: %s;\n  TABLE_WRITE_FIRST: %s;\n  COUNT_HALVES: %s;\n\n' $$1 $$2 $$3 $$4 > $@
	@cat messages.m >> $@

$(PIPELINE:%=$(BUILD)/%.m): $(BUILD)/%.m: pipeline.m Makefile
	@mkdir -p $(BUILD)
	@set -- $($(notdir $(basename $@))); \
	printf 'const\n  LANES: %s;\n  DELAY: %s;\n  LOADER_GAP: %s;\n  FORWARD: %s;\n  OVERRIDE_CLEARS_EXP: %s;\n\n' $$1 $$2 $$3 $$4 $$5 > $@
	@cat pipeline.m >> $@

# Verifier
$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --quiet $< --output $@.c
	$(CC) $(CFLAGS) $@.c -lpthread -o $@

$(PASS): %: $(BUILD)/%
	@echo "== $@ (must pass)"
	@start=$$(date +%s); \
	if timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then \
	  grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1; \
	  echo "   $@: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -40 $(BUILD)/$@.log; \
	  echo "   $@: FAILED (log in $(BUILD)/$@.log)"; exit 1; \
	fi

# A variant that must fail passes this target only when the verifier stops
# on its own message.
$(FAIL): %: $(BUILD)/%
	@echo "== $@ (must fail)"
	@if timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then \
	  echo "   $@: FAILED, the verifier found no error"; exit 1; \
	elif grep -q -E '$($@_expect)' $(BUILD)/$@.log; then \
	  grep -m1 -E 'Assertion failed|out-of-range|Invariant' $(BUILD)/$@.log; \
	  echo "   $@: failed as expected"; \
	else \
	  tail -20 $(BUILD)/$@.log; \
	  echo "   $@: FAILED, stopped without '$($@_expect)'"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
