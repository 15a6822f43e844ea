# Top-level layout flow targets

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD ?= build/hjp_top
TOP_FLOW := flow/hjp_top
TOP_SDC := constraints/hjp_top.sdc
TOP_STAGE := flow/stage.sh
TOP_COMMON := flow/kit.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) /opt/signoff/sdc.tcl

# Sources: the package and clock gate from the partition's list, then the top's own list
TOP_RTL_LIST ?= rtl/hjp_top.f
TOP_RTL = rtl/common/hjp_pkg.sv rtl/common/hjp_clock_gate.sv \
    $(shell sed -e 's/\#.*//' -e 's://.*::' -e '/^[[:space:]]*$$/d' $(TOP_RTL_LIST) 2>/dev/null)

# The partition's views, by path
# By default they are the routed partition's: its abstract and GDS from the final stage
# and one Liberty view a corner. TOP_PART_BUILD names another partition build folder of
# the same layout, and TOP_PART_EARLY=1 takes views written from the placed partition
# instead, for early work on the top.
TOP_PART_BUILD ?= build/hjp_partition
TOP_PART_DB ?= $(TOP_PART_BUILD)/place/placed.odb
ifeq ($(TOP_PART_EARLY),1)
TOP_PART_LEF = $(TOP_BUILD)/partition/hjp_partition.lef
TOP_PART_LIB_DIR = $(TOP_BUILD)/partition
TOP_PART_GDS =
TOP_VIEWS_TARGET := abstract-hjp_top
else
TOP_PART_LEF = $(TOP_PART_BUILD)/final/hjp_partition.lef
TOP_PART_LIB_DIR = $(TOP_PART_BUILD)/views
TOP_PART_GDS = $(TOP_PART_BUILD)/final/final.gds
ifeq ($(TOP_PART_BUILD),build/hjp_partition)
TOP_VIEWS_TARGET := gds-hjp_partition views-hjp_partition
endif
endif
TOP_PART_LIB = $(TOP_PART_LIB_DIR)/hjp_partition_ss.lib
TOP_PART_LIB_TYPICAL = $(TOP_PART_LIB_DIR)/hjp_partition_tt.lib
TOP_PART_LIB_FAST = $(TOP_PART_LIB_DIR)/hjp_partition_ff.lib
TOP_PART = $(TOP_PART_LEF) $(TOP_PART_LIB)
TOP_PART_CORNERS = $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_PART_LIB_TYPICAL) $(TOP_PART_LIB_FAST)

TOP_ENV = env DESIGN=hjp_top FLOW_DIR=flow SDC_FILE=$(TOP_SDC) PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB) \
    PART_LIB_TYPICAL=$(TOP_PART_LIB_TYPICAL) PART_LIB_FAST=$(TOP_PART_LIB_FAST) PART_GDS=$(TOP_PART_GDS) \
    AREAS_FILE=$(TOP_BUILD)/floorplan/areas.txt CLOCK_REPORT=scripts/clock_report.tcl FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: abstract-hjp_top synth-hjp_top floorplan-hjp_top swap-hjp_top grid-hjp_top stitch-hjp_top place-hjp_top \
    check-floorplan-hjp_top check-floorplan-bad-hjp_top

# Write the partition's abstract and one Liberty view a corner, each in its own session
abstract-hjp_top: place-hjp_partition
	@for corner in slow typical fast; do \
	    $(TOP_STAGE) $(TOP_BUILD)/partition/$$corner \
	        --in $(TOP_PART_DB) $(TOP_FLOW)/abstract.tcl flow/kit.tcl constraints/hjp_partition.sdc /opt/signoff/sdc.tcl \
	        --out $(TOP_BUILD)/partition/$$corner/done \
	        -- env FLOW_DIR=flow CORNER=$$corner PART_DB=$(TOP_PART_DB) PART_SDC=constraints/hjp_partition.sdc \
	           STAGE_DIR=$(TOP_BUILD)/partition/$$corner VIEWS_DIR=$(TOP_BUILD)/partition \
	           $(TOP_LAYOUT) $(TOP_FLOW)/abstract.tcl || exit 1; \
	done

