# Jacobi engine against its model

.PHONY: test inject

test:
	python3 run.py

# must fail: one input word differs between the RTL and the model
inject:
	! python3 run.py --inject
