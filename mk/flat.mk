# Flat timing across both levels

FLAT_DIR ?= build/flat
FLAT_STA ?= sta
FLAT_OPENROAD ?= openroad
FLAT_THREADS ?= 3
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_CHECKS_slow ?= setup hold
FLAT_CHECKS_fast ?= hold
FLAT_PATHS ?= 10
FLAT_BLOCK := hjp_partition
FLAT_TOP := hjp_top

# The partition's final design and the Liberty views that the top is timed with
FLAT_PART_BUILD ?= $(BUILD_hjp_partition)
FLAT_PART_FINAL ?= $(FLAT_PART_BUILD)/final
FLAT_PART_NETLIST ?= $(FLAT_PART_FINAL)/final.v
FLAT_PART_SPEF_slow ?= $(FLAT_PART_FINAL)/slow.spef
FLAT_PART_SPEF_fast ?= $(FLAT_PART_FINAL)/fast.spef
FLAT_PART_LIB_slow ?= $(FLAT_PART_BUILD)/views/$(FLAT_BLOCK)_ss.lib
FLAT_PART_LIB_fast ?= $(FLAT_PART_BUILD)/views/$(FLAT_BLOCK)_ff.lib
FLAT_PART_SDC ?= constraints/hjp_partition.sdc

# The top's final design
# Before the top is routed, FLAT_TOP_ESTIMATE=1 takes the placed top instead,
# with its wires estimated from the placement (FLAT_TOP_PLACED names the folder
# of placed.v and placed.def, FLAT_ESTIMATE_LEF the partition's abstract that it
# was placed with).
FLAT_TOP_ESTIMATE ?= 0
FLAT_TOP_SDC ?= $(TOP_SDC)
ifeq ($(FLAT_TOP_ESTIMATE),1)
FLAT_TOP_PLACED ?= $(TOP_BUILD)/place
FLAT_TOP_NETLIST ?= $(FLAT_TOP_PLACED)/placed.v
FLAT_TOP_DEF ?= $(FLAT_TOP_PLACED)/placed.def
FLAT_ESTIMATE_LEF ?= $(FLAT_PART_FINAL)/$(FLAT_BLOCK).lef
FLAT_TOP_SPEF_slow ?= $(FLAT_DIR)/estimate/$(FLAT_TOP).spef
FLAT_TOP_SPEF_fast ?= $(FLAT_DIR)/estimate/$(FLAT_TOP).spef
FLAT_ESTIMATE_TARGET := $(FLAT_DIR)/estimate/$(FLAT_TOP).spef
else
FLAT_TOP_FINAL ?= $(TOP_BUILD)/final
FLAT_TOP_NETLIST ?= $(FLAT_TOP_FINAL)/final.v
FLAT_TOP_DEF ?= $(FLAT_TOP_FINAL)/final.def
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_FINAL)/slow.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_FINAL)/fast.spef
endif

# One timing session: $(1) scope (flat, top or partition), $(2) corner, $(3) mode,
# $(4) output folder, $(5) extra variables that replace inputs.
flat_session = set -o pipefail; mkdir -p $(4); \
    env FLOW_DIR=flow FLAT_SCOPE=$(1) FLAT_CORNER=$(2) FLAT_MODES="$(3)" \
        FLAT_CHECKS="$(FLAT_CHECKS_$(2))" FLAT_BLOCK=$(FLAT_BLOCK) FLAT_TOP=$(FLAT_TOP) \
        FLAT_OUT=$(4) FLAT_PATHS=$(FLAT_PATHS) FLAT_TOP_ESTIMATE=$(FLAT_TOP_ESTIMATE) \
        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
        FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
        FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(2)) \
        FLAT_PART_LIB=$(FLAT_PART_LIB_$(2)) FLAT_PART_SDC=$(FLAT_PART_SDC) $(5) \
        $(FLAT_STA) -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl 2>&1 \
    | tee $(4)/session.log | grep --line-buffered -E '^(flat|Error)'

FLAT_SCOPES := partition top flat
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
    $(foreach scope,$(FLAT_SCOPES),flat-$(scope)-$(corner)-$(mode))))

.PHONY: flat-timing flat-timing-bad $(FLAT_SESSIONS)

# Each mode and corner has a session of its own, and they run one after
# another, because the flat design with its wires read whole takes most of the
# memory that a run may use.
.NOTPARALLEL: flat-timing flat-timing-bad

flat-timing: $(FLAT_SESSIONS)
	tclsh scripts/flat_timing_table.tcl $(FLAT_DIR) "$(FLAT_CORNERS)" "$(FLAT_MODES)" \
	    $(foreach corner,$(FLAT_CORNERS),$(corner)="$(FLAT_CHECKS_$(corner))")

define FLAT_SESSION_RULE
flat-$(1)-$(2)-$(3): $(if $(filter-out partition,$(1)),$(FLAT_ESTIMATE_TARGET))
	@echo "flat: $(1) at the $(2) corner in $(3), log in $(FLAT_DIR)/$(1)_$(2)_$(3)/session.log"
	@rm -f $(FLAT_DIR)/$(1)_$(2)_$(3)/results.tsv
	@$$(call flat_session,$(1),$(2),$(3),$(FLAT_DIR)/$(1)_$(2)_$(3))
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach scope,$(FLAT_SCOPES),\
    $(eval $(call FLAT_SESSION_RULE,$(scope),$(corner),$(mode))))))

