# Accumulator unit test against the reference model, at one lane
PYTHON ?= python3
WORK ?= ../../../build/accum/unit
RTL_DIR := ../../../rtl

.PHONY: test test-fails

test:
	$(PYTHON) run.py --work $(WORK)

# Each wrong input must fail: one snapshot corrupted in the model replay, two entries
# of the bank map traded, a clear that misses the upper half of the 1024x64 banks, and
# the port's cell with bit 5 inverted on its way to the table read.
test-fails:
	@mkdir -p $(WORK)
	@if $(PYTHON) run.py --inject --work $(WORK)/inject > $(WORK)/inject.log 2>&1; then \
	  echo "the corrupted replay passed"; exit 1; \
	else \
	  echo "the corrupted replay failed as it must"; grep -m 2 '^  ' $(WORK)/inject.log; \
	fi
	@for fault in map clear cell_next; do \
	  rm -rf $(WORK)/$$fault && mkdir -p $(WORK)/$$fault/rtl && cp $(RTL_DIR)/*.sv $(WORK)/$$fault/rtl/ && \
	  patch -s -p1 -d $(WORK)/$$fault < fault_$$fault.patch || exit 1; \
	  if $(PYTHON) run.py --rtl $(WORK)/$$fault/rtl --work $(WORK)/$$fault > $(WORK)/$$fault.log 2>&1; then \
	    echo "the $$fault fault passed"; exit 1; \
	  else \
	    echo "the $$fault fault failed as it must"; grep -m 2 '^  ' $(WORK)/$$fault.log; \
	  fi; \
	done
