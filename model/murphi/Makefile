# Murphi models of the accumulation protocol

BUILD ?= $(abspath ../../build/murphi)
RUMUR ?= rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS := 3
TIME_LIMIT := 300

# Variants that must pass
PASS := messages pipeline

# Variants that must fail, each with the messages that it may fail on
FAIL := messages_no_forward messages_no_override messages_handover_first \
        messages_count_stays_saturated pipeline_adjacent_reads pipeline_loader_next \
        pipeline_no_forward pipeline_override_keeps_exponent

# Constants of each variant: FORWARD OVERRIDE TABLE_WRITE_FIRST COUNT_HALVES
messages                        := true  true  true  true
messages_no_forward             := false true  true  true
messages_no_override            := true  false true  true
messages_handover_first         := true  true  false true
messages_count_stays_saturated  := true  true  true  false

# Constants of each variant: BROKEN_MAP LOADER_GAP FORWARD OVERRIDE_CLEARS_EXP
pipeline                          := false 2 true  true
pipeline_adjacent_reads           := true  2 true  true
pipeline_loader_next              := false 1 true  true
pipeline_no_forward               := false 2 false true
pipeline_override_keeps_exponent  := false 2 true  false

# With several threads the first error found can differ from run to run, so each
# variant accepts every message that its fault can raise.
messages_no_forward_expect                     := stale count or exponent|loaded word differs|handed count or exponent differs
messages_no_override_expect                    := stale count or exponent|adds to another window|new window writes before
messages_handover_first_expect                 := refused a window that holds enough|handed count or exponent differs
messages_count_stays_saturated_expect          := window erased|out-of-range value
pipeline_adjacent_reads_expect                 := write data is not the sum of its own entry
pipeline_loader_next_expect                    := 512x64 bank accessed in consecutive cycles|bank accessed twice in one cycle|loader takes another entry|write data is not the sum
pipeline_no_forward_expect                     := slot 0 read misses|word read disagrees
pipeline_override_keeps_exponent_expect        := slot 0 read misses|word read disagrees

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
	printf 'const\n  BROKEN_MAP: %s;\n  LOADER_GAP: %s;\n  FORWARD: %s;\n  OVERRIDE_CLEARS_EXP: %s;\n\n' $$1 $$2 $$3 $$4 > $@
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
