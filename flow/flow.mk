# dhz flow: synthesis in ORFS, then own stages to GDS and the hand-off views

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CANDIDATES ?= 4

# Floorplan
REMOVE_ABC_BUFFERS ?= 1
START_UTILIZATION ?= 52
ASPECT_RATIO ?= 1.4
DIE_MARGIN ?= 20
MACRO_HALO ?= 10
CHANNEL_WIDTH ?= 110
TRANS_STRIP ?= 150
# Cell area of the frozen RTL (commit 49e40c9), which fixes the outline from here on
OUTLINE_CELL_AREA ?= 834992
NORTH_SOUTH_PIN_LAYERS ?= Metal2 Metal4
WEST_EAST_PIN_LAYERS ?= Metal3
FLOORPLAN_SETTINGS = REMOVE_ABC_BUFFERS START_UTILIZATION ASPECT_RATIO DIE_MARGIN MACRO_HALO CHANNEL_WIDTH \
    TRANS_STRIP OUTLINE_CELL_AREA NORTH_SOUTH_PIN_LAYERS WEST_EAST_PIN_LAYERS

# Scan
SCAN_CHAINS_CLK ?= 7
SCAN_CHAINS_AXIL ?= 1
SCAN_SETTINGS = SCAN_CHAINS_CLK SCAN_CHAINS_AXIL

# Power grid
RAIL_WIDTH ?= 0.44
STRAP_WIDTH ?= 2.2
STRAP_PITCH ?= 75.6
LOGIC_STRAP_PITCH ?= 60
MACRO_STRAP_PITCH ?= 15
IR_DROP_LIMIT ?= 2
PDN_SETTINGS = RAIL_WIDTH STRAP_WIDTH STRAP_PITCH LOGIC_STRAP_PITCH MACRO_STRAP_PITCH IR_DROP_LIMIT

# Placement
PLACE_DENSITY ?= 0.60
PLACE_TIMING_DRIVEN ?= 1
MIN_ROUTING_LAYER ?= Metal1
MAX_ROUTING_LAYER ?= Metal5
PLACE_SETTINGS = PLACE_DENSITY PLACE_TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER IR_DROP_LIMIT

# Scan stitching, on the placed database
STITCH_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Clock trees: at most 8 sinks a leaf for the kit's fanout limit of 8
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 150
CTS_BUF_DISTANCE ?= 300
CLOCK_WIRE_LENGTH ?= 400
HOLD_MARGIN ?= 0.05
GATE_GROUP_SPAN ?= 220
GATE_DIRECT_LOADS ?= 0
GATE_DIRECT_SPAN ?= 0
GATE_BALANCE_TOLERANCE ?= 0.1
GATE_BALANCE_PASSES ?= 8
# Most lead in ns of a macro's clock before the registers' mean at the slow corner after the tree stage, on
# placement estimates: make trees allows 0.4 ns, and the routed extraction read the macros up to 0.06 ns earlier
# than the tree stage in run 54
CTS_MACRO_OFFSET ?= 0.3
CTS_SETTINGS = GATE_GROUP_SPAN GATE_DIRECT_LOADS GATE_DIRECT_SPAN GATE_BALANCE_TOLERANCE GATE_BALANCE_PASSES CTS_MACRO_OFFSET CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CLOCK_WIRE_LENGTH HOLD_MARGIN \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Routing: signals on Metal1 to Metal5; plain fill, because decap cells break Metal1 spacing in the kit's deck
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
GRT_SETTINGS = HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
DRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS
RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ECO on the routed database: the routed extraction shows slew, capacitance and hold misses at the macro pins that
# the estimates of the earlier stages hid
ECO_HOLD_MARGIN ?= 0.1
ECO_TREE_GAP ?= 0.05
ECO_SETUP_MARGIN ?= 0.1
# Setup margin of the hold repair, which times its new nets without parasitics (run 58)
ECO_HOLD_SETUP_MARGIN ?= 0.2
# Setup target of the useful skew, on the routed extraction before the ECO's own routing, which read 0.05 ns
# better than the final extraction in ECO try 2 (runs/10-setup-eco.rst)
ECO_SETUP_TARGET ?= 0.08
# Slowest output edge in ns of a driver on a path under the setup target before its buffer is moved to it, and
# the least distance in um of such a move
ECO_DRIVER_SLEW ?= 0.3
ECO_DRIVER_DISTANCE ?= 30
# Load in pF above which a macro output is buffered before the ECO's own routing, 90% of the SRAMs' 64 fF limit
ECO_MACRO_LOAD ?= 0.058
# Clock tree limits of make trees, kept with a margin for the ECO's own routing: a macro may lead the registers' mean
# by at most 0.4 ns, and no register may arrive more than 0.3 ns after the earliest, which also bounds the useful skew
ECO_MACRO_OFFSET ?= 0.32
ECO_LATE_LIMIT ?= 0.26
# Least hold slack in ns at the loads of a delay cell that the ECO takes off a path near failing setup
ECO_HOLD_KEEP ?= 0.02
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_TREE_GAP ECO_SETUP_MARGIN ECO_HOLD_SETUP_MARGIN ECO_SETUP_TARGET ECO_DRIVER_SLEW ECO_DRIVER_DISTANCE ECO_MACRO_LOAD ECO_MACRO_OFFSET ECO_LATE_LIMIT ECO_HOLD_KEEP FILL_CELLS RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FINAL_SETTINGS = FILL_CELLS RCX_RULES

