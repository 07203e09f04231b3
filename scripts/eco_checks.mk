# Own checks on the ECO's database

# Each check runs release 1.1's own rule in a sub-make, pointed at the ECO's files. Those files are never
# prerequisites, because their rules would start a flow stage, so each check fails by itself when one is missing.
ECO_CHECKS_FLOW ?= $(or $(ECO_FLOW),build/eco/flow)
ECO_CHECKS_BUILD ?= $(or $(ECO_BUILD),build/eco)/checks
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory CHECKS_BUILD=$(ECO_CHECKS_BUILD)

# Scan flops that the ECO adds to the chains of release 1.1
ECO_NEW_FLOPS ?= 3
ECO_BASE_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.rpt

# Release 1.1's stage databases. A hold cell found in none of them is classed under the ECO.
ECO_HOLD_STAGES ?= $(foreach stage,cts grt routed eco final,$(FLOW_BUILD)/$(stage).odb)

.PHONY: eco-own-checks eco-scan-sim eco-scan-sim-bad eco-trees eco-trees-bad eco-views-load eco-views-load-bad \
    eco-hold-classes eco-hold-classes-bad eco-hold-link eco-hd-netlist eco-hd-netlist-bad

eco-own-checks: eco-scan-sim eco-scan-sim-bad eco-trees eco-trees-bad eco-views-load eco-views-load-bad \
    eco-hold-classes eco-hold-classes-bad eco-hd-netlist eco-hd-netlist-bad

# Fail on any missing or empty input
eco_need = @missing=; \
    for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
    if [ -n "$$missing" ]; then echo "FAIL $@: missing or empty:$$missing"; exit 1; fi; \
    echo "$@: reading $(1)"

# Compare the chain report of the ECO with release 1.1's: no chain may shrink, and the total must grow by exactly
# the ECO's new flops
eco_chain_growth = awk -v added=$(ECO_NEW_FLOPS) ' \
    FNR == 1 { file++ } \
    $$1 == "chain" { size[file, $$2] = $$6; total[file] += $$6; chains[$$2] = 1 } \
    END { \
        status = 0; \
        for (chain = 0; chain in chains; chain++) { \
            print "chain " chain ": " size[1, chain] " flops in release 1.1, " size[2, chain] " in the ECO"; \
            if (size[2, chain] < size[1, chain]) { print "FAIL scan chain growth: chain " chain " shrank"; status = 1 } \
        } \
        if (total[2] - total[1] != added) { \
            print "FAIL scan chain growth: " total[2] - total[1] " flops added, " added " expected"; status = 1 \
        } \
        if (!status) print "PASS scan chain growth: " total[1] " flops in release 1.1, " total[2] " in the ECO"; \
        exit status \
    }' $(1) $(2)

# Scan shift through every chain at its new length
eco-scan-sim:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.odb $(ECO_CHECKS_FLOW)/reports/scan_chains.rpt $(ECO_BASE_CHAINS))
	+$(ECO_CHECKS_MAKE) SCAN_DB=$(ECO_CHECKS_FLOW)/final.odb SCAN_CHAINS=$(ECO_CHECKS_FLOW)/reports/scan_chains.rpt \
	    scan-sim
	set -o pipefail; $(call eco_chain_growth,$(ECO_BASE_CHAINS),$(ECO_CHECKS_FLOW)/reports/scan_chains.rpt) \
	    | tee $(ECO_CHECKS_BUILD)/scan/growth.log

# Swapped scan inputs in chain 1, and a chain report with one flop more than the ECO adds left out of chain 7, so
# that chain 7 ends shorter than in release 1.1 and the total falls short, wherever the new flops were stitched
eco-scan-sim-bad:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.odb $(ECO_CHECKS_FLOW)/reports/scan_chains.rpt $(ECO_BASE_CHAINS))
	+$(ECO_CHECKS_MAKE) SCAN_DB=$(ECO_CHECKS_FLOW)/final.odb SCAN_CHAINS=$(ECO_CHECKS_FLOW)/reports/scan_chains.rpt \
	    scan-sim-bad
	awk -v count=$$(($(ECO_NEW_FLOPS) + 1)) ' \
	    $$1 == "chain" { chain = $$2; if (chain == 7) { $$6 = $$6 - count; left = count } print; next } \
	    chain == 7 && left > 0 { left--; next } \
	    { print }' $(ECO_CHECKS_FLOW)/reports/scan_chains.rpt > $(ECO_CHECKS_BUILD)/scan_swapped/unstitched_flops.rpt
	set -o pipefail; ! $(call eco_chain_growth,$(ECO_BASE_CHAINS),$(ECO_CHECKS_BUILD)/scan_swapped/unstitched_flops.rpt) \
	    | tee $(ECO_CHECKS_BUILD)/scan_swapped/growth.log
	grep '^FAIL scan chain growth: chain 7 shrank' $(ECO_CHECKS_BUILD)/scan_swapped/growth.log
	grep '^FAIL scan chain growth: .* flops added' $(ECO_CHECKS_BUILD)/scan_swapped/growth.log

