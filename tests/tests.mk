# Simulation checks outside the sign-off bench

PYTHON ?= python3
CANDIDATES ?= 4

TESTS_RTL_CANDIDATES := $(shell sed -n 's/.*parameter *CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/dhz.v | head -n 1)

.PHONY: xcheck xcheck-bad hd hd-bad tests-clean

xcheck:
	CANDIDATES=$(CANDIDATES) bash tests/xcheck/run.sh

xcheck-bad:
	CANDIDATES=$(CANDIDATES) bash tests/xcheck/run.sh --bad

hd:
	@if [ "$(CANDIDATES)" != "$(TESTS_RTL_CANDIDATES)" ]; then \
	    echo "hd: note: CANDIDATES=$(CANDIDATES), but the bench runs rtl/dhz.v's default $(TESTS_RTL_CANDIDATES)"; \
	fi
	PYTHON=$(PYTHON) bash tests/hd/run.sh

# the log edits need a passing log of the pair, and the two must not share
# build/hd at the same time under make -j
hd-bad: hd
	PYTHON=$(PYTHON) bash tests/hd/run.sh --bad

# The pair on a netlist, by default the final one, with cell models from the kit's typical Liberty. HD_CELLS=verilog
# takes the kit's Verilog cell models instead.
HD_NETLIST ?= $(FLOW_BUILD)/final.v
HD_CELLS ?= liberty

.PHONY: hd-netlist hd-netlist-bad

hd-netlist:
	HD_CELLS=$(HD_CELLS) PYTHON=$(PYTHON) bash tests/hd/run.sh --netlist $(HD_NETLIST)

hd-netlist-bad:
	HD_CELLS=$(HD_CELLS) PYTHON=$(PYTHON) bash tests/hd/run.sh --netlist $(HD_NETLIST) --bad

tests-clean:
	rm -rf build/xcheck build/hd build/hd_netlist

include tests/compare/compare.mk
