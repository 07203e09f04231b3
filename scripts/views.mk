# Parent-level load check of the hand-off views

VIEW_CHECK_DIR = $(FLOW_BUILD)/views_check
VIEW_CHECK = $(FLOW_OPENROAD) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) TECH_LEF='$(call flow_orfs_value,TECH_LEF)' \
    SC_LEF='$(call flow_orfs_value,SC_LEF)' openroad -exit -no_init -threads 2 scripts/check_views.tcl

.PHONY: views-load views-load-bad

# Block's own port figures at one corner, on the final database and that corner's parasitics
$(VIEW_CHECK_DIR)/block_%.txt: $(FLOW_BUILD)/views.hash scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	VIEW_CORNER=$* VIEW_SIDE=block $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/block_$*.log

# Load each corner's model into the parent and compare it with the block's figures of that corner
views-load: $(VIEW_FILES) $(VIEW_CHECK_DIR)/block_slow.txt $(VIEW_CHECK_DIR)/block_fast.txt
	status=0; \
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_SIDE=parent VIEW_LIB=$(VIEWS)/dhz_$$corner.lib $(VIEW_CHECK) \
	        > $(VIEW_CHECK_DIR)/parent_$$corner.log || status=1; \
	    grep -E '^(PASS|FAIL)|^Compared|worst slack' $(VIEW_CHECK_DIR)/parent_$$corner.log; \
	done; \
	exit $$status

# The same comparison must fail with the fast model against the slow corner's figures
views-load-bad: $(VIEW_FILES) $(VIEW_CHECK_DIR)/block_slow.txt
	! VIEW_CORNER=slow VIEW_SIDE=parent VIEW_LIB=$(VIEWS)/dhz_fast.lib $(VIEW_CHECK) \
	    > $(VIEW_CHECK_DIR)/parent_wrong_corner.log
	grep -c '^FAIL .* differs by' $(VIEW_CHECK_DIR)/parent_wrong_corner.log
	grep -E '^Compared|^FAIL views' $(VIEW_CHECK_DIR)/parent_wrong_corner.log
