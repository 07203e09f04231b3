# Release 1.2's bypass ECO on release 1.1's final database

# Make does not include this file. Its rules, and the scripts that they run (flow/eco_bypass.tcl, eco_common.tcl,
# eco_finish.tcl, eco_held_route.py, eco_held_final.tcl, scripts/eco_checks.mk and the held-wire scripts), build
# release 1.2 at commit e873a1a, where the Makefile includes them from eco/eco.mk.

ECO_FLOW = $(ECO_BUILD)/flow
ECO_VIEWS = $(ECO_FLOW)/views

# Routing of the changed nets: "reroute" routes them in the database itself, where the detailed router may move
# neighbouring wires (release 1.2); "held" routes them in a scratch session around every other wire held fixed.
# The held method's detailed routing stops after BYPASS_HELD_ITERATIONS passes, because in its first trial the
# fault count stopped falling after ten (33 faults at passes 10 and 11) while each pass took five minutes.
BYPASS_ROUTING ?= reroute
BYPASS_HELD_ITERATIONS ?= 12

BYPASS_SETTINGS = FILL_CELLS RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER BYPASS_ROUTING BYPASS_HELD_ITERATIONS
BYPASS_OPENROAD = $(FLOW_OPENROAD) FLOW_BUILD=$(ECO_FLOW) $(call flow_env,$(BYPASS_SETTINGS))
eco_run = $(BYPASS_OPENROAD) openroad -exit -no_init -threads $(FLOW_THREADS) -log $(ECO_FLOW)/logs/$(1).log $(2)

.PHONY: eco eco-src eco-synth eco-stage eco-final eco-gds eco-views eco-force

eco: eco-gds eco-views

# The patched RTL synthesized with the flow's recipe, in a build folder of its own
# (a make of its own, because flow/flow.mk's rules hold one build folder)
eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_SYNTH) FLOW_THREADS=$(FLOW_THREADS) \
	    RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort | xargs)" $(ECO_SYNTH)/1_synth.v

# Stage stamps
$(ECO_FLOW)/eco.hash: $(FLOW_BUILD)/final.hash eco-synth eco-force
	@$(FLOW_HASH) $@ $< $(ECO_SYNTH)/1_synth.v $(BYPASS_STAGE_FILES) flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(BYPASS_SETTINGS))

$(ECO_FLOW)/final.hash: $(ECO_FLOW)/eco.hash eco-force
	@$(FLOW_HASH) $@ $< flow/final.tcl flow/open_stage.tcl $(FLOW_SDC) -- $(call flow_env,$(FINAL_SETTINGS))

