# Release 1.3: the patched RTL laid out from synthesis

RELEASE_FLOW ?= build/release/flow
RELEASE_CHECKS ?= build/release/checks
RELEASE_CONFIG ?= signoff/dhz_patched.toml

# Each target runs flow/flow.mk's own rules in a sub-make on the release's build folder and on the patched RTL,
# which eco-src writes first. The stage stamps hold the RTL's paths and content, so a sub-make started another way
# would redo the stages.
RELEASE_RTL = $$(ls $(ECO_SRC)/rtl/*.v | sort | xargs)
RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(RELEASE_FLOW) FLOW_THREADS=$(FLOW_THREADS) \
    CHECKS_BUILD=$(RELEASE_CHECKS) RTL_FILES="$(RELEASE_RTL)"

.PHONY: release release-place release-early release-checks release-rtl-checks release-layout-checks

# GDS, hand-off views and the synthesized netlist
release: eco-src
	+$(RELEASE_MAKE) gds views $(RELEASE_FLOW)/1_synth.v

# Placement with the floorplan check and its bad input, and the constraints on the placed database
release-place: eco-src
	+$(RELEASE_MAKE) place check-floorplan check-floorplan-bad
	signoff run $(RELEASE_CONFIG) --early $(RELEASE_FLOW)/placed.odb --out build/signoff/release_early

# Own checks of the patched RTL and of the release's database, each with its bad input
release-checks: release-rtl-checks release-layout-checks

release-rtl-checks: eco-src
	+HD_SRC=$(ECO_SRC) HD_BUILD=$(RELEASE_CHECKS)/hd $(RELEASE_MAKE) hd hd-bad
	+$(MAKE) --no-print-directory eco-xcheck compare-eco compare-eco-bad

release-layout-checks: eco-src
	+HD_SRC=$(ECO_SRC) HD_BUILD=$(RELEASE_CHECKS)/hd_netlist $(RELEASE_MAKE) -k scan-sim scan-sim-bad outline \
	    outline-bad trees trees-bad views-load views-load-bad hold-classes hold-classes-bad hd-netlist hd-netlist-bad
