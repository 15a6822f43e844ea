# Hand-off package

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_LAYOUT = $(call layout_at,$(HANDOFF_THREADS))
HANDOFF_MODES ?= func shift bist
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_TAG_slow := ss
HANDOFF_TAG_typical := tt
HANDOFF_TAG_fast := ff

# final designs and views of both levels
HANDOFF_FINAL_hjp_partition = $(BUILD_hjp_partition)/final
HANDOFF_FINAL_hjp_top = $(TOP_BUILD)/final
HANDOFF_LIBS_hjp_partition = $(BUILD_hjp_partition)/views
HANDOFF_LIBS_hjp_top = $(TOP_VIEW_DIR)
HANDOFF_ENV_hjp_partition = $(FLOW_ENV_hjp_partition) INPUT_DB=$(HANDOFF_FINAL_hjp_partition)/final.odb
HANDOFF_ENV_hjp_top = $(TOP_ENV) INPUT_DB=$(HANDOFF_FINAL_hjp_top)/final.odb

# kit abstracts, which name every cell and macro master
HANDOFF_KIT_LEFS = $(shell printf 'source flow/kit.tcl\nputs [join [concat $$kit(cell_lefs) $$kit(macro_lefs)]]\n' \
    | FLOW_HOME=$(FLOW_HOME) tclsh)
HANDOFF_CELLS = $(foreach vt,R L SL,$(HANDOFF_WORK)/cells/asap7_cells_$(vt).v)
HANDOFF_MODELS = $(HANDOFF_CELLS) tb/cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv macros/fakeram7_64x256.sv

.PHONY: handoff handoff-files handoff-equiv handoff-flat handoff-flat-bad handoff-sdc handoff-sdc-bad \
    handoff-budgets handoff-scan

# Build the whole package from the layouts
# The parts run without the layout targets, which this target has already brought up to date.
handoff: layout-hjp_partition layout-hjp_top views-hjp_top
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-files handoff-flat handoff-sdc handoff-budgets handoff-scan || exit 1; \
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) && \
	echo "handoff: $(HANDOFF) built in $$(( $$(date +%s) - start )) s"

# Copy the layouts, views, netlists and wires of both levels
handoff-files:
	@for level in hjp_partition hjp_top; do mkdir -p $(HANDOFF)/$$level; done
	cp $(HANDOFF_FINAL_hjp_partition)/final.gds $(HANDOFF)/hjp_partition/hjp_partition.gds
	cp $(HANDOFF_FINAL_hjp_top)/final.gds $(HANDOFF)/hjp_top/hjp_top.gds
	cp $(HANDOFF_FINAL_hjp_partition)/hjp_partition.lef $(HANDOFF)/hjp_partition/
	cp $(HANDOFF_FINAL_hjp_top)/hjp_top.lef $(HANDOFF)/hjp_top/
	cp $(HANDOFF_FINAL_hjp_partition)/final.v $(HANDOFF)/hjp_partition/hjp_partition.v
	cp $(HANDOFF_FINAL_hjp_top)/final.v $(HANDOFF)/hjp_top/hjp_top.v
	@for level in hjp_partition hjp_top; do \
	    for corner in $(HANDOFF_CORNERS); do \
	        tag=$$(case $$corner in slow) echo ss ;; typical) echo tt ;; fast) echo ff ;; esac); \
	        lib=$$(case $$level in hjp_partition) echo $(HANDOFF_LIBS_hjp_partition) ;; *) echo $(HANDOFF_LIBS_hjp_top) ;; esac); \
	        final=$$(case $$level in hjp_partition) echo $(HANDOFF_FINAL_hjp_partition) ;; *) echo $(HANDOFF_FINAL_hjp_top) ;; esac); \
	        cp $$lib/$${level}_$$tag.lib $(HANDOFF)/$$level/ || exit 1; \
	        cp $$final/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	    done; \
	done
	@echo "handoff: GDS, LEF, Liberty, netlists and SPEF of both levels copied"

# Prove both final netlists and join them into the flat netlist
handoff-equiv:
	@$(call equiv_final,hjp_partition)
	@$(call equiv_final,hjp_top)

HANDOFF_PROOFS = $(EQUIV_FINAL_DIR)/hjp_partition/proven.txt $(EQUIV_FINAL_DIR)/hjp_top/proven.txt
HANDOFF_FLAT = python3 scripts/handoff_flat.py --proven $(HANDOFF_PROOFS) --lef $(HANDOFF_KIT_LEFS)

handoff-flat: handoff-equiv
	@mkdir -p $(HANDOFF)/flat
	$(HANDOFF_FLAT) --write $(HANDOFF)/flat/hjp_flat.v --netlist $(HANDOFF)/flat/hjp_flat.v
	@for level in hjp_partition hjp_top; do cp $(EQUIV_FINAL_DIR)/$$level/proven.txt $(HANDOFF)/flat/$${level}_proven.txt; done

# The check must fail on a flat netlist with a changed gate and on one with an unproven module.
handoff-flat-bad: handoff-flat
	python3 tests/cases/handoff_flat_bad.py $(HANDOFF)/flat/hjp_flat.v $(HANDOFF_WORK)/flat_bad
	@for case in changed_gate extra_module; do \
	    if $(HANDOFF_FLAT) --netlist $(HANDOFF_WORK)/flat_bad/$$case.v > $(HANDOFF_WORK)/flat_bad/$$case.log 2>&1; then \
	        echo "handoff-flat-bad: $$case passed, it must fail"; exit 1; fi; \
	    grep '^FAIL' $(HANDOFF_WORK)/flat_bad/$$case.log; \
	done
	@grep -q 'differs from the netlist that was proven' $(HANDOFF_WORK)/flat_bad/changed_gate.log && \
	    grep -q 'spare was not proven' $(HANDOFF_WORK)/flat_bad/extra_module.log && \
	    echo "handoff-flat-bad: both bad netlists failed, as they must"