$(ECO_FLOW)/views.hash: $(ECO_FLOW)/final.hash $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds eco-force
	@$(FLOW_HASH) $@ $< $(addprefix $(ECO_FLOW)/,final.odb final_max.spef final_min.spef final.gds) \
	    flow/views.tcl flow/views_liberty.tcl flow/open_stage.tcl constraints/*.sdc -- $(call flow_env,FILL_CELLS)

eco-force:
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports

# The change, made on release 1.1's final database. With held wires, the placing step writes the patched design,
# the changed nets are routed in a scratch session and copied back, and the stage fails if any other net's wires
# differ from release 1.1's.
BYPASS_STAGE_FILES = flow/eco_bypass.tcl flow/eco_common.tcl flow/eco_finish.tcl flow/eco_held_route.py \
    flow/eco_held_final.tcl scripts/held_wires.py
BYPASS_LEFS = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(name)='$(call flow_orfs_value,$(name))')
BYPASS_HELD_WIRES = $(FLOW_OPENROAD) openroad -python -exit scripts/held_wires.py

eco-stage: $(ECO_FLOW)/eco.odb
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.hash | $(FLOW_BUILD)/final.odb
	rm -f $@ $(ECO_FLOW)/eco_placed.odb $(ECO_FLOW)/eco_placed.def $(ECO_FLOW)/eco_routed.odb
	ECO_START=$(FLOW_BUILD)/final.odb ECO_CHAINS=$(FLOW_BUILD)/reports/scan_chains.rpt \
	    $(call eco_run,eco_bypass,flow/eco_bypass.tcl)
ifeq ($(BYPASS_ROUTING),held)
	$(BYPASS_OPENROAD) $(BYPASS_LEFS) openroad -python -exit -threads $(FLOW_THREADS) \
	    -log $(ECO_FLOW)/logs/eco_held_route.log flow/eco_held_route.py
	$(call eco_run,eco_held_final,flow/eco_held_final.tcl)
	set -o pipefail; $(BYPASS_HELD_WIRES) compare --before $(FLOW_BUILD)/final.odb --after $@ \
	    --changed $(ECO_FLOW)/reports/eco_changed_nets.txt --out $(ECO_FLOW)/reports/eco_held_wires.txt \
	    | tee $(ECO_FLOW)/logs/eco_held_wires.log || { rm -f $@; exit 1; }
endif

# The held-wire comparison must fail on a copy of the ECO's database with one held net moved by a track.
# BYPASS_HELD_BASE may name the routed copy that the held method writes ahead of its closing steps.
BYPASS_MOVED_NET ?= _000235_
BYPASS_HELD_BASE ?= $(ECO_FLOW)/eco.odb
.PHONY: eco-held-wires-bad
eco-held-wires-bad:
	@mkdir -p $(ECO_BUILD)/checks/cases
	$(BYPASS_HELD_WIRES) compare --before $(FLOW_BUILD)/final.odb --after $(BYPASS_HELD_BASE) \
	    --changed $(ECO_FLOW)/reports/eco_changed_nets.txt --out $(ECO_BUILD)/checks/cases/held_base.txt
	$(BYPASS_HELD_WIRES) move --database $(BYPASS_HELD_BASE) --net '$(BYPASS_MOVED_NET)' \
	    --out $(ECO_BUILD)/checks/cases/moved_wire.odb
	set -o pipefail; ! $(BYPASS_HELD_WIRES) compare --before $(FLOW_BUILD)/final.odb \
	    --after $(ECO_BUILD)/checks/cases/moved_wire.odb --changed $(ECO_FLOW)/reports/eco_changed_nets.txt \
	    --out $(ECO_BUILD)/checks/cases/moved_wire.txt | tee $(ECO_BUILD)/checks/cases/moved_wire.log
	grep '^FAIL held wires: $(BYPASS_MOVED_NET) is not in the changed set' $(ECO_BUILD)/checks/cases/moved_wire.log
	grep '^FAIL held wires: 1 held nets changed and 0 lost' $(ECO_BUILD)/checks/cases/moved_wire.log

# Final database, netlist and parasitics, as for release 1.1
eco-final: $(ECO_FLOW)/final.odb
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.hash | $(ECO_FLOW)/eco.odb
	$(call eco_run,final,flow/final.tcl)

# GDS by the platform's KLayout merge, in an ORFS results folder of the ECO's own
BYPASS_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/dhz/base
eco-gds: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.hash | $(ECO_FLOW)/final.odb
	@mkdir -p $(BYPASS_RESULTS) $(ECO_FLOW)/logs/ihp-sg13g2/dhz/base $(ECO_FLOW)/objects/ihp-sg13g2/dhz/base
	cp $(ECO_FLOW)/final.def $(BYPASS_RESULTS)/6_final.def
	rm -f $(BYPASS_RESULTS)/6_1_merged.gds $(BYPASS_RESULTS)/6_final.gds
	$(FLOW_ORFS) WORK_HOME=$(ECO_FLOW) do-gds
	cp $(BYPASS_RESULTS)/6_final.gds $@

# Hand-off views of release 1.2, from the ECO's database
BYPASS_VIEW_SESSION_FILES = $(addprefix $(ECO_VIEWS)/,dhz.gds dhz.lef dhz.v dhz_pins.txt dhz_max.spef dhz_min.spef dhz_func.sdc)
BYPASS_VIEW_FILES = $(BYPASS_VIEW_SESSION_FILES) $(addprefix $(ECO_VIEWS)/,dhz_shift.sdc dhz_slow.lib dhz_fast.lib dhz_chains.txt)
eco-views: $(BYPASS_VIEW_FILES)

$(BYPASS_VIEW_SESSION_FILES) &: $(ECO_FLOW)/views.hash
	$(call eco_run,views,flow/views.tcl)

$(ECO_VIEWS)/dhz_shift.sdc: $(ECO_FLOW)/views.hash
	$(BYPASS_OPENROAD) VIEW_MODE=shift openroad -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(ECO_FLOW)/logs/views_shift.log flow/views.tcl

$(ECO_VIEWS)/dhz_chains.txt: $(ECO_FLOW)/views.hash $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/reports/scan_chains.rpt $@

$(ECO_VIEWS)/dhz_%.lib: $(ECO_FLOW)/views.hash
	$(BYPASS_OPENROAD) VIEW_CORNER=$* openroad -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(ECO_FLOW)/logs/views_$*.log flow/views_liberty.tcl

# Setup slack of release 1.1's final database at the registers where the bypass select can go: stage 4 and stage 5
# of the recovery unit and the register read data. A report, not a check.
BYPASS_SLACK_REGISTERS = u_recover.c4_half_up* u_recover.c4_tie* u_recover.c5_* s_axil_rdata*

.PHONY: bypass-slack
bypass-slack:
	@mkdir -p $(ECO_BUILD)/reports
	SLACK_DB=$(FLOW_BUILD)/final.odb SLACK_CORNER=slow SLACK_SPEF=$(FLOW_BUILD)/final_max.spef \
	    SLACK_PATTERNS='$(BYPASS_SLACK_REGISTERS)' SLACK_TABLE=$(ECO_BUILD)/reports/bypass_slack.txt \
	    $(FLOW_OPENROAD) openroad -exit -no_init -threads 2 scripts/register_slack.tcl

# Setup at the slow corner and hold at the fast corner at every register pin on a net that the ECO routed again,
# on the final extraction; the ECO stage adds no repair cell, so a miss here stops the release
TOUCHED_RUN = $(FLOW_OPENROAD) TOUCHED_DB=$(ECO_FLOW)/final.odb TOUCHED_CHANGES=$(ECO_FLOW)/reports/eco_changes.txt \
    openroad -exit -no_init -threads 2 scripts/eco_touched.tcl

.PHONY: eco-touched eco-touched-bad
eco-touched:
	@mkdir -p $(ECO_BUILD)/checks
	set -o pipefail; TOUCHED_CORNER=slow TOUCHED_SPEF=$(ECO_FLOW)/final_max.spef TOUCHED_MARGIN=0 \
	    TOUCHED_TABLE=$(ECO_BUILD)/checks/touched_setup.txt $(TOUCHED_RUN) | tee $(ECO_BUILD)/checks/touched_setup.log
	set -o pipefail; TOUCHED_CORNER=fast TOUCHED_SPEF=$(ECO_FLOW)/final_min.spef TOUCHED_MARGIN=0 \
	    TOUCHED_TABLE=$(ECO_BUILD)/checks/touched_hold.txt $(TOUCHED_RUN) | tee $(ECO_BUILD)/checks/touched_hold.log
	@grep -h '^\(PASS\|FAIL\)' $(ECO_BUILD)/checks/touched_setup.log $(ECO_BUILD)/checks/touched_hold.log

# The same check must fail when asked for 1 ns of setup margin, more than the recovery stage has
eco-touched-bad:
	@mkdir -p $(ECO_BUILD)/checks/cases
	set -o pipefail; ! TOUCHED_CORNER=slow TOUCHED_SPEF=$(ECO_FLOW)/final_max.spef TOUCHED_MARGIN=1 \
	    TOUCHED_TABLE=$(ECO_BUILD)/checks/cases/touched_margin.txt $(TOUCHED_RUN) \
	    | tee $(ECO_BUILD)/checks/cases/touched_margin.log
	grep '^FAIL touched paths: setup slack' $(ECO_BUILD)/checks/cases/touched_margin.log