synth-hjp_top: $(TOP_VIEWS_TARGET)
	@mkdir -p $(TOP_BUILD)/synth
	@$(TOP_STAGE) $(TOP_BUILD)/synth \
	    --in $(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SYNTH_SCRIPT) flow/kit.tcl $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_PART_LIB) \
	    --out $(TOP_BUILD)/synth/synth.v \
	    -- env DESIGN=hjp_top FLOW_DIR=flow SDC_FILE=$(TOP_SDC) SYNTH_DIR=$(TOP_BUILD)/synth \
	       BLOCK_LIBS=$(TOP_PART_LIB) RTL_FILES="$(TOP_RTL)" $(TOP_SYNTHESIS)

floorplan-hjp_top: synth-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/floorplan \
	    --in $(TOP_BUILD)/synth/synth.v $(TOP_COMMON) $(TOP_PART) $(TOP_FLOW)/floorplan.tcl \
	    --out $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_BUILD)/floorplan/areas.txt \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/floorplan NETLIST=$(TOP_BUILD)/synth/synth.v \
	       $(TOP_LAYOUT) $(TOP_FLOW)/floorplan.tcl

swap-hjp_top: floorplan-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/swap \
	    --in $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_COMMON) $(TOP_PART) $(TOP_FLOW)/scan_swap.tcl \
	    --out $(TOP_BUILD)/swap/swap.odb \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/swap INPUT_DB=$(TOP_BUILD)/floorplan/floorplan.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/scan_swap.tcl

grid-hjp_top: swap-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/grid \
	    --in $(TOP_BUILD)/swap/swap.odb $(TOP_COMMON) $(TOP_PART) $(TOP_FLOW)/grid.tcl \
	    --out $(TOP_BUILD)/grid/grid.odb \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/grid INPUT_DB=$(TOP_BUILD)/swap/swap.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/grid.tcl

stitch-hjp_top: grid-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/stitch \
	    --in $(TOP_BUILD)/grid/grid.odb $(TOP_COMMON) $(TOP_PART) $(TOP_FLOW)/scan_stitch.tcl \
	    --out $(TOP_BUILD)/stitch/stitch.odb $(TOP_BUILD)/stitch/chains.tsv \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/stitch INPUT_DB=$(TOP_BUILD)/grid/grid.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/scan_stitch.tcl

place-hjp_top: stitch-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/place \
	    --in $(TOP_BUILD)/stitch/stitch.odb $(TOP_COMMON) $(TOP_PART) $(TOP_FLOW)/place.tcl \
	    --out $(TOP_BUILD)/place/placed.odb $(TOP_BUILD)/place/placed.def \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/place INPUT_DB=$(TOP_BUILD)/stitch/stitch.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/place.tcl

# Hold the placed top to its floorplan and scan targets
TOP_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CHECK = python3 scripts/check_floorplan_top.py --settings $(TOP_FLOW)/settings.tcl \
    $(foreach lef,$(TOP_PART_LEF) $(TOP_CELL_LEFS),--lef $(lef))

check-floorplan-hjp_top: place-hjp_top
	$(TOP_CHECK) --def $(TOP_BUILD)/place/placed.def

# The check must fail on a copy of the placed top with known faults.
check-floorplan-bad-hjp_top: place-hjp_top
	python3 tests/cases/floorplan_top_bad.py $(TOP_BUILD)/place/placed.def $(TOP_BUILD)/place/floorplan_top_bad.def
	@$(TOP_CHECK) --def $(TOP_BUILD)/place/floorplan_top_bad.def > $(TOP_BUILD)/place/check_floorplan_top_bad.log 2>&1; \
	    status=$$?; cat $(TOP_BUILD)/place/check_floorplan_top_bad.log; \
	    if [ $$status -eq 0 ]; then echo "the top floorplan check passed a bad design"; exit 1; fi; \
	    for item in $$(python3 tests/cases/floorplan_top_bad.py --items); do \
	        grep -q "^FAIL $$item:" $(TOP_BUILD)/place/check_floorplan_top_bad.log || { echo "the top floorplan check missed $$item"; exit 1; }; \
	    done; echo "the top floorplan check failed the bad design, as it must"

# Stages after placement: clock tree, routing, the final design and its GDS
TOP_CLOSING = $(TOP_COMMON) $(TOP_PART_CORNERS) flow/closing.tcl scripts/clock_report.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: cts-hjp_top route-hjp_top final-hjp_top gds-hjp_top check-keepout-hjp_top layout-hjp_top picture-hjp_top

