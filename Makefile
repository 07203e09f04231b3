# Moosburg-DHZ build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CANDIDATES ?= 4
FLOW_THREADS ?= 8

.PHONY: all ci model-test bench unit signoff-quick signoff-mutants signoff-coverage early signoff signoff-1.1 own-checks \
    ir-tm2 clean eco-model-test eco-signoff-quick eco-signoff-mutants eco-signoff-coverage

all: place

# flow stages: synth, floorplan, scan, pdn, place, stitch, cts, grt, drt, final, gds, views
include flow/flow.mk

# the patched copy of the RTL, model, bench and cases (releases 1.2 and 1.3)
include eco/eco.mk

# release 1.3: the patched RTL laid out from synthesis
include flow/release.mk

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

# release 1.3: the same groups on the patched copy, and the patched model's self-tests
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

eco-signoff-quick: eco-src
	signoff run $(RELEASE_CONFIG) --only lock,design,bench --out build/signoff/eco_quick

eco-signoff-mutants: eco-src
	signoff run $(RELEASE_CONFIG) --only mutants -j 8 --out build/signoff/eco_mutants

eco-signoff-coverage: eco-src
	signoff run $(RELEASE_CONFIG) --only coverage --out build/signoff/eco_coverage

# constraints judged on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run signoff/dhz.toml --early $(FLOW_BUILD)/placed.odb --out build/signoff/early

# continuous integration: sources, model, bench, coverage and mutants of releases 1.1 and 1.3, and release 1.3's
# flow through placement with the early constraint check and the floorplan check
ci: model-test signoff-quick signoff-coverage signoff-mutants eco-model-test eco-signoff-quick eco-signoff-coverage \
    eco-signoff-mutants release-place

# The whole sign-off of release 1.3: the patched RTL to GDS and the views, then the command with every group, and
# beside it the own checks, which only read the database; the command's log is printed when both have ended. A
# release run gives SIGNOFF_FLAGS=--record, which writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: release
	@mkdir -p build/signoff
	rm -f build/signoff/release.status
	status=0; \
	{ signoff run $(RELEASE_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/release \
	      > build/signoff/release.log 2>&1; echo $$? > build/signoff/release.status; } & \
	signoff_pid=$$!; \
	$(MAKE) -k release-checks || status=1; \
	wait $$signoff_pid; \
	cat build/signoff/release.log; \
	[ "$$(cat build/signoff/release.status)" = 0 ] || status=1; \
	exit $$status

# Release 1.1 from synthesis to GDS and the views, signed off with its own configuration and checks
signoff-1.1: gds views $(FLOW_BUILD)/1_synth.v
	@mkdir -p build/signoff
	status=0; \
	{ signoff run signoff/dhz.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full \
	      > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.status; } & \
	signoff_pid=$$!; \
	$(MAKE) -k own-checks || status=1; \
	wait $$signoff_pid; \
	cat build/signoff/full.log; \
	[ "$$(cat build/signoff/full.status)" = 0 ] || status=1; \
	exit $$status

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
include scripts/eco_power.mk
