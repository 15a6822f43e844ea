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
