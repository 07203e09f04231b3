# W1C clear edge on bad RTL

W1C_BUILD ?= build/w1c
W1C_THREADS ?= 4

.PHONY: bench-w1c-bad

# the unchanged RTL must pass the same path, so that the two bad copies fail for their edge only
bench-w1c-bad:
	W1C_BUILD=$(W1C_BUILD) W1C_THREADS=$(W1C_THREADS) bash tests/w1c/run.sh good early late
