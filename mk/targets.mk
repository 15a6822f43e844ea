# Target checks of the final layouts

TARGETS_BUILD ?= $(BUILD)/targets
TARGETS_OPENROAD ?= $(FLOW_OPENROAD) -exit -no_splash -threads 2
TARGETS_CHECK = python3 scripts/check_targets.py

# The partition's final design, parasitics and abstract
# Another routed partition can be named on the command line (TARGETS_PART_DIR=folder)
# if it holds final.def, slow.spef and hjp_partition.lef.
TARGETS_PART_DIR ?= $(BUILD_hjp_partition)/final
TARGETS_PART_DEF ?= $(TARGETS_PART_DIR)/final.def
TARGETS_PART_SPEF ?= $(TARGETS_PART_DIR)/slow.spef
TARGETS_PART_LEF ?= $(TARGETS_PART_DIR)/hjp_partition.lef
TARGETS_PART_CHAINS ?= $(BUILD_hjp_partition)/cts/chains.tsv
TARGETS_PART_SDC ?= constraints/hjp_partition.sdc

# The top's final design, the partition abstract that it was built with, and its chains
TARGETS_TOP_DEF ?= $(TOP_BUILD)/final/final.def
TARGETS_TOP_PART_LEF ?= $(TOP_PART_LEF)
TARGETS_TOP_CHAINS ?= $(TOP_BUILD)/stitch/chains.tsv

# The sign-off reports of both levels, for the IR drop that they add up to
TARGETS_SIGNOFF ?= $(BUILD)/signoff
TARGETS_REPORT_hjp_partition ?= $(TARGETS_SIGNOFF)/hjp_partition/report.json
TARGETS_REPORT_hjp_top ?= $(TARGETS_SIGNOFF)/hjp_top/report.json

.PHONY: check-targets-hjp_partition check-targets-hjp_top check-targets-bad

check-targets-hjp_partition:
	@mkdir -p $(TARGETS_BUILD)/hjp_partition
	$(TARGETS_CHECK) --level hjp_partition --def $(TARGETS_PART_DEF) --abstract $(TARGETS_PART_LEF) \
	    --spef $(TARGETS_PART_SPEF) --sdc $(TARGETS_PART_SDC) --openroad "$(TARGETS_OPENROAD)" \
	    --timing-log $(TARGETS_BUILD)/hjp_partition/timing.log --chains $(TARGETS_PART_CHAINS) \
	    2>&1 | tee $(TARGETS_BUILD)/hjp_partition/check.log; exit $${PIPESTATUS[0]}

check-targets-hjp_top:
	@mkdir -p $(TARGETS_BUILD)/hjp_top
	$(TARGETS_CHECK) --level hjp_top --def $(TARGETS_TOP_DEF) --part-lef $(TARGETS_TOP_PART_LEF) \
	    --chains $(TARGETS_TOP_CHAINS) \
	    --partition-report $(TARGETS_REPORT_hjp_partition) --top-report $(TARGETS_REPORT_hjp_top) \
	    2>&1 | tee $(TARGETS_BUILD)/hjp_top/check.log; exit $${PIPESTATUS[0]}

# Copies of the inputs above with planted faults, each of which the check must fail
check-targets-bad:
	@mkdir -p $(TARGETS_BUILD)/bad
	python3 tests/cases/targets_bad.py --part-def $(TARGETS_PART_DEF) --part-spef $(TARGETS_PART_SPEF) \
	    --part-chains $(TARGETS_PART_CHAINS) \
	    --top-def $(TARGETS_TOP_DEF) --top-part-lef $(TARGETS_TOP_PART_LEF) --top-chains $(TARGETS_TOP_CHAINS) \
	    --openroad "$(TARGETS_OPENROAD)" --out $(TARGETS_BUILD)/bad \
	    2>&1 | tee $(TARGETS_BUILD)/bad/check.log; exit $${PIPESTATUS[0]}
