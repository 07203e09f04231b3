# Lockstep comparison against release 1.0

COMPARE_BUILD ?= build/compare
COMPARE_THREADS ?= 4

.PHONY: compare compare-bad

compare:
	COMPARE_BUILD=$(COMPARE_BUILD) COMPARE_THREADS=$(COMPARE_THREADS) bash tests/compare/run.sh

# every bad copy must fail the compare
compare-bad:
	COMPARE_BUILD=$(COMPARE_BUILD) COMPARE_THREADS=$(COMPARE_THREADS) bash tests/compare/run.sh --bad
