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

# Reset runs from random start states. The design starts in two states with
# values drawn from the seed, the bench in four states as usual. The RTL's own
# assertions are dropped, because the flag that holds them off until the reset
# has acted is drawn at random too. A run counts only when it ends with BENCH PASS.
SIM_RANDOM_SEEDS ?= 1 2 3
SIM_RANDOM_TESTS_hjp_partition ?= reset
SIM_RANDOM_TESTS_hjp_top ?= reset_min
SIM_RANDOM_BENCH_hjp_partition = hjp_partition_tb
SIM_RANDOM_BENCH_hjp_top = hjp_top_tb

.PHONY: sim-random-partition sim-random-top
sim-random-partition: sim-random-hjp_partition
sim-random-top: sim-random-hjp_top

sim-random-%: $(SIM_DIR)/%.f
	@passed=0; failed=0; \
	for seed in $(SIM_RANDOM_SEEDS); do \
	    for test in $(SIM_RANDOM_TESTS_$*); do \
	        log=$(SIM_DIR)/random.$*.$$test.$$seed.log; \
	        $(SIMULATOR) sim -f $< --top $(SIM_RANDOM_BENCH_$*) --seed $$seed --threads $(SIM_THREADS) \
	            --build-threads $(SIM_THREADS) \
	            --timescale 1ns/1ps --two-state=random:$$seed --two-state-module $* --two-state-no-assert \
	            +test=$$test +seed=$$seed +period_ns=0.714 > $$log 2>&1; \
	        if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); echo "$* $$test seed $$seed from a random start: PASS"; \
	        else \
	            failed=$$((failed + 1)); echo "$* $$test seed $$seed from a random start: FAIL, see $$log"; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
