# Jacobi engine against its model

.PHONY: test inject inject-order

test:
	python3 run.py --lanes 1
	python3 run.py --lanes 2
	python3 run.py --lanes 3

# must fail: one input word differs between the RTL and the model
inject:
	! python3 run.py --inject

# must fail: return words a cycle late, then on swapped lanes, which the load assertions catch
inject-order:
	! python3 run.py --late-group 5
	! python3 run.py --swapped-group 3