# Write and check the stand-alone SDC of each level, mode and corner
# A session reads the final design at one corner with the level's own constraints, writes them
# out with the helper's reference registers named, and a second session times the design with
# the written file alone.
define HANDOFF_SDC_RULE
handoff-sdc-$(1)-$(2)-$(3):
	@mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF)/$(1)/sdc
	@$(HANDOFF_ENV_$(1)) STAGE_DIR=$(HANDOFF_WORK)/sdc SPEF=$(HANDOFF_FINAL_$(1))/$(3).spef \
	    HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC_DIR=$(HANDOFF_WORK)/sdc HANDOFF_SDC_STEP=write \
	    $(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).write.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).write.log; exit 1; }
	@grep '^handoff sdc:' $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).write.log
	@python3 scripts/handoff_sdc_check.py --sdc $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
	    --record $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).slack --log $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).check.log -- \
	    $(HANDOFF_ENV_$(1)) STAGE_DIR=$(HANDOFF_WORK)/sdc SPEF=$(HANDOFF_FINAL_$(1))/$(3).spef \
	    HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC_DIR=$(HANDOFF_WORK)/sdc HANDOFF_SDC_STEP=check \
	    HANDOFF_SDC_FILE=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl
	@cp $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/sdc/
endef
HANDOFF_SDC_TARGETS := $(foreach level,hjp_partition hjp_top,$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(level)-$(mode)-$(corner))))
$(foreach level,hjp_partition hjp_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_SDC_RULE,$(level),$(mode),$(corner))))))
.PHONY: $(HANDOFF_SDC_TARGETS)

handoff-sdc: $(HANDOFF_SDC_TARGETS)
	@echo "handoff-sdc: $(words $(HANDOFF_SDC_TARGETS)) stand-alone SDC files written and checked"

# The check must fail on a copy that sources the helper and on one with moved input budgets.
HANDOFF_SDC_BAD_CASE = hjp_partition_func_fast
handoff-sdc-bad: handoff-sdc-hjp_partition-func-fast
	python3 tests/cases/handoff_sdc_bad.py $(HANDOFF_WORK)/sdc/$(HANDOFF_SDC_BAD_CASE).sdc $(HANDOFF_WORK)/sdc_bad
	@for case in helper moved; do \
	    if python3 scripts/handoff_sdc_check.py --sdc $(HANDOFF_WORK)/sdc_bad/$$case.sdc \
	        --record $(HANDOFF_WORK)/sdc/$(HANDOFF_SDC_BAD_CASE).slack --log $(HANDOFF_WORK)/sdc_bad/$$case.check.log -- \
	        $(HANDOFF_ENV_hjp_partition) STAGE_DIR=$(HANDOFF_WORK)/sdc_bad SPEF=$(HANDOFF_FINAL_hjp_partition)/fast.spef \
	        HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_SDC_DIR=$(HANDOFF_WORK)/sdc_bad HANDOFF_SDC_STEP=check \
	        HANDOFF_SDC_FILE=$(HANDOFF_WORK)/sdc_bad/$$case.sdc $(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_WORK)/sdc_bad/$$case.log 2>&1; then \
	        echo "handoff-sdc-bad: $$case passed, it must fail"; exit 1; fi; \
	    grep -E '^(FAIL|handoff sdc check: FAIL)' $(HANDOFF_WORK)/sdc_bad/$$case.log | head -n 4; \
	done
	@grep -q 'sources a file' $(HANDOFF_WORK)/sdc_bad/helper.log && grep -q 'calls a helper' $(HANDOFF_WORK)/sdc_bad/helper.log && \
	    grep -q 'setup-inputs' $(HANDOFF_WORK)/sdc_bad/moved.log && \
	    echo "handoff-sdc-bad: both bad files failed, as they must"

# Give the partition budgets with the top registers on each side, by orientation
handoff-budgets: $(HANDOFF_CELLS) handoff-sdc-hjp_partition-func-slow
	@mkdir -p $(HANDOFF)/budgets
	cp constraints/hjp_partition.sdc $(HANDOFF)/budgets/
	python3 scripts/handoff_budgets.py --top-netlist $(HANDOFF_FINAL_hjp_top)/final.v \
	    --top-def $(HANDOFF_FINAL_hjp_top)/final.def --partition-netlist $(HANDOFF_FINAL_hjp_partition)/final.v \
	    --models $(HANDOFF_MODELS) --sdc $(HANDOFF_WORK)/sdc/hjp_partition_func_slow.sdc \
	    --plan doc/plan.rst --copy-to $(HANDOFF)/budgets \
	    --csv $(HANDOFF)/budgets/top_context.csv --rst $(HANDOFF)/budgets/top_context.rst

# Trace the scan chains and the BIST map from the final netlists
handoff-scan: $(HANDOFF_CELLS)
	@mkdir -p $(HANDOFF)/scan
	python3 scripts/scan_bist_map.py --interface doc/interface.rst --models $(HANDOFF_MODELS) \
	    --partition-netlist $(HANDOFF_FINAL_hjp_partition)/final.v --top-netlist $(HANDOFF_FINAL_hjp_top)/final.v \
	    --rst $(HANDOFF)/scan/scan_bist_map.rst --chains-csv $(HANDOFF)/scan/scan_chains.csv \
	    --bist-csv $(HANDOFF)/scan/bist_map.csv

$(HANDOFF_CELLS) &: scripts/netsim_cells.py
	python3 scripts/netsim_cells.py --kit $(NETSIM_KIT_MODELS) --out $(HANDOFF_WORK)/cells --skip ICGx1_ASAP7_75t_L
