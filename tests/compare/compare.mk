# Lockstep comparison against a release

COMPARE_BUILD ?= build/compare
COMPARE_THREADS ?= 4

.PHONY: compare compare-bad compare-eco compare-eco-bad

compare:
	COMPARE_BUILD=$(COMPARE_BUILD) COMPARE_THREADS=$(COMPARE_THREADS) bash tests/compare/run.sh

# every bad copy must fail the compare
compare-bad:
	COMPARE_BUILD=$(COMPARE_BUILD) COMPARE_THREADS=$(COMPARE_THREADS) bash tests/compare/run.sh --bad

# the patched RTL (release 1.3) against release 1.1, random and directed seeds
COMPARE_ECO_BUILD ?= build/compare-eco
COMPARE_ECO_RTL ?= build/eco/src/rtl

compare-eco:
	COMPARE_BUILD=$(COMPARE_ECO_BUILD) COMPARE_RTL=$(COMPARE_ECO_RTL) COMPARE_THREADS=$(COMPARE_THREADS) \
	    bash tests/compare/run.sh --eco

compare-eco-bad:
	COMPARE_BUILD=$(COMPARE_ECO_BUILD) COMPARE_RTL=$(COMPARE_ECO_RTL) COMPARE_THREADS=$(COMPARE_THREADS) \
	    bash tests/compare/run.sh --eco --bad
