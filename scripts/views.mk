# Parent-level load check of the hand-off views

VIEW_CHECK_DIR = $(FLOW_BUILD)/views_check

# Folder of the checked database, parasitics and views, and the flow's files that the check is built from. Another
# release's folder is checked with VIEW_INPUTS and VIEW_STAMP empty, so that no flow stage can start.
VIEW_FLOW ?= $(FLOW_BUILD)
VIEW_INPUTS ?= $(VIEW_FILES)
VIEW_STAMP ?= $(FLOW_BUILD)/views.hash

VIEW_CHECK = $(FLOW_OPENROAD)$(if $(filter-out $(FLOW_BUILD),$(VIEW_FLOW)), FLOW_BUILD=$(VIEW_FLOW)) \
    VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) TECH_LEF='$(call flow_orfs_value,TECH_LEF)' \
    SC_LEF='$(call flow_orfs_value,SC_LEF)' openroad -exit -no_init -threads 2 scripts/check_views.tcl

.PHONY: views-load views-load-bad

# Block's own port figures at one corner, on the final database and that corner's parasitics
$(VIEW_CHECK_DIR)/block_%.txt: $(VIEW_STAMP) scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	VIEW_CORNER=$* VIEW_SIDE=block $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/block_$*.log

# Load each corner's model into the parent and compare it with the block's figures of that corner
views-load: $(VIEW_INPUTS) $(VIEW_CHECK_DIR)/block_slow.txt $(VIEW_CHECK_DIR)/block_fast.txt
	status=0; \
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_SIDE=parent VIEW_LIB=$(VIEW_FLOW)/views/dhz_$$corner.lib $(VIEW_CHECK) \
	        > $(VIEW_CHECK_DIR)/parent_$$corner.log || status=1; \
	    grep -E '^(PASS|FAIL)|^Compared|worst slack' $(VIEW_CHECK_DIR)/parent_$$corner.log; \
	done; \
	exit $$status

# The same comparison must fail with the fast model against the slow corner's figures
views-load-bad: $(VIEW_INPUTS) $(VIEW_CHECK_DIR)/block_slow.txt
	! VIEW_CORNER=slow VIEW_SIDE=parent VIEW_LIB=$(VIEW_FLOW)/views/dhz_fast.lib $(VIEW_CHECK) \
	    > $(VIEW_CHECK_DIR)/parent_wrong_corner.log
	grep -c '^FAIL .* differs by' $(VIEW_CHECK_DIR)/parent_wrong_corner.log
	grep -E '^Compared|^FAIL views' $(VIEW_CHECK_DIR)/parent_wrong_corner.log