# Clock trees of the final database at both corners
eco-trees:
	$(call eco_need,$(addprefix $(ECO_CHECKS_FLOW)/,final.odb final_max.spef final_min.spef))
	+$(ECO_CHECKS_MAKE) TREES_FLOW=$(ECO_CHECKS_FLOW) TREES_STAGES=final trees

eco-trees-bad:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.odb)
	+$(ECO_CHECKS_MAKE) TREES_FLOW=$(ECO_CHECKS_FLOW) TREES_BAD_STAGE=final trees-bad

# Views loaded in a parent. The block's figures are measured again on every run, because nothing here follows the
# ECO's database, and the bad case keeps a folder of its own so that the two can run at the same time.
ECO_VIEW_FILES = $(addprefix $(ECO_CHECKS_FLOW)/,final.odb final_max.spef final_min.spef) \
    $(addprefix $(ECO_CHECKS_FLOW)/views/,dhz.lef dhz_slow.lib dhz_fast.lib)
eco_view_check = $(ECO_CHECKS_MAKE) VIEW_FLOW=$(ECO_CHECKS_FLOW) VIEW_INPUTS= VIEW_STAMP= VIEW_CHECK_DIR=$(1) $(2)

# Fail on views older than the database that they were written from
eco_views_fresh = @stale=; \
    for file in $(wildcard $(ECO_CHECKS_FLOW)/views/*); do \
        [ $$file -nt $(ECO_CHECKS_FLOW)/final.odb ] || stale="$$stale $$file"; \
    done; \
    if [ -n "$$stale" ]; then echo "FAIL $@: older than $(ECO_CHECKS_FLOW)/final.odb:$$stale"; exit 1; fi

eco-views-load:
	$(call eco_need,$(ECO_VIEW_FILES))
	$(eco_views_fresh)
	rm -f $(ECO_CHECKS_BUILD)/views/block_slow.txt $(ECO_CHECKS_BUILD)/views/block_fast.txt
	+$(call eco_view_check,$(ECO_CHECKS_BUILD)/views,views-load)

eco-views-load-bad:
	$(call eco_need,$(ECO_VIEW_FILES))
	rm -f $(ECO_CHECKS_BUILD)/views_bad/block_slow.txt
	+$(call eco_view_check,$(ECO_CHECKS_BUILD)/views_bad,views-load-bad)

# Hold classes. The ECO's database is read through a link named bypass.odb, because the check names a stage after
# its database's file, and final would merge the ECO's hold cells with those of release 1.1's final database.
ECO_HOLD_DB = $(ECO_CHECKS_BUILD)/hold/bypass.odb
ECO_HOLD_MAKE = $(ECO_CHECKS_MAKE) HOLD_FLOW=$(ECO_CHECKS_FLOW) HOLD_FINAL_DB=$(ECO_HOLD_DB) \
    HOLD_STAGE_DBS='$(ECO_HOLD_STAGES)'

eco-hold-link:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.odb $(ECO_CHECKS_FLOW)/final_min.spef $(ECO_HOLD_STAGES))
	@mkdir -p $(dir $(ECO_HOLD_DB))
	ln -sfn $(abspath $(ECO_CHECKS_FLOW)/final.odb) $(ECO_HOLD_DB)

eco-hold-classes: eco-hold-link
	+$(ECO_HOLD_MAKE) hold-classes

eco-hold-classes-bad: eco-hold-link
	+$(ECO_HOLD_MAKE) hold-classes-bad

# The 1280x720 pair on the ECO's netlist, with the patched bench, model and case generator
ECO_HD_MAKE = HD_SRC=$(ECO_SRC) HD_BUILD=$(ECO_CHECKS_BUILD)/hd_netlist $(ECO_CHECKS_MAKE) HD_NETLIST=$(ECO_CHECKS_FLOW)/final.v

eco-hd-netlist:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.v)
	+$(ECO_HD_MAKE) hd-netlist

eco-hd-netlist-bad:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.v)
	+$(ECO_HD_MAKE) hd-netlist-bad
