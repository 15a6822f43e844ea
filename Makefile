# Lochinver-HJP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
LEVELS := hjp_partition hjp_top
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/hjp_top/top.mk
-include tools/netsim.mk
-include mk/targets.mk mk/netsim.mk mk/flat.mk mk/equiv.mk
-include mk/handoff.mk

.PHONY: help ci lock model bench signoff handoff views clean-signoff

help:
	@echo "make ci          checks that run on every landing"
	@echo "make bench       sign-off bench runs (lock, design, bench) at both levels"
	@echo "make model       Murphi protocol models"
	@echo "make sim-partition TEST=workload, make sim-top TEST=workload   one bench run in the simulator"
	@echo "make place-hjp_partition, make place-hjp_top                   flow through placement"
	@echo "make signoff     every level from RTL to GDS, then the whole sign-off and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF and SDC of every level in build/handoff"

# Check the locked limits
lock:
	$(SIGNOFF) lock

# Run the protocol models (outside CI)
model:
	bash formal/run_models.sh

# Run lock, design and bench of each level
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench/$*

# Run mutants and coverage of each level
MUTANT_JOBS ?= 3
mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/mutants/$*

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(MUTANT_JOBS) --out $(BUILD)/signoff/coverage/$*

# Judge constraints and taps on the placed database
early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early/$*

ci:
	bash .ci/checks.sh

# Hold a routed level to no router marker, antenna fault or unrouted net, and no negative
# slack that the pending list leaves out, as the last stage that routes it leaves it
LAST_ROUTE_hjp_partition := eco
LAST_ROUTE_hjp_top := route

check-route-%:
	python3 scripts/check_route.py --level $* --route $(BUILD)/$*/$(LAST_ROUTE_$*)/reports/route.rpt \
	    --slack $(BUILD)/$*/final/reports/slack.rpt

# Hold a level's target checks to the pending list: a target that fails must stand there
# as LEVEL-target-ITEM, and the check must have run to its end.
ci-targets-%:
	-@$(MAKE) --no-print-directory check-targets-$* > /dev/null 2>&1
	python3 scripts/open_items.py --log $(BUILD)/targets/$*/check.log --prefix $*-target --done '^[0-9]+ passed'

# The pending gate must fail on a log with an unlisted failure.
open-items-bad:
	@if python3 scripts/open_items.py --log tests/cases/open_items/check.log --prefix hjp_partition-target \
	    --done '^[0-9]+ passed' --pending tests/cases/open_items/pending; then \
	    echo "the pending gate passed a bad log"; exit 1; \
	else echo "the pending gate failed the bad log, as it must"; fi

# The route gate must fail on a report with markers, unrouted nets and unlisted slack.
check-route-bad:
	@if python3 scripts/check_route.py --level hjp_partition --route tests/cases/route_bad/route.rpt \
	    --slack tests/cases/route_bad/slack.rpt --pending tests/cases/route_bad/pending; then \
	    echo "the route gate passed a bad report"; exit 1; \
	else echo "the route gate failed the bad report, as it must"; fi

# Build every level to GDS, then run the whole sign-off of each and the project's own
# checks. Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_FULL_JOBS ?= 4
OWN_CHECKS = check-route-hjp_partition check-route-hjp_top check-targets-hjp_partition check-targets-hjp_top \
    scan-map scan-shift-hjp_partition scan-shift-hjp_top xprop-hjp_partition xprop-hjp_top \
    bist-netlist-hjp_partition bist-netlist-hjp_top flat-timing

signoff: layout-hjp_partition layout-hjp_top
	@failed=""; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_FULL_JOBS) > $(BUILD)/signoff_$$level.log 2>&1 \
	        || failed="$$failed signoff:$$level"; \
	    tail -n 1 $(BUILD)/signoff_$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    echo "$$check: $$(tail -n 1 $(BUILD)/$$check.log)"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# Prove the placed netlist of a level equal to its RTL
equiv-%: place-%
	bash tools/equiv.sh $* $(BUILD)/$*/place/placed.v $(BUILD)/$*/synth/stages