# Estimate the placed top's wires
FLAT_ESTIMATE_SETTINGS ?= flow/hjp_top/settings.tcl

$(FLAT_DIR)/estimate/$(FLAT_TOP).spef: $(FLAT_TOP_DEF) $(FLAT_ESTIMATE_LEF) $(FLAT_TOP_SDC) $(FLAT_ESTIMATE_SETTINGS) \
        scripts/flat_timing_estimate.tcl
	@mkdir -p $(dir $@)
	env FLOW_DIR=flow ESTIMATE_DEF=$(FLAT_TOP_DEF) ESTIMATE_SPEF=$@ ESTIMATE_BLOCK_LEFS=$(FLAT_ESTIMATE_LEF) \
	    ESTIMATE_BLOCK_LIBS=$(FLAT_PART_LIB_slow) ESTIMATE_SDC=$(FLAT_TOP_SDC) ESTIMATE_SETTINGS=$(FLAT_ESTIMATE_SETTINGS) \
	    $(FLAT_OPENROAD) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing_estimate.tcl \
	    > $(dir $@)/estimate.log 2>&1 || { tail -n 20 $(dir $@)/estimate.log; exit 1; }
	@grep '^Estimate' $(dir $@)/estimate.log

# Each kind of session must fail on a missing parasitics file, an unlinked
# instance and a parasitics file that lacks a net.
FLAT_BAD_DIR = $(FLAT_DIR)/bad
flat_expect_failure = if ( $(call flat_session,$(1),slow,func,$(FLAT_BAD_DIR)/$(2),$(3)) ); then \
        echo "flat-bad: $(2) passed, it must fail"; exit 1; fi; \
    grep -q -E '$(4)' $(FLAT_BAD_DIR)/$(2)/session.log || { echo "flat-bad: $(2) failed for another reason"; exit 1; }; \
    echo "flat-bad: $(2) failed, as it must"

flat-timing-bad: $(FLAT_ESTIMATE_TARGET)
	@mkdir -p $(FLAT_BAD_DIR)
	bash tests/cases/flat_bad_inputs.sh $(FLAT_BLOCK) $(FLAT_PART_NETLIST) $(FLAT_TOP_SPEF_slow) $(FLAT_BAD_DIR)
	@$(call flat_expect_failure,partition,partition_no_spef,FLAT_PART_SPEF=$(FLAT_BAD_DIR)/missing.spef,FLAT_PART_SPEF names no file)
	@$(call flat_expect_failure,top,top_no_view,FLAT_PART_LIB=$(FLAT_BAD_DIR)/missing.lib,FLAT_PART_LIB names no file)
	@$(call flat_expect_failure,top,top_net_missing,FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/top_net_missing.spef,drivers with loads have no wires)
	@$(call flat_expect_failure,flat,flat_no_spef,FLAT_PART_SPEF=$(FLAT_BAD_DIR)/missing.spef,FLAT_PART_SPEF names no file)
	@$(call flat_expect_failure,flat,flat_unlinked,FLAT_PART_NETLIST=$(FLAT_BAD_DIR)/unlinked.v,unlinked instances of $(FLAT_BLOCK))

# Port budgets of the partition as the top's routed layout gives them, at the fast corner
# for hold and the slow one for setup, in func
FLAT_PART_CLOCKS ?= $(FLAT_PART_FINAL)/reports/clock_tree.rpt
flat_part_mean = $$(awk '$$1 == "$(1)" {print $$4; exit}' $(FLAT_PART_CLOCKS))

.PHONY: port-budgets
port-budgets:
	@test -s $(FLAT_PART_CLOCKS) || { echo "port-budgets: no partition clock report $(FLAT_PART_CLOCKS)"; exit 1; }
	@$(foreach corner,fast slow,\
	    mean=$(call flat_part_mean,$(corner)); \
	    test -n "$$mean" || { echo "port-budgets: no $(corner) mean insertion in $(FLAT_PART_CLOCKS)"; exit 1; }; \
	    echo "port-budgets: partition mean insertion $$mean ps at $(corner)"; \
	    rm -f $(FLAT_DIR)/budgets_$(corner)/budgets.tsv; \
	    ( $(call flat_session,top,$(corner),func,$(FLAT_DIR)/budgets_$(corner),FLAT_PART_MEAN=$$mean FLAT_CHECKS=) ) || exit 1; \
	    test -s $(FLAT_DIR)/budgets_$(corner)/budgets.tsv || { echo "port-budgets: no budgets at $(corner)"; exit 1; };) true
	python3 scripts/port_budget_table.py --fast $(FLAT_DIR)/budgets_fast/budgets.tsv \
	    --slow $(FLAT_DIR)/budgets_slow/budgets.tsv --out $(FLAT_DIR)/port_budgets.rst
