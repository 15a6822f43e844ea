# Simulator runs of the benches

SIM_SEED ?= 1
SIM_THREADS ?= 4
TEST ?= workload
SIM_DIR ?= $(BUILD)/sim

# File lists for the simulator: the kit cells that the RTL instantiates (the clock gate
# and the reset synchronizers' bypass) have no model the simulator can read, so the
# project's own models stand in for them here and only here.
$(SIM_DIR)/%.f: FORCE
	@mkdir -p $(SIM_DIR)
	@python3 scripts/bench_files.py $* > $@

.PHONY: sim-partition sim-top FORCE
FORCE:

sim-partition: $(SIM_DIR)/hjp_partition.f
	$(SIMULATOR) sim -f $< --top hjp_partition_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps +test=$(TEST) +period_ns=0.714 2>&1 | tee $(SIM_DIR)/$@.$(TEST).log; grep -q '^BENCH PASS' $(SIM_DIR)/$@.$(TEST).log

sim-top: $(SIM_DIR)/hjp_top.f
	$(SIMULATOR) sim -f $< --top hjp_top_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps +test=$(TEST) +period_ns=0.714 2>&1 | tee $(SIM_DIR)/$@.$(TEST).log; grep -q '^BENCH PASS' $(SIM_DIR)/$@.$(TEST).log
