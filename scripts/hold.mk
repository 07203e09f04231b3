# Hold repair cells by cause

HOLD_BUILD ?= $(CHECKS_BUILD)/hold
HOLD_FLOW ?= $(FLOW_BUILD)
HOLD_STAGE_NAMES ?= cts grt routed eco
HOLD_STAGE_DBS ?= $(foreach stage,$(HOLD_STAGE_NAMES),$(HOLD_FLOW)/$(stage).odb)
HOLD_FINAL_DB ?= $(HOLD_FLOW)/final.odb
HOLD_RUN = $(CHECKS_OPENROAD) scripts/hold_classes.tcl

.PHONY: hold-classes hold-classes-bad

# Classify the final database's hold cells at the fast corner on the final extraction, each under the first stage
# database that holds it. A warning or error while reading the database, the Liberty or the SPEF fails the check.
hold-classes:
	@mkdir -p $(HOLD_BUILD)
	set -o pipefail; HOLD_DB=$(HOLD_FINAL_DB) HOLD_SPEF=$(HOLD_FLOW)/final_min.spef \
	    HOLD_STAGES='$(HOLD_STAGE_DBS)' \
	    HOLD_TABLE=$(HOLD_BUILD)/hold_classes.txt $(HOLD_RUN) | tee $(HOLD_BUILD)/hold_classes.log
	@grep '^\(PASS\|FAIL\)' $(HOLD_BUILD)/hold_classes.log
	@messages=$$(grep -o '^\[\(WARNING\|ERROR\) [A-Z]*-[0-9]*\]' $(HOLD_BUILD)/hold_classes.log | sort | uniq -c | xargs); \
	if [ -n "$$messages" ]; then echo "FAIL hold classes: warnings or errors while reading: $$messages"; exit 1; fi

# The check must fail on a copy of the final database with every hold cell bypassed, and on a missing SPEF
hold-classes-bad:
	@mkdir -p $(HOLD_BUILD)/cases
	HOLD_GOOD_DB=$(HOLD_FINAL_DB) HOLD_DB=$(HOLD_BUILD)/cases/removed_hold_cells.odb \
	    $(CHECKS_OPENROAD) tests/cases/hold/removed_hold_cells.tcl
	set -o pipefail; ! HOLD_DB=$(HOLD_BUILD)/cases/removed_hold_cells.odb HOLD_SPEF=$(HOLD_FLOW)/final_min.spef \
	    HOLD_STAGES= HOLD_TABLE=$(HOLD_BUILD)/cases/removed_hold_cells.txt $(HOLD_RUN) \
	    | tee $(HOLD_BUILD)/cases/removed_hold_cells.log
	grep '^FAIL hold classes: no cell named hold<N>' $(HOLD_BUILD)/cases/removed_hold_cells.log
	set -o pipefail; ! HOLD_DB=$(HOLD_FINAL_DB) HOLD_SPEF=$(HOLD_BUILD)/cases/missing.spef \
	    HOLD_STAGES= HOLD_TABLE=$(HOLD_BUILD)/cases/missing_spef.txt $(HOLD_RUN) \
	    | tee $(HOLD_BUILD)/cases/missing_spef.log
	grep '^FAIL hold classes: no file $(HOLD_BUILD)/cases/missing.spef' $(HOLD_BUILD)/cases/missing_spef.log

# The ten worst setup paths at the slow corner and hold paths at the fast corner, each with its class, for the run
# record. A report, not a check.
WORST_RUN = $(CHECKS_OPENROAD) scripts/worst_paths.tcl

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(HOLD_BUILD)
	set -o pipefail; WORST_DB=$(HOLD_FLOW)/final.odb WORST_CORNER=slow WORST_SPEF=$(HOLD_FLOW)/final_max.spef \
	    WORST_COUNT=10 WORST_TABLE=$(HOLD_BUILD)/worst_setup.txt $(WORST_RUN) | tee $(HOLD_BUILD)/worst_setup.log
	set -o pipefail; WORST_DB=$(HOLD_FLOW)/final.odb WORST_CORNER=fast WORST_SPEF=$(HOLD_FLOW)/final_min.spef \
	    WORST_COUNT=10 WORST_TABLE=$(HOLD_BUILD)/worst_hold.txt $(WORST_RUN) | tee $(HOLD_BUILD)/worst_hold.log

# Setup slack at each SRAM's inputs at the slow corner, and hold slack there at the fast corner with the hold cells
# taken out, from which the SRAMs' early clock is sized. A report, not a check.
OFFSET_DB ?= $(FLOW_BUILD)/final.odb

.PHONY: macro-offset
macro-offset:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; for corner in slow fast; do \
	    spef=$$(dirname $(OFFSET_DB))/final_$$([ $$corner = slow ] && echo max || echo min).spef; \
	    OFFSET_DB=$(OFFSET_DB) OFFSET_SPEF=$$spef OFFSET_CORNER=$$corner $(CHECKS_OPENROAD) scripts/macro_offset.tcl \
	        | tee $(CHECKS_BUILD)/macro_offset_$$corner.txt || exit 1; \
	done

# Workload power of a sign-off run by cell class and by unit, with each register and gated buffer given the unit of
# its clock gate. A report, not a check.
POWER_RUN ?= build/signoff/full

.PHONY: power-table
power-table:
	@mkdir -p $(CHECKS_BUILD)
	UNIT_DB=$(FLOW_BUILD)/final.odb UNIT_TABLE=$(CHECKS_BUILD)/units.tsv $(CHECKS_OPENROAD) scripts/unit_map.tcl
	$(PYTHON) scripts/power_table.py $(POWER_RUN)/power/instances.tsv --units $(CHECKS_BUILD)/units.tsv \
	    --out $(CHECKS_BUILD)/power_table.rst