cts-hjp_top: place-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/cts \
	    --in $(TOP_BUILD)/place/placed.odb $(TOP_CLOSING) $(TOP_FLOW)/cts.tcl \
	    --out $(TOP_BUILD)/cts/cts.odb \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/cts INPUT_DB=$(TOP_BUILD)/place/placed.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/cts.tcl

route-hjp_top: cts-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/route \
	    --in $(TOP_BUILD)/cts/cts.odb $(TOP_CLOSING) $(TOP_FLOW)/route.tcl flow/extract_rc.tcl \
	    --out $(TOP_BUILD)/route/routed.odb $(TOP_BUILD)/route/routed.def \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/route INPUT_DB=$(TOP_BUILD)/cts/cts.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/route.tcl

final-hjp_top: route-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/final \
	    --in $(TOP_BUILD)/route/routed.odb $(TOP_CLOSING) $(TOP_PART_GDS) $(TOP_FLOW)/final.tcl \
	    --out $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/final.def $(TOP_BUILD)/final/final.v \
	          $(TOP_BUILD)/final/gds_inputs.txt $(foreach corner,slow typical fast,$(TOP_BUILD)/final/$(corner).spef) \
	    -- $(TOP_ENV) STAGE_DIR=$(TOP_BUILD)/final INPUT_DB=$(TOP_BUILD)/route/routed.odb \
	       $(TOP_LAYOUT) $(TOP_FLOW)/final.tcl

gds-hjp_top: final-hjp_top
	@$(TOP_STAGE) $(TOP_BUILD)/gds \
	    --in $(TOP_BUILD)/final/final.def $(TOP_BUILD)/final/gds_inputs.txt $(TOP_PART_GDS) flow/gds.py \
	    --out $(TOP_BUILD)/final/final.gds \
	    -- $(FLOW_KLAYOUT) -zz -r flow/gds.py -rd top=hjp_top -rd def=$(TOP_BUILD)/final/final.def \
	       -rd inputs=$(TOP_BUILD)/final/gds_inputs.txt -rd out=$(TOP_BUILD)/final/final.gds

# Write the top's timing views, one corner a session, in the functional mode
# TOP_VIEWS_BUILD names another folder for the stages and the views.
TOP_VIEWS_BUILD ?= $(TOP_BUILD)
TOP_VIEW_MODE ?= func
TOP_VIEW_DIR = $(TOP_VIEWS_BUILD)/views

.PHONY: views-hjp_top

views-hjp_top: final-hjp_top
	@for corner in slow typical fast; do \
	    tag=$$(case $$corner in slow) echo ss ;; typical) echo tt ;; fast) echo ff ;; esac); \
	    $(TOP_STAGE) $(TOP_VIEWS_BUILD)/views_$$corner \
	        --in $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/$$corner.spef $(TOP_CLOSING) $(TOP_FLOW)/views.tcl \
	        --out $(TOP_VIEW_DIR)/hjp_top_$$tag.lib \
	        -- $(TOP_ENV) STAGE_DIR=$(TOP_VIEWS_BUILD)/views_$$corner VIEW_CORNER=$$corner VIEW_MODE=$(TOP_VIEW_MODE) \
	           INPUT_DB=$(TOP_BUILD)/final/final.odb SPEF=$(TOP_BUILD)/final/$$corner.spef VIEW_DIR=$(TOP_VIEW_DIR) \
	           $(TOP_LAYOUT) $(TOP_FLOW)/views.tcl || exit 1; \
	done

# Hold the routed top's keep-out free of cells and of wires on the blocked layers
check-keepout-hjp_top: final-hjp_top
	python3 $(TOP_FLOW)/keepout.py --def $(TOP_BUILD)/final/final.def --areas $(TOP_BUILD)/floorplan/areas.txt \
	    --layers M1,M2,M3,M4,M5,M6,M7 --report $(TOP_BUILD)/final/reports/keepout.rpt

layout-hjp_top: gds-hjp_top check-keepout-hjp_top

picture-hjp_top: final-hjp_top
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PART_LEF=$(TOP_PART_LEF) DEF=$(TOP_BUILD)/final/final.def \
	    IMAGE=doc/images/hjp_top_routed.png RESOLUTION=0.8 $(FLOW_OPENROAD) -exit -no_splash $(TOP_FLOW)/picture.tcl
