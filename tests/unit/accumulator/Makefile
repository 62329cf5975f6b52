# Accumulator unit test against the reference model, at one, two and three lanes
PYTHON ?= python3
WORK ?= ../../../build/accum/unit

.PHONY: test test-fails

test:
	$(PYTHON) run.py --work $(WORK)

# The same run with one snapshot corrupted in the model replay must report a miss.
test-fails:
	@if $(PYTHON) run.py --lanes 2 --inject --work $(WORK); then echo "the corrupted replay passed"; exit 1; else echo "the corrupted replay failed as it must"; fi
