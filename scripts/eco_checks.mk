# Own checks on the ECO's database

# Make does not include this file. The checks of release 1.2's ECO run at commit e873a1a, where the Makefile
# includes it.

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

# Clock trees of the final database at both corners, and the insertion delay of each clock leaf against release
# 1.1's. A leaf that moves by more than ECO_LEAF_LIMIT ps without gaining or losing a sink needs a line
# "net corner reason" in ECO_LEAF_REASONS.
ECO_LEAF_BASE ?= $(FLOW_BUILD)
ECO_LEAF_REASONS ?= eco/leaf_moves.txt
ECO_LEAF_LIMIT ?= 5.0
ECO_LEAF_FILES = $(foreach flow,$(ECO_LEAF_BASE) $(ECO_CHECKS_FLOW),\
    $(addprefix $(flow)/,final.odb final_max.spef final_min.spef))
ECO_LEAF_RUN = $(CHECKS_OPENROAD) scripts/leaf_delays.tcl
ECO_LEAF_MOVES = $(PYTHON) scripts/leaf_moves.py --limit $(ECO_LEAF_LIMIT)

eco-trees:
	$(call eco_need,$(ECO_LEAF_FILES))
	@mkdir -p $(ECO_CHECKS_BUILD)/trees
	rm -f $(ECO_CHECKS_BUILD)/trees/leaves_*.txt $(ECO_CHECKS_BUILD)/trees/leaf_delays_*
	+@set -o pipefail; failed=0; \
	$(ECO_CHECKS_MAKE) TREES_FLOW=$(ECO_CHECKS_FLOW) TREES_STAGES=final trees || failed=1; \
	for corner in slow fast; do \
	    spef=final_$$([ $$corner = slow ] && echo max || echo min).spef; \
	    for side in base eco; do \
	        flow=$$([ $$side = base ] && echo $(ECO_LEAF_BASE) || echo $(ECO_CHECKS_FLOW)); \
	        echo "Clock leaves of $$flow/final.odb at the $$corner corner"; \
	        LEAVES_DB=$$flow/final.odb LEAVES_CORNER=$$corner LEAVES_SPEF=$$flow/$$spef \
	            LEAVES_TABLE=$(ECO_CHECKS_BUILD)/trees/leaves_$${side}_$$corner.txt $(ECO_LEAF_RUN) \
	            | tee $(ECO_CHECKS_BUILD)/trees/leaves_$${side}_$$corner.log || failed=1; \
	    done; \
	    $(ECO_LEAF_MOVES) --corner $$corner --reasons $(ECO_LEAF_REASONS) \
	        --before $(ECO_CHECKS_BUILD)/trees/leaves_base_$$corner.txt \
	        --after $(ECO_CHECKS_BUILD)/trees/leaves_eco_$$corner.txt \
	        --table $(ECO_CHECKS_BUILD)/trees/leaf_delays_$$corner.txt \
	        | tee $(ECO_CHECKS_BUILD)/trees/leaf_delays_$$corner.log || failed=1; \
	done; \
	grep -h '^\(PASS\|FAIL\)' $(ECO_CHECKS_BUILD)/trees/final_*.log $(ECO_CHECKS_BUILD)/trees/leaves_*.log \
	    $(ECO_CHECKS_BUILD)/trees/leaf_delays_*.log; \
	exit $$failed

# The leaf comparison must fail on release 1.1's own slow table with one leaf 10 ps late and another left out, and
# on a table with a cut row, and must pass the late leaf once it is given a reason
ECO_LEAF_CASES = $(ECO_CHECKS_BUILD)/cases/leaves
ECO_LEAF_LATE ?= u_status.status_clk
ECO_LEAF_LEFT_OUT ?= u_candidates.gclk

eco-trees-bad:
	$(call eco_need,$(ECO_CHECKS_FLOW)/final.odb $(ECO_LEAF_BASE)/final.odb $(ECO_LEAF_BASE)/final_max.spef)
	+$(ECO_CHECKS_MAKE) TREES_FLOW=$(ECO_CHECKS_FLOW) TREES_BAD_STAGE=final trees-bad
	@mkdir -p $(ECO_LEAF_CASES)
	rm -f $(ECO_LEAF_CASES)/*.txt
	set -o pipefail; LEAVES_DB=$(ECO_LEAF_BASE)/final.odb LEAVES_CORNER=slow LEAVES_SPEF=$(ECO_LEAF_BASE)/final_max.spef \
	    LEAVES_TABLE=$(ECO_LEAF_CASES)/base_slow.txt $(ECO_LEAF_RUN) | tee $(ECO_LEAF_CASES)/base_slow.log
	awk '$$2 == "$(ECO_LEAF_LATE)" { $$7 += 0.010; $$8 += 0.010; $$9 += 0.010 } { print }' \
	    $(ECO_LEAF_CASES)/base_slow.txt > $(ECO_LEAF_CASES)/late.txt
	awk '$$2 != "$(ECO_LEAF_LEFT_OUT)"' $(ECO_LEAF_CASES)/late.txt > $(ECO_LEAF_CASES)/late_left_out.txt
	awk 'NR == 10 { $$NF = "" } { print }' $(ECO_LEAF_CASES)/base_slow.txt > $(ECO_LEAF_CASES)/cut_row.txt
	echo "$(ECO_LEAF_LATE) slow moved by the bad case of make eco-trees-bad" > $(ECO_LEAF_CASES)/reasons.txt
	set -o pipefail; ! $(ECO_LEAF_MOVES) --corner slow \
	    --before $(ECO_LEAF_CASES)/base_slow.txt --after $(ECO_LEAF_CASES)/late_left_out.txt \
	    --table $(ECO_LEAF_CASES)/late_left_out_moves.txt | tee $(ECO_LEAF_CASES)/late_left_out.log
	grep '^FAIL slow leaf $(ECO_LEAF_LATE): moved +10.0 ps' $(ECO_LEAF_CASES)/late_left_out.log
	grep '^FAIL slow leaf $(ECO_LEAF_LEFT_OUT): missing in' $(ECO_LEAF_CASES)/late_left_out.log
	! grep '^FAIL' $(ECO_LEAF_CASES)/late_left_out.log \
	    | grep -v '^FAIL slow leaf \($(ECO_LEAF_LATE)\|$(ECO_LEAF_LEFT_OUT)\|delays\):'
	set -o pipefail; ! $(ECO_LEAF_MOVES) --corner slow \
	    --before $(ECO_LEAF_CASES)/base_slow.txt --after $(ECO_LEAF_CASES)/cut_row.txt \
	    --table $(ECO_LEAF_CASES)/cut_row_moves.txt | tee $(ECO_LEAF_CASES)/cut_row.log
	grep '^FAIL slow leaf delays: .*cut_row.txt:10: unparsed line' $(ECO_LEAF_CASES)/cut_row.log
	set -o pipefail; $(ECO_LEAF_MOVES) --corner slow \
	    --reasons $(ECO_LEAF_CASES)/reasons.txt \
	    --before $(ECO_LEAF_CASES)/base_slow.txt --after $(ECO_LEAF_CASES)/late.txt \
	    --table $(ECO_LEAF_CASES)/late_moves.txt | tee $(ECO_LEAF_CASES)/late.log
	grep '^PASS slow leaf delays: .* 1 moved more than .* 1 explained' $(ECO_LEAF_CASES)/late.log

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
