# Equivalence of the top

EQUIV_THREADS ?= 4
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/place/placed.v
EQUIV_TOP_STAGES ?= $(TOP_BUILD)/synth/stages
EQUIV_BAD_DIR ?= build/equiv_bad

# The partitions are boxes at their pins, by the Liberty view that the top was built with.
EQUIV_TOP = bash tools/equiv.sh --rtl "$(TOP_RTL)" --block hjp_partition=$(TOP_PART_LIB) --threads $(EQUIV_THREADS)

.PHONY: equiv-hjp_top equiv-bad-hjp_top

equiv-hjp_top: place-hjp_top
	$(EQUIV_TOP) hjp_top $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_STAGES)

# The check must fail on a copy of the netlist with one gate of the top changed.
equiv-bad-hjp_top: place-hjp_top
	@mkdir -p $(EQUIV_BAD_DIR)
	python3 tests/cases/equiv_bad_gate.py $(EQUIV_TOP_NETLIST) $(EQUIV_BAD_DIR)/hjp_top_bad.v
	@$(EQUIV_TOP) --work $(EQUIV_BAD_DIR)/hjp_top hjp_top $(EQUIV_BAD_DIR)/hjp_top_bad.v $(EQUIV_TOP_STAGES); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "equiv-bad: the check passed a changed netlist"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "equiv-bad: the check ended with exit $$status, not with a difference"; exit 1; fi; \
	    echo "equiv-bad: the check found the changed gate, as it must"

# Equivalence of the final netlists
# The routed netlists are proven in the functional mode alone, with scan_en and test_mode at
# 0 and the scan outputs taken off, and each proof leaves proven.txt with the netlist's
# checksum for the flat netlist of the hand-off.
EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
EQUIV_FINAL_BUDGET ?= 3600
EQUIV_FINAL_NETLIST_hjp_partition ?= $(BUILD_hjp_partition)/final/final.v
EQUIV_FINAL_NETLIST_hjp_top ?= $(TOP_BUILD)/final/final.v
EQUIV_FINAL_STAGES_hjp_partition ?= $(BUILD_hjp_partition)/synth/stages
EQUIV_FINAL_STAGES_hjp_top ?= $(TOP_BUILD)/synth/stages
EQUIV_FINAL_OPTIONS = --modes func --budget $(EQUIV_FINAL_BUDGET) --threads $(EQUIV_THREADS)
EQUIV_FINAL_hjp_partition = bash tools/equiv.sh $(EQUIV_FINAL_OPTIONS)
EQUIV_FINAL_hjp_top = bash tools/equiv.sh $(EQUIV_FINAL_OPTIONS) --rtl "$(TOP_RTL)" --block hjp_partition=$(TOP_PART_LIB)

# The bad netlist changes one gate in the cone of a functional output of the level.
EQUIV_FINAL_BAD_PORT_hjp_partition ?= sts_idle
EQUIV_FINAL_BAD_PORT_hjp_top ?= apb_prdata[0]

.PHONY: equiv-final-hjp_partition equiv-final-hjp_top equiv-final-bad-hjp_partition equiv-final-bad-hjp_top

# One level's proof, without the layout targets: $(1) is the level.
equiv_final = /usr/bin/time -f "equiv-final: $(1) took %e s, %M kB at most" \
    $(EQUIV_FINAL_$(1)) --work $(EQUIV_FINAL_DIR)/$(1) $(1) $(EQUIV_FINAL_NETLIST_$(1)) $(EQUIV_FINAL_STAGES_$(1))

equiv-final-hjp_partition: final-hjp_partition
equiv-final-hjp_top: final-hjp_top
equiv-final-hjp_partition equiv-final-hjp_top: equiv-final-%:
	@$(call equiv_final,$*)

equiv-final-bad-hjp_partition: final-hjp_partition
equiv-final-bad-hjp_top: final-hjp_top
equiv-final-bad-hjp_partition equiv-final-bad-hjp_top: equiv-final-bad-%:
	@mkdir -p $(EQUIV_FINAL_DIR)/bad
	python3 tests/cases/equiv_bad_gate.py --port '$(EQUIV_FINAL_BAD_PORT_$*)' \
	    $(EQUIV_FINAL_NETLIST_$*) $(EQUIV_FINAL_DIR)/bad/$*_bad.v
	@$(EQUIV_FINAL_$*) --work $(EQUIV_FINAL_DIR)/bad/$* $* $(EQUIV_FINAL_DIR)/bad/$*_bad.v $(EQUIV_FINAL_STAGES_$*); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "equiv-final-bad: $* passed a changed netlist"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "equiv-final-bad: $* ended with exit $$status, not with a difference"; exit 1; fi; \
	    echo "equiv-final-bad: $* found the changed gate, as it must"
