# Layout flow targets

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_STAGE := flow/stage.sh
FLOW_SHARED := flow/kit.tcl flow/common.tcl /opt/signoff/sdc.tcl
FLOW_OPENROAD ?= openroad

# One level's stages, from synthesis to the placed design.
# $(1) is the level; RTL_LIST_$(1) and BUILD_$(1) may be given on the command line, and
# SYNTH_SCRIPT_$(1) with SYNTHESIS_$(1) name a level's own synthesis.
define FLOW_LEVEL
RTL_LIST_$(1) ?= rtl/$(1).f
BUILD_$(1) ?= build/$(1)
FLOW_RTL_$(1) = $$(RTL_LIST_$(1)) $$(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$$$/d' $$(RTL_LIST_$(1)) 2>/dev/null)
FLOW_INPUTS_$(1) = $$(FLOW_SHARED) flow/$(1).tcl constraints/$(1).sdc
FLOW_ENV_$(1) = env DESIGN=$(1) FLOW_DIR=flow SDC_FILE=constraints/$(1).sdc
FLOW_SYNTH_SCRIPT_$(1) = $$(or $$(SYNTH_SCRIPT_$(1)),$$(SYNTH_SCRIPT))
FLOW_SYNTHESIS_$(1) = $$(or $$(SYNTHESIS_$(1)),$$(SYNTHESIS))

.PHONY: synth-$(1) floorplan-$(1) swap-$(1) grid-$(1) stitch-$(1) place-$(1) check-floorplan-$(1) check-floorplan-bad-$(1)

synth-$(1):
	@$$(FLOW_STAGE) $$(BUILD_$(1))/synth \
	    --in $$(FLOW_RTL_$(1)) $$(FLOW_SYNTH_SCRIPT_$(1)) flow/kit.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl \
	    --out $$(BUILD_$(1))/synth/synth.v \
	    -- $$(FLOW_ENV_$(1)) RTL_LIST=$$(RTL_LIST_$(1)) SYNTH_DIR=$$(BUILD_$(1))/synth $$(FLOW_SYNTHESIS_$(1))

floorplan-$(1): synth-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/floorplan \
	    --in $$(BUILD_$(1))/synth/synth.v $$(FLOW_INPUTS_$(1)) flow/floorplan.tcl flow/pins.tcl $$(wildcard flow/*_macros.tcl) \
	    --out $$(BUILD_$(1))/floorplan/floorplan.odb \
	    -- $$(FLOW_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/floorplan NETLIST=$$(BUILD_$(1))/synth/synth.v \
	       $$(LAYOUT) flow/floorplan.tcl

swap-$(1): floorplan-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/swap \
	    --in $$(BUILD_$(1))/floorplan/floorplan.odb $$(FLOW_INPUTS_$(1)) flow/scan_swap.tcl \
	    --out $$(BUILD_$(1))/swap/swap.odb \
	    -- $$(FLOW_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/swap INPUT_DB=$$(BUILD_$(1))/floorplan/floorplan.odb \
	       $$(LAYOUT) flow/scan_swap.tcl

grid-$(1): swap-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/grid \
	    --in $$(BUILD_$(1))/swap/swap.odb $$(FLOW_INPUTS_$(1)) flow/grid.tcl \
	    --out $$(BUILD_$(1))/grid/grid.odb \
	    -- $$(FLOW_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/grid INPUT_DB=$$(BUILD_$(1))/swap/swap.odb \
	       $$(LAYOUT) flow/grid.tcl

stitch-$(1): grid-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/stitch \
	    --in $$(BUILD_$(1))/grid/grid.odb $$(FLOW_INPUTS_$(1)) flow/scan_stitch.tcl \
	    --out $$(BUILD_$(1))/stitch/stitch.odb \
	    -- $$(FLOW_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/stitch INPUT_DB=$$(BUILD_$(1))/grid/grid.odb \
	       $$(LAYOUT) flow/scan_stitch.tcl

place-$(1): stitch-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/place \
	    --in $$(BUILD_$(1))/stitch/stitch.odb $$(FLOW_INPUTS_$(1)) flow/closing.tcl $$(wildcard $$(FLOW_HOOKS)/*.tcl) \
	         flow/place.tcl \
	    --out $$(BUILD_$(1))/place/placed.odb $$(BUILD_$(1))/place/placed.def \
	    -- $$(FLOW_ENV_$(1)) FLOW_HOOKS=$$(FLOW_HOOKS) STAGE_DIR=$$(BUILD_$(1))/place INPUT_DB=$$(BUILD_$(1))/stitch/stitch.odb \
	       $$(LAYOUT) flow/place.tcl

check-floorplan-$(1): place-$(1)
	env CHECK_DESIGN=$(1) CHECK_DEF=$$(BUILD_$(1))/place/placed.def CHECK_CHAINS=$$(BUILD_$(1))/stitch/chains.tsv \
	    $$(FLOW_OPENROAD) -exit -no_splash -threads $$(TOOL_THREADS) scripts/check_floorplan.tcl \
	    > $$(BUILD_$(1))/place/check_floorplan.log 2>&1; status=$$$$?; \
	    grep -E '^(Checking|PASS|FAIL|[0-9]+ passed)' $$(BUILD_$(1))/place/check_floorplan.log; exit $$$$status

# The check must fail on a copy of the placed design with known faults.
check-floorplan-bad-$(1): place-$(1)
	env GOOD_DEF=$$(BUILD_$(1))/place/placed.def GOOD_CHAINS=$$(BUILD_$(1))/stitch/chains.tsv \
	    BAD_DEF=$$(BUILD_$(1))/place/floorplan_bad.def \
	    $$(FLOW_OPENROAD) -exit -no_splash tests/cases/floorplan_bad.tcl > $$(BUILD_$(1))/place/floorplan_bad.log 2>&1
	grep '^Bad case' $$(BUILD_$(1))/place/floorplan_bad.log
	env CHECK_DESIGN=$(1) CHECK_DEF=$$(BUILD_$(1))/place/floorplan_bad.def \
	    $$(FLOW_OPENROAD) -exit -no_splash -threads $$(TOOL_THREADS) scripts/check_floorplan.tcl \
	    > $$(BUILD_$(1))/place/check_floorplan_bad.log 2>&1; status=$$$$?; \
	    grep -E '^(Checking|PASS|FAIL|[0-9]+ passed)' $$(BUILD_$(1))/place/check_floorplan_bad.log; \
	    if [ $$$$status -eq 0 ]; then echo "the floorplan check passed a bad design"; exit 1; fi; \
	    for item in pins/edge macros chains/count; do \
	        grep -q "^FAIL $$$$item:" $$(BUILD_$(1))/place/check_floorplan_bad.log || { echo "the floorplan check missed $$$$item"; exit 1; }; \
	    done; echo "the floorplan check failed the bad design, as it must"
endef

$(eval $(call FLOW_LEVEL,hjp_partition))

# One level's stages after placement: clock tree, routing, the final design, its GDS and
# its timing views at each corner.
FLOW_KLAYOUT ?= klayout
FLOW_CLOSING_SHARED := flow/closing.tcl scripts/clock_report.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

define FLOW_CLOSING_LEVEL
FLOW_CLOSING_ENV_$(1) = $$(FLOW_ENV_$(1)) CLOCK_REPORT=scripts/clock_report.tcl FLOW_HOOKS=$(FLOW_HOOKS)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1) layout-$(1)

cts-$(1): place-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/cts \
	    --in $$(BUILD_$(1))/place/placed.odb $$(BUILD_$(1))/stitch/chains.tsv $$(FLOW_INPUTS_$(1)) \
	         $$(FLOW_CLOSING_SHARED) flow/scan_restitch.tcl flow/cts.tcl \
	    --out $$(BUILD_$(1))/cts/cts.odb $$(BUILD_$(1))/cts/chains.tsv \
	    -- $$(FLOW_CLOSING_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/cts INPUT_DB=$$(BUILD_$(1))/place/placed.odb \
	       SCAN_CHAINS=$$(BUILD_$(1))/stitch/chains.tsv $$(LAYOUT) flow/cts.tcl

route-$(1): cts-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/route \
	    --in $$(BUILD_$(1))/cts/cts.odb $$(FLOW_INPUTS_$(1)) $$(FLOW_CLOSING_SHARED) flow/route.tcl \
	    --out $$(BUILD_$(1))/route/routed.odb $$(BUILD_$(1))/route/routed.def \
	    -- $$(FLOW_CLOSING_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/route INPUT_DB=$$(BUILD_$(1))/cts/cts.odb \
	       $$(LAYOUT) flow/route.tcl

# The ECO routes again the nets at the route stage's markers.
eco-$(1): route-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/eco \
	    --in $$(BUILD_$(1))/route/routed.odb $$(BUILD_$(1))/route/reports/drc.rpt $$(FLOW_INPUTS_$(1)) \
	         $$(FLOW_CLOSING_SHARED) flow/route_eco.tcl \
	    --out $$(BUILD_$(1))/eco/eco.odb \
	    -- $$(FLOW_CLOSING_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/eco INPUT_DB=$$(BUILD_$(1))/route/routed.odb \
	       ROUTE_DRC=$$(BUILD_$(1))/route/reports/drc.rpt $$(LAYOUT) flow/route_eco.tcl

final-$(1): eco-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/final \
	    --in $$(BUILD_$(1))/eco/eco.odb $$(FLOW_INPUTS_$(1)) $$(FLOW_CLOSING_SHARED) flow/final.tcl \
	    --out $$(BUILD_$(1))/final/final.odb $$(BUILD_$(1))/final/final.def $$(BUILD_$(1))/final/final.v \
	          $$(BUILD_$(1))/final/$(1).lef $$(BUILD_$(1))/final/gds_inputs.txt \
	          $$(foreach corner,slow typical fast,$$(BUILD_$(1))/final/$$(corner).spef) \
	    -- $$(FLOW_CLOSING_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/final INPUT_DB=$$(BUILD_$(1))/eco/eco.odb \
	       $$(LAYOUT) flow/final.tcl

gds-$(1): final-$(1)
	@$$(FLOW_STAGE) $$(BUILD_$(1))/gds \
	    --in $$(BUILD_$(1))/final/final.def $$(BUILD_$(1))/final/gds_inputs.txt flow/gds.py \
	    --out $$(BUILD_$(1))/final/final.gds \
	    -- $$(FLOW_KLAYOUT) -zz -r flow/gds.py -rd top=$(1) -rd def=$$(BUILD_$(1))/final/final.def \
	       -rd inputs=$$(BUILD_$(1))/final/gds_inputs.txt -rd out=$$(BUILD_$(1))/final/final.gds

# Each corner's view is written in a session of its own.
views-$(1): final-$(1)
	@$$(foreach corner,slow typical fast,$$(FLOW_STAGE) $$(BUILD_$(1))/views_$$(corner) \
	    --in $$(BUILD_$(1))/final/final.odb $$(BUILD_$(1))/final/$$(corner).spef $$(FLOW_INPUTS_$(1)) \
	         $$(FLOW_CLOSING_SHARED) flow/views.tcl \
	    --out $$(BUILD_$(1))/views/$(1)_$$(FLOW_CORNER_TAG_$$(corner)).lib \
	    -- $$(FLOW_CLOSING_ENV_$(1)) STAGE_DIR=$$(BUILD_$(1))/views_$$(corner) VIEW_CORNER=$$(corner) \
	       INPUT_DB=$$(BUILD_$(1))/final/final.odb SPEF=$$(BUILD_$(1))/final/$$(corner).spef \
	       VIEW_DIR=$$(BUILD_$(1))/views $$(LAYOUT) flow/views.tcl &&) true

layout-$(1): gds-$(1) views-$(1)
endef

FLOW_CORNER_TAG_slow := ss
FLOW_CORNER_TAG_typical := tt
FLOW_CORNER_TAG_fast := ff

$(eval $(call FLOW_CLOSING_LEVEL,hjp_partition))
