# Moosburg-DHZ build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CANDIDATES ?= 4
FLOW_THREADS ?= 8

.PHONY: all ci model-test bench unit signoff-quick signoff-mutants signoff-coverage early signoff own-checks ir-tm2 clean \
    eco-model-test eco-signoff-quick eco-signoff-mutants eco-signoff-coverage eco-checks

all: place

# flow stages: synth, floorplan, scan, pdn, place, stitch, cts, grt, drt, final, gds, views
include flow/flow.mk

# release 1.2: the bypass ECO on release 1.1's final database
include eco/eco.mk

# own checks: four-state reset simulation, the 1280x720 frame pair on the RTL and on the final netlist, scan shift,
# outline, clock trees, the hand-off views in a parent, hold repair classes, the write 1 to clear edge and the
# comparison with release 1.0
include tests/tests.mk
include scripts/checks.mk

# model self-tests
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# the testbench, built as signoff builds it
bench:
	bash tests/run_bench.sh

# unit benches
unit:
	bash tests/unit/control/run.sh
	bash tests/unit/front/run.sh
	bash tests/unit/trans/run.sh
	bash tests/unit/solver/run.sh
	bash tests/unit/recovery/run.sh

# sign-off groups that need only the sources
signoff-quick:
	signoff run signoff/dhz.toml --only lock,design,bench --out build/signoff/quick

signoff-mutants:
	signoff run signoff/dhz.toml --only mutants -j 8 --out build/signoff/mutants

signoff-coverage:
	signoff run signoff/dhz.toml --only coverage --out build/signoff/coverage

# release 1.2: the same groups on the patched copy, and the patched model's self-tests
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

eco-signoff-quick: eco-src
	signoff run signoff/dhz_bypass.toml --only design,bench --out build/signoff/eco_quick

eco-signoff-mutants: eco-src
	signoff run signoff/dhz_bypass.toml --only mutants -j 8 --out build/signoff/eco_mutants

eco-signoff-coverage: eco-src
	signoff run signoff/dhz_bypass.toml --only coverage --out build/signoff/eco_coverage

# constraints judged on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run signoff/dhz.toml --early $(FLOW_BUILD)/placed.odb --out build/signoff/early

# continuous integration: sources, model, bench, coverage, mutants, flow through placement
ci: model-test signoff-quick signoff-coverage signoff-mutants eco-model-test eco-signoff-quick eco-signoff-coverage \
    eco-signoff-mutants place early check-floorplan check-floorplan-bad

# the whole sign-off: release 1.1 to GDS and the views, the release 1.2 ECO on its database, then the command with
# every group on both configurations, one after the other, and beside them the own checks of both databases, which
# only read them; the command's logs are printed when all have ended. A release run gives SIGNOFF_FLAGS=--record,
# which writes the figures of each configuration to runs/signoff.csv; the two runs don't overlap, so neither
# writes over the other's rows.
SIGNOFF_FLAGS ?=
signoff: gds views $(FLOW_BUILD)/1_synth.v eco
	@mkdir -p build/signoff
	rm -f build/signoff/full.status build/signoff/bypass.status
	status=0; \
	{ signoff run signoff/dhz.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full \
	      > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status; \
	  signoff run signoff/dhz_bypass.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/bypass \
	      > build/signoff/bypass.log 2>&1; echo $$? > build/signoff/bypass.status; } & \
	signoff_pid=$$!; \
	$(MAKE) -k own-checks eco-checks || status=1; \
	wait $$signoff_pid; \
	cat build/signoff/full.log build/signoff/bypass.log; \
	for run in full bypass; do [ "$$(cat build/signoff/$$run.status)" = 0 ] || status=1; done; \
	exit $$status

# own checks of the release 1.2 database and RTL
eco-checks: eco-own-checks eco-touched eco-touched-bad compare-eco compare-eco-bad eco-xcheck

own-checks: xcheck xcheck-bad hd hd-bad scan-sim scan-sim-bad outline outline-bad trees trees-bad \
    views-load views-load-bad hold-classes hold-classes-bad hd-netlist hd-netlist-bad bench-w1c-bad \
    compare compare-bad

# static IR drop with the supply fed only where the chip's TopMetal2 lines cross the straps, at the pitch that
# doc/integration.rst asks of the chip, instead of over the whole length of every strap
IR_TM2_PITCH ?= 151.2

ir-tm2: $(FLOW_BUILD)/final.odb
	IR_DB=$(FLOW_BUILD)/final.odb IR_TM2_PITCH=$(IR_TM2_PITCH) IR_CONFIG=signoff/ir/dhz.toml \
	    openroad -exit -no_init -threads 1 scripts/ir_sources.tcl
	signoff run signoff/ir/dhz.toml --only power,ir -j $(FLOW_THREADS) --out build/signoff/ir_tm2

clean:
	rm -rf build/flow build/signoff

# hand-off views load check, hold repair classes, and the write 1 to clear edge check
include scripts/views.mk
include scripts/hold.mk
include tests/w1c.mk
include scripts/eco_checks.mk
include scripts/eco_power.mk
