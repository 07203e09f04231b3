# Scan, outline and clock tree checks

CHECKS_BUILD ?= build/checks
CHECKS_OPENROAD = $(FLOW_OPENROAD) FILL_CELLS='$(FILL_CELLS)' openroad -exit -no_init -threads 2

.PHONY: scan-sim scan-sim-bad outline outline-bad trees trees-bad

# The checks read the flow's databases and never build them, because a check started beside a running flow must
# not start a stage of its own. Run each after the stage that it reads.

# Scan shift simulation, by default on the final database's netlist
SCAN_DB ?= $(FLOW_BUILD)/final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.rpt
SCAN_SIM = $(PYTHON) scripts/check_scan_shift.py --chains $(SCAN_CHAINS)

scan-sim:
	@mkdir -p $(CHECKS_BUILD)/scan
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(CHECKS_BUILD)/scan/dhz.v $(CHECKS_OPENROAD) scripts/check_scan_shift.tcl
	set -o pipefail; $(SCAN_SIM) --netlist $(CHECKS_BUILD)/scan/dhz.v --work $(CHECKS_BUILD)/scan \
	    | tee $(CHECKS_BUILD)/scan/check.log

# The same simulation must fail on a netlist with two scan inputs of chain 1 swapped, and on chain 1 alone, which
# comes out 20 flops short
scan-sim-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_swapped
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(CHECKS_BUILD)/scan_swapped/dhz.v \
	    $(CHECKS_OPENROAD) tests/cases/scan/swapped_flops.tcl
	set -o pipefail; ! $(SCAN_SIM) --netlist $(CHECKS_BUILD)/scan_swapped/dhz.v \
	    --work $(CHECKS_BUILD)/scan_swapped | tee $(CHECKS_BUILD)/scan_swapped/check.log
	grep '^FAIL chain 1:' $(CHECKS_BUILD)/scan_swapped/check.log
	! grep '^FAIL' $(CHECKS_BUILD)/scan_swapped/check.log | grep -v '^FAIL chain 1:'
	awk '$$2 == "scan_chain1_length" { length_1 = $$3 } $$2 == "scan_chain1_delay_cycles" { delay = $$3 } \
	    END { exit !(delay == length_1 - 20) }' $(CHECKS_BUILD)/scan_swapped/check.log

# Outline and utilization of the placed database
OUTLINE_DB ?= $(FLOW_BUILD)/placed.odb

outline:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; OUTLINE_DB=$(OUTLINE_DB) $(CHECKS_OPENROAD) scripts/check_outline.tcl \
	    | tee $(CHECKS_BUILD)/outline.log

# The same check must fail on the die of a copy widened by 300 um, with the core still passing
outline-bad:
	@mkdir -p $(CHECKS_BUILD)/cases
	OUTLINE_GOOD_DB=$(OUTLINE_DB) OUTLINE_DB=$(CHECKS_BUILD)/cases/resized_die.odb \
	    $(CHECKS_OPENROAD) tests/cases/layout/resized_die.tcl
	set -o pipefail; ! OUTLINE_DB=$(CHECKS_BUILD)/cases/resized_die.odb $(CHECKS_OPENROAD) scripts/check_outline.tcl \
	    | tee $(CHECKS_BUILD)/cases/resized_die.log
	grep '^FAIL die aspect ratio:' $(CHECKS_BUILD)/cases/resized_die.log
	grep '^PASS core aspect ratio:' $(CHECKS_BUILD)/cases/resized_die.log

# Clock trees after the tree build and on the final database, one corner a session, with the final extracted
# parasitics of the matching corner
TREES_STAGES ?= cts final
TREES_FLOW ?= $(FLOW_BUILD)
TREES_RUN = $(CHECKS_OPENROAD) scripts/check_trees.tcl

trees:
	@mkdir -p $(CHECKS_BUILD)/trees
	@set -o pipefail; failed=0; \
	for stage in $(TREES_STAGES); do \
	    for corner in slow fast; do \
	        spef=; \
	        if [ $$stage = final ]; then spef=$(TREES_FLOW)/final_$$([ $$corner = slow ] && echo max || echo min).spef; fi; \
	        echo "Clock trees of $$stage at the $$corner corner"; \
	        TREES_DB=$(TREES_FLOW)/$$stage.odb TREES_STAGE=$$stage TREES_CORNER=$$corner TREES_SPEF=$$spef \
	            TREES_TABLE=$(CHECKS_BUILD)/trees/$${stage}_$${corner}_gates.txt $(TREES_RUN) | tee $(CHECKS_BUILD)/trees/$${stage}_$$corner.log || failed=1; \
	    done; \
	done; \
	for stage in $(TREES_STAGES); do grep -h '^\(PASS\|FAIL\)' $(CHECKS_BUILD)/trees/$${stage}_*.log; done; \
	exit $$failed