FLOW_SDC = constraints/dhz_flow.sdc constraints/dhz_common.sdc constraints/dhz_interfaces.sdc
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/dhz/base
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) CANDIDATES=$(CANDIDATES) RTL_FILES="$(RTL_FILES)"
flow_orfs_value = $(shell make -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_BUILD) print-$(1) | sed -n 's/^$(1): //p')
flow_env = $(foreach name,$(1),$(name)='$($(name))')
FLOW_HASH = tclsh flow/stage_hash.tcl
FLOW_OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) DONT_USE_CELLS='$(call flow_orfs_value,DONT_USE_CELLS)' \
    SLOW_LIB_FILES='$(call flow_orfs_value,SLOW_LIB_FILES)' FAST_LIB_FILES='$(call flow_orfs_value,FAST_LIB_FILES)'
flow_run = $(FLOW_OPENROAD) $(call flow_env,$(2)) \
    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl

.PHONY: synth floorplan scan pdn place stitch cts grt drt eco final gds views check-floorplan check-floorplan-bad flow-force

synth: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.odb
stitch: $(FLOW_BUILD)/stitched.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
drt: $(FLOW_BUILD)/routed.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
VIEWS = $(FLOW_BUILD)/views
VIEW_SESSION_FILES = $(addprefix $(VIEWS)/,dhz.gds dhz.lef dhz.v dhz_pins.txt dhz_max.spef dhz_min.spef dhz_func.sdc)
VIEW_FILES = $(VIEW_SESSION_FILES) $(addprefix $(VIEWS)/,dhz_shift.sdc dhz_slow.lib dhz_fast.lib dhz_chains.txt)
views: $(VIEW_FILES)

# Stage stamps, rewritten only when their inputs' content changes
$(FLOW_BUILD)/synth.hash: flow-force
	@$(FLOW_HASH) $@ $(RTL_FILES) flow/config.mk flow/synth.tcl $(FLOW_SDC) -- CANDIDATES=$(CANDIDATES)

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash flow-force
	@$(FLOW_HASH) $@ $< flow/floorplan.tcl flow/open_stage.tcl -- \
	    $(call flow_env,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/floorplan.hash flow-force
	@$(FLOW_HASH) $@ $< flow/scan.tcl flow/open_stage.tcl -- \
	    $(call flow_env,$(SCAN_SETTINGS))

$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/scan.hash flow-force
	@$(FLOW_HASH) $@ $< flow/pdn.tcl flow/open_stage.tcl -- \
	    $(call flow_env,$(PDN_SETTINGS))

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/pdn.hash flow-force
	@$(FLOW_HASH) $@ $< flow/place.tcl flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(PLACE_SETTINGS))

$(FLOW_BUILD)/stitch.hash: $(FLOW_BUILD)/place.hash flow-force
	@$(FLOW_HASH) $@ $< flow/stitch.tcl flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(STITCH_SETTINGS))

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/stitch.hash flow-force
	@$(FLOW_HASH) $@ $< flow/cts.tcl flow/balance_gates.tcl flow/macro_clocks.tcl flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(CTS_SETTINGS))

$(FLOW_BUILD)/grt.hash: $(FLOW_BUILD)/cts.hash flow-force
	@$(FLOW_HASH) $@ $< flow/grt.tcl flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(GRT_SETTINGS))

$(FLOW_BUILD)/drt.hash: $(FLOW_BUILD)/grt.hash flow-force
	@$(FLOW_HASH) $@ $< flow/drt.tcl flow/open_stage.tcl flow/routing.tcl -- \
	    $(call flow_env,$(DRT_SETTINGS))

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/drt.hash flow-force
	@$(FLOW_HASH) $@ $< flow/eco.tcl flow/macro_clocks.tcl flow/extract.tcl flow/open_stage.tcl flow/routing.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(ECO_SETTINGS))

$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco.hash flow-force
	@$(FLOW_HASH) $@ $< flow/final.tcl flow/open_stage.tcl $(FLOW_SDC) -- \
	    $(call flow_env,$(FINAL_SETTINGS))

