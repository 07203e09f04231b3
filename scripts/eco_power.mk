# Workload power with BYPASS set

BYPASS_CASES = $(ECO_SRC)/tests/cases
BYPASS_WORKLOAD = +test=workload_bypass +cases=$(BYPASS_CASES)
BYPASS_BENCH_BUILD = $(ECO_BUILD)/workload_bypass
BYPASS_UNSET_CASES = $(BYPASS_BENCH_BUILD)/unset_cases

.PHONY: eco-workload-bypass-case eco-workload-bypass eco-workload-bypass-bad eco-bypass-power eco-bypass-power-bad

# Write the bypassed workload into the patched copy, and a bad copy without the BYPASS write
eco-workload-bypass-case: eco-src
	$(PYTHON) tests/eco/workload_bypass.py --source $(ECO_SRC) --unset $(BYPASS_UNSET_CASES)

# The ECO's configuration with a design file whose bench has one run, so that signoff's bench check runs the patched
# bench on the patched RTL with that run alone. The design file can't be set by a file that includes
# $(RELEASE_CONFIG), so the configuration is a copy with its design line changed.
# $(1): name, $(2): plusargs of the run
bypass_bench_config = @mkdir -p $(BYPASS_BENCH_BUILD); \
    $(PYTHON) -c 'import json, sys; design = json.load(open("eco/design.json")); \
        design["bench"]["plusargs"] = [sys.argv[2]]; \
        design["bench"]["data"] = [sys.argv[2].split("+cases=")[1]]; \
        json.dump(design, open(sys.argv[1], "w"), indent=2)' $(BYPASS_BENCH_BUILD)/$(1).json '$(2)' || exit 1; \
    sed 's|^design = .*|design = "$(BYPASS_BENCH_BUILD)/$(1).json"|' $(RELEASE_CONFIG) \
        > $(BYPASS_BENCH_BUILD)/$(1).toml; \
    if ! grep -q '^design = "$(BYPASS_BENCH_BUILD)/$(1).json"$$' $(BYPASS_BENCH_BUILD)/$(1).toml; then \
        echo "FAIL $@: $(RELEASE_CONFIG) has no design line to change"; exit 1; \
    fi; \
    echo "$@: $(BYPASS_BENCH_BUILD)/$(1).toml runs $(2)"

# Run the bypassed workload on the patched RTL
eco-workload-bypass: eco-workload-bypass-case
	$(call bypass_bench_config,bench,$(BYPASS_WORKLOAD))
	set -o pipefail; signoff run $(BYPASS_BENCH_BUILD)/bench.toml --only bench -j 4 --out $(BYPASS_BENCH_BUILD)/bench \
	    | tee $(BYPASS_BENCH_BUILD)/bench.log
	@grep -E '^PASS +bench ' $(BYPASS_BENCH_BUILD)/bench.log || \
	    { echo "FAIL $@: no passing bench line in $(BYPASS_BENCH_BUILD)/bench.log"; exit 1; }

# Without the BYPASS write the block restores the second frame, so the bench must report a pixel that differs from
# its input there
eco-workload-bypass-bad: eco-workload-bypass-case
	$(call bypass_bench_config,bench_unset,+test=workload_bypass +cases=$(BYPASS_UNSET_CASES))
	set -o pipefail; ! signoff run $(BYPASS_BENCH_BUILD)/bench_unset.toml --only bench -j 4 \
	    --out $(BYPASS_BENCH_BUILD)/bench_unset | tee $(BYPASS_BENCH_BUILD)/bench_unset.log
	grep -E '^FAIL +bench ' $(BYPASS_BENCH_BUILD)/bench_unset.log
	grep -E 'BENCH FAIL pixel [0-9]+ \(frame 2' $(BYPASS_BENCH_BUILD)/bench_unset/report.json

