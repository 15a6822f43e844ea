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

.PHONY: help ci lock model bench signoff views clean-signoff

help:
	@echo "make ci          checks that run on every landing"
	@echo "make bench       sign-off bench runs (lock, design, bench) at both levels"
	@echo "make model       Murphi protocol models"
	@echo "make sim-partition TEST=workload, make sim-top TEST=workload   one bench run in the simulator"
	@echo "make place-hjp_partition, make place-hjp_top                   flow through placement"
	@echo "make signoff     every level from RTL to GDS, then the whole sign-off"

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

# Run mutants of each level
mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants/$*

# Judge constraints and taps on the placed database
early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early/$*

ci:
	bash .ci/checks.sh

# Prove the placed netlist of a level equal to its RTL
equiv-%: place-%
	bash tools/equiv.sh $* $(BUILD)/$*/place/placed.v $(BUILD)/$*/synth/stages

# Count the partition's cells at both lane counts
count-lanes:
	@for lanes in 2 4; do \
	    mkdir -p $(BUILD)/lanes$$lanes/synth; \
	    env DESIGN=hjp_partition FLOW_DIR=flow SDC_FILE=constraints/hjp_partition.sdc RTL_LIST=rtl/hjp_partition.f \
	        SYNTH_DIR=$(BUILD)/lanes$$lanes/synth SYNTH_PARAMETERS=LANES=$$lanes \
	        $(SYNTHESIS) > $(BUILD)/lanes$$lanes/synth/log 2>&1 || exit 1; \
	    echo "LANES=$$lanes: $$(grep -E '^(cells|registers|area) ' $(BUILD)/lanes$$lanes/synth/results.rpt | tr '\n' ' ')"; \
	done

# Draw the placed top for the README
picture: place-hjp_top
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$(BUILD)/hjp_top/place/placed.def \
	    PART_LEF=$(BUILD)/hjp_top/partition/hjp_partition.lef IMAGE=doc/images/hjp_top_placed.png \
	    openroad -exit scripts/layout_picture.tcl
