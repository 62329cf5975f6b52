# Accumulator unit test against the reference model, at one, two and three lanes
PYTHON ?= python3

.PHONY: test test-fails

test:
	$(PYTHON) run.py

# The same run with one snapshot corrupted in the model replay must report a miss.
test-fails:
	@if $(PYTHON) run.py --lanes 2 --inject; then echo "the corrupted replay passed"; exit 1; else echo "the corrupted replay failed as it must"; fi