# Power of the bypassed workload and of the restored one on the release's final netlist, each by signoff's power check
# in a run of its own, then both by cell class and by unit. The bypassed run's configuration includes the release's and
# names its own power run.
BYPASS_POWER_CONFIG = $(ECO_BUILD)/bypass_power.toml
BYPASS_POWER_RUN = $(ECO_BUILD)/power_bypass
RESTORED_POWER_RUN = $(ECO_BUILD)/power_restored
BYPASS_POWER_TABLE = $(ECO_BUILD)/checks/bypass_power.rst

eco-bypass-power: eco-workload-bypass-case
	@mkdir -p $(ECO_BUILD)/checks
	printf '%s\n' '# Written by make eco-bypass-power' 'include = "$(RELEASE_CONFIG)"' 'name = "dhz_patched"' '' \
	    '[power]' 'workload = "$(BYPASS_WORKLOAD)"' > $(BYPASS_POWER_CONFIG)
	set -o pipefail; signoff run $(BYPASS_POWER_CONFIG) --only power -j 4 --out $(BYPASS_POWER_RUN) \
	    | tee $(BYPASS_POWER_RUN).log
	set -o pipefail; signoff run $(RELEASE_CONFIG) --only power -j 4 --out $(RESTORED_POWER_RUN) \
	    | tee $(RESTORED_POWER_RUN).log
	UNIT_DB=$(RELEASE_FLOW)/final.odb UNIT_TABLE=$(ECO_BUILD)/checks/bypass_units.tsv $(CHECKS_OPENROAD) scripts/unit_map.tcl
	$(PYTHON) scripts/power_compare.py --run bypassed=$(BYPASS_POWER_RUN) --run restored=$(RESTORED_POWER_RUN) \
	    --database $(RELEASE_FLOW)/final.odb --units $(ECO_BUILD)/checks/bypass_units.tsv --out $(BYPASS_POWER_TABLE)

# The comparison must fail on a copy of the bypassed run whose power line says FAIL, and on one that lacks a figure.
# It reads the runs that eco-bypass-power left, and fails when they are missing.
BYPASS_POWER_BAD = $(ECO_BUILD)/checks/bypass_power_bad
bypass_power_compare = $(PYTHON) scripts/power_compare.py --run bypassed=$(BYPASS_POWER_BAD)/$(1) \
    --run restored=$(RESTORED_POWER_RUN) --database $(RELEASE_FLOW)/final.odb --units $(ECO_BUILD)/checks/bypass_units.tsv \
    --out $(BYPASS_POWER_BAD)/$(1).rst

eco-bypass-power-bad:
	rm -rf $(BYPASS_POWER_BAD)
	for copy in failed missing; do \
	    mkdir -p $(BYPASS_POWER_BAD)/$$copy/power && cp $(BYPASS_POWER_RUN)/report.json $(BYPASS_POWER_BAD)/$$copy/ && \
	    cp $(BYPASS_POWER_RUN)/power/instances.tsv $(BYPASS_POWER_BAD)/$$copy/power/ || exit 1; \
	done
	sed 's/^PASS\( \+power \)/FAIL\1/' $(BYPASS_POWER_RUN).log > $(BYPASS_POWER_BAD)/failed.log
	grep -q '^FAIL \+power ' $(BYPASS_POWER_BAD)/failed.log
	cp $(BYPASS_POWER_RUN).log $(BYPASS_POWER_BAD)/missing.log
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    del report["checks"]["power"]["figures"]["leakage_power_mw"]; json.dump(report, open(sys.argv[1], "w"))' \
	    $(BYPASS_POWER_BAD)/missing/report.json
	set -o pipefail; ! $(call bypass_power_compare,failed) | tee $(BYPASS_POWER_BAD)/failed.txt
	grep '^FAIL power compare: bypassed: the power check says FAIL' $(BYPASS_POWER_BAD)/failed.txt
	set -o pipefail; ! $(call bypass_power_compare,missing) | tee $(BYPASS_POWER_BAD)/missing.txt
	grep '^FAIL power compare: bypassed: figure leakage_power_mw is missing' $(BYPASS_POWER_BAD)/missing.txt