# The partition must elaborate at two and four lanes and refuse three (design review R6)
LANES_LINT = verilator --lint-only -Wno-lint -Wno-style --top-module hjp_partition \
    -f rtl/hjp_partition.f -f macros/macros.f tb/cells/ICGx1_ASAP7_75t_L.sv
check-lanes:
	@for lanes in 2 4; do \
	    $(LANES_LINT) -GLANES=$$lanes > /dev/null 2>&1 || { echo "LANES=$$lanes was refused"; exit 1; }; \
	    echo "LANES=$$lanes elaborates"; \
	done
	@if $(LANES_LINT) -GLANES=3 > $(BUILD)/lanes3.log 2>&1; then echo "LANES=3 was accepted"; exit 1; fi
	@grep -q "LANES must be 2 or 4" $(BUILD)/lanes3.log && echo "LANES=3 is refused, as it must be"

# Count the partition's cells at both lane counts
count-lanes:
	@for lanes in 2 4; do \
	    mkdir -p $(BUILD)/lanes$$lanes/synth; \
	    env DESIGN=hjp_partition FLOW_DIR=flow SDC_FILE=constraints/hjp_partition.sdc RTL_LIST=rtl/hjp_partition.f \
	        SYNTH_DIR=$(BUILD)/lanes$$lanes/synth SYNTH_PARAMETERS=LANES=$$lanes \
	        $(SYNTHESIS) > $(BUILD)/lanes$$lanes/synth/log 2>&1 || exit 1; \
	    echo "LANES=$$lanes: $$(grep -E '^(cells|registers|area) ' $(BUILD)/lanes$$lanes/synth/results.rpt | tr '\n' ' ')"; \
	done

# Draw the routed partition
picture-partition: layout-hjp_partition
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(BUILD)/hjp_partition/final/final.def \
	    IMAGE=doc/images/hjp_partition_routed.png openroad -exit scripts/layout_picture.tcl

# Draw the placed top for the README
picture: place-hjp_top
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(BUILD)/hjp_top/place/placed.def \
	    PART_LEF=$(BUILD)/hjp_top/partition/hjp_partition.lef IMAGE=doc/images/hjp_top_placed.png \
	    openroad -exit scripts/layout_picture.tcl

# Run the top bench's BIST and reset runs with the BIST mode stability check bound in.
BIST_STATIC_TESTS ?= bist bist_map reset_min reset_traffic workload
bist-static:
	@mkdir -p $(BUILD)/bist_static
	@python3 scripts/bench_files.py hjp_top | sed '$$i tb/top/hjp_top_bist_static.sv' > $(BUILD)/bist_static/files.f
	@grep -q hjp_top_bist_static $(BUILD)/bist_static/files.f || { echo "bist-static: the check is not in the file list"; exit 1; }
	@for test in $(BIST_STATIC_TESTS); do \
	    if $(SIMULATOR) sim -f $(BUILD)/bist_static/files.f --top hjp_top_tb --seed 1 --timescale 1ns/1ps \
	        +test=$$test +period_ns=0.714 > $(BUILD)/bist_static/$$test.log 2>&1 \
	        && grep -q '^BENCH PASS' $(BUILD)/bist_static/$$test.log; then \
	        echo "bist-static: $$test passed"; \
	    else echo "bist-static: $$test FAILED, see $(BUILD)/bist_static/$$test.log"; exit 1; fi; \
	done

# The BIST mode stability check must fail on a mode that changes out of reset.
bist-static-bad:
	@mkdir -p $(BUILD)/bist_static_bad
	@printf '%s\n' tb/top/hjp_top_bist_static.sv tests/cases/bist_static_bad_tb.sv > $(BUILD)/bist_static_bad/files.f
	@if $(SIMULATOR) sim -f $(BUILD)/bist_static_bad/files.f --top bist_static_bad_tb --seed 1 \
	    > $(BUILD)/bist_static_bad/sim.log 2>&1; then \
	    echo "the BIST mode check passed a change out of reset"; exit 1; fi
	@grep -q "bist_en of partition 1 changed out of reset" $(BUILD)/bist_static_bad/sim.log || \
	    { echo "the BIST mode check failed for another reason"; tail -n 5 $(BUILD)/bist_static_bad/sim.log; exit 1; }
	@echo "the BIST mode check failed the bad case, as it must"
