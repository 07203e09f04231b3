# The patched RTL, model, bench and cases: release 1.1's files with eco/bypass.patch

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth

# Cases whose scenarios the patch touches, written again by the patched generator
ECO_CASES ?= collisions bypass low_floor bank_reload reset_commands reset_timing

.PHONY: eco-src eco-xcheck

# Patched copy of the release files
eco-src:
	bash scripts/eco_src.sh $(ECO_SRC) $(ECO_CASES)

# The four-state reset check on the patched RTL, which reads ID version 0x02
eco-xcheck:
	XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_VERSION=2 XCHECK_BUILD=$(ECO_BUILD)/checks/xcheck CANDIDATES=$(CANDIDATES) bash tests/xcheck/run.sh