# The match, the axil_clk insertion delay and the SRAM offset must fail at both corners on a copy of the tree database
# with 20 buffers at the axil_clk root and 10 at the clock pin of u_cur's SRAM. The copy is timed on placement
# estimates, because the buffers' nets are missing from any extraction.
TREES_BAD_STAGE ?= cts

trees-bad:
	@mkdir -p $(CHECKS_BUILD)/cases
	TREES_GOOD_DB=$(TREES_FLOW)/$(TREES_BAD_STAGE).odb TREES_DB=$(CHECKS_BUILD)/cases/clock_root_buffers.odb \
	    $(CHECKS_OPENROAD) tests/cases/layout/clock_root_buffers.tcl
	set -o pipefail; for corner in slow fast; do \
	    ! TREES_DB=$(CHECKS_BUILD)/cases/clock_root_buffers.odb TREES_STAGE=$(TREES_BAD_STAGE) TREES_CORNER=$$corner \
	        $(TREES_RUN) | tee $(CHECKS_BUILD)/cases/clock_root_buffers_$$corner.log || exit 1; \
	    grep "^FAIL $(TREES_BAD_STAGE) $$corner tree match:" $(CHECKS_BUILD)/cases/clock_root_buffers_$$corner.log || exit 1; \
	    grep "^FAIL $(TREES_BAD_STAGE) $$corner axil_clk insertion:" $(CHECKS_BUILD)/cases/clock_root_buffers_$$corner.log || exit 1; \
	    grep "^FAIL $(TREES_BAD_STAGE) $$corner u_cur.u_macro/A_CLK offset:" $(CHECKS_BUILD)/cases/clock_root_buffers_$$corner.log || exit 1; \
	done

# Clock gate and load-enable duty on the workload, from a yosys netlist of the RTL run under the bench in place of
# the RTL. Set DUTY_RTL to measure another RTL folder.
DUTY_BUILD ?= build/duty
DUTY_RTL ?= rtl
DUTY = $(PYTHON) scripts/duty.py --rtl $(DUTY_RTL) --build $(DUTY_BUILD) --threads 4

.PHONY: duty duty-bad
duty:
	@mkdir -p $(DUTY_BUILD)
	set -o pipefail; $(DUTY) | tee $(DUTY_BUILD)/duty.log

# The tables must not be written from a group list that names a register missing from the netlist, nor from a run
# log without the bench's pass line. Both cases judge the counts of the last duty run.
duty-bad:
	@mkdir -p $(DUTY_BUILD)/cases
	test -s $(DUTY_BUILD)/counts.tsv || { echo "FAIL duty-bad: no counts in $(DUTY_BUILD), run make duty first"; exit 1; }
	{ cat $(DUTY_BUILD)/groups.list.tsv; printf 'u_status\tframe_spare[15:0]\t16\tclk\tu_status.u_cg_status\tyes\n'; } \
	    > $(DUTY_BUILD)/cases/missing_register.tsv
	set -o pipefail; ! $(DUTY) --report-only --groups $(DUTY_BUILD)/cases/missing_register.tsv \
	    --out $(DUTY_BUILD)/cases/missing_register | tee $(DUTY_BUILD)/cases/missing_register.log
	grep -q '^FAIL group u_status:frame_spare\[15:0\]: no such enable group' $(DUTY_BUILD)/cases/missing_register.log
	! grep '^FAIL' $(DUTY_BUILD)/cases/missing_register.log | grep -v '^FAIL group u_status:frame_spare'
	grep -v '^BENCH PASS$$' '$(DUTY_BUILD)/bench/run.test=workload.log' > $(DUTY_BUILD)/cases/no_pass.log
	set -o pipefail; ! $(DUTY) --report-only --log $(DUTY_BUILD)/cases/no_pass.log \
	    --out $(DUTY_BUILD)/cases/no_pass | tee $(DUTY_BUILD)/cases/no_pass.log.judged
	grep -q '^FAIL bench: .* does not end with BENCH PASS' $(DUTY_BUILD)/cases/no_pass.log.judged