# The views follow the final database's content, parasitics and layout, not only the final stage's inputs
$(FLOW_BUILD)/views.hash: $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds flow-force
	@$(FLOW_HASH) $@ $< $(addprefix $(FLOW_BUILD)/,final.odb final_max.spef final_min.spef final.gds) \
	    flow/views.tcl flow/views_liberty.tcl flow/open_stage.tcl constraints/*.sdc -- $(call flow_env,FILL_CELLS)

# Synthesis in ORFS, redone from scratch because ORFS itself follows dates
$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.hash
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

# Synthesized netlist for sign-off's gate simulation and equivalence
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# Own stages in OpenROAD
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash | $(FLOW_BUILD)/synth.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(call flow_run,floorplan,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash | $(FLOW_BUILD)/floorplan.odb
	$(call flow_run,scan,$(SCAN_SETTINGS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash | $(FLOW_BUILD)/scan.odb
	$(call flow_run,pdn,$(PDN_SETTINGS))

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.hash | $(FLOW_BUILD)/pdn.odb
	$(call flow_run,place,$(PLACE_SETTINGS))

$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/stitch.hash | $(FLOW_BUILD)/placed.odb
	$(call flow_run,stitch,$(STITCH_SETTINGS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash | $(FLOW_BUILD)/stitched.odb
	$(call flow_run,cts,$(CTS_SETTINGS))

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.hash | $(FLOW_BUILD)/cts.odb
	$(call flow_run,grt,$(GRT_SETTINGS))

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/drt.hash | $(FLOW_BUILD)/grt.odb
	$(call flow_run,drt,$(DRT_SETTINGS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash | $(FLOW_BUILD)/routed.odb
	$(FLOW_OPENROAD) EXTRACT_DB=$(FLOW_BUILD)/routed.odb EXTRACT_PREFIX=$(FLOW_BUILD)/routed RCX_RULES=$(RCX_RULES) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/extract_routed.log flow/extract.tcl
	$(call flow_run,eco,$(ECO_SETTINGS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash | $(FLOW_BUILD)/eco.odb
	$(call flow_run,final,$(FINAL_SETTINGS))

# GDS by the platform's KLayout merge, from a copy of the DEF in ORFS's results folder, where the generated
# technology file finds its LEFs
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.hash | $(FLOW_BUILD)/final.odb
	cp $(FLOW_BUILD)/final.def $(FLOW_RESULTS)/6_final.def
	rm -f $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds
	$(FLOW_ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# Views: functional constraints, abstract, netlist, layout, parasitics and pin order in one session, the shift
# constraints in a second, then Liberty one corner a session, because with both corners loaded the fast model takes
# the slow clock to output
$(VIEW_SESSION_FILES) &: $(FLOW_BUILD)/views.hash
	$(call flow_run,views,FILL_CELLS)

$(VIEWS)/dhz_shift.sdc: $(FLOW_BUILD)/views.hash
	$(FLOW_OPENROAD) VIEW_MODE=shift openroad -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(FLOW_BUILD)/logs/views_shift.log flow/views.tcl

# Scan chains in shift order, as the stitching stage wrote them
$(VIEWS)/dhz_chains.txt: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/reports/scan_chains.rpt $@

$(VIEWS)/dhz_%.lib: $(FLOW_BUILD)/views.hash
	$(FLOW_OPENROAD) VIEW_CORNER=$* openroad -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(FLOW_BUILD)/logs/views_$*.log flow/views_liberty.tcl

# Keep one thread count for each build folder, because the placer and router give another layout at another count
# and the stamps above don't hold it
flow-force:
	@mkdir -p $(FLOW_BUILD)
	@if [ -f $(FLOW_BUILD)/threads ] && [ "$$(cat $(FLOW_BUILD)/threads)" != "$(FLOW_THREADS)" ]; then \
	    echo "$(FLOW_BUILD) was built with FLOW_THREADS=$$(cat $(FLOW_BUILD)/threads), not $(FLOW_THREADS): use that count or an empty folder"; \
	    exit 1; \
	fi
	@echo "$(FLOW_THREADS)" > $(FLOW_BUILD)/threads

# Floorplan and scan check on the placed database
FLOW_CHECK = $(FLOW_OPENROAD) $(call flow_env,$(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)) \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/placed.odb
	FLOORPLAN_DB=$< $(FLOW_CHECK)

# The same check must fail on a copy with u_trans mirrored
check-floorplan-bad: $(FLOW_BUILD)/placed.odb
	@mkdir -p $(FLOW_BUILD)/cases
	FLOORPLAN_GOOD_DB=$< FLOORPLAN_DB=$(FLOW_BUILD)/cases/rotated_macro.odb \
	    openroad -exit -no_init tests/cases/floorplan_rotated_macro.tcl
	! FLOORPLAN_DB=$(FLOW_BUILD)/cases/rotated_macro.odb $(FLOW_CHECK) > $(FLOW_BUILD)/cases/rotated_macro.log
	grep '^FAIL u_trans:' $(FLOW_BUILD)/cases/rotated_macro.log
	tail -1 $(FLOW_BUILD)/cases/rotated_macro.log
