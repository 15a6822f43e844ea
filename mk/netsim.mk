# Scan chain and BIST map of the hand-off

# Trace both netlists and write the map
SCAN_MAP = python3 scripts/scan_bist_map.py --interface doc/interface.rst --models $(NETSIM_MODELS)

scan-map: $(NETSIM_CELLS)
	@mkdir -p $(SCAN_MAP_DIR)
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/map/scan_map.log $(NETSIM_INPUTS_hjp_top) -p '^scan map: PASS' -- \
	    $(SCAN_MAP) --partition-netlist $(NETLIST_hjp_partition) --partition-chains $(CHAINS_hjp_partition) \
	    --top-netlist $(NETLIST_hjp_top) --top-chains $(CHAINS_hjp_top) \
	    --rst $(SCAN_MAP_DIR)/scan_bist_map.rst --chains-csv $(SCAN_MAP_DIR)/scan_chains.csv \
	    --bist-csv $(SCAN_MAP_DIR)/bist_map.csv

# The map must refuse a small case with a long chain, a chain on two clocks and a missing macro.
scan-map-bad: $(NETSIM_CELLS)
	@python3 tests/cases/scan_map_bad.py --out $(NETSIM_DIR)/map_bad
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/map_bad/scan_map.log --expect-fail \
	    -p 'FAIL .*over the limit' -p 'FAIL .*mixes clock domains' \
	    -p 'FAIL BIST map: macro 21 .*is missing' -p '^scan map: FAIL' -- \
	    $(SCAN_MAP) --partition-netlist $(NETSIM_DIR)/map_bad/partition.v \
	    --partition-chains $(NETSIM_DIR)/map_bad/partition_chains.tsv \
	    --top-netlist $(NETSIM_DIR)/map_bad/top.v --top-chains $(NETSIM_DIR)/map_bad/top_chains.tsv

# A core reset that meets an APB read, with the bridge's view of the reset delayed
# against the register file's. The bench forces a port inside the design, which the
# sign-off's bench rules forbid, so it runs on its own. The simulator's closing lines
# start with "- " and are skipped when the last line is judged.
RESET_RACE_DIR = $(BUILD)/reset_race
RESET_RACE_JOBS ?= 4

.PHONY: reset-race
reset-race:
	@mkdir -p $(RESET_RACE_DIR)
	verilator --binary --timing -j $(RESET_RACE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module hjp_top_reset_race_tb --Mdir $(RESET_RACE_DIR)/obj -o hjp_top_reset_race_tb \
	    -f rtl/hjp_partition.f -f rtl/hjp_top.f -f macros/macros.f tb/cells/*.sv tb/top/hjp_top_reset_race_tb.sv \
	    > $(RESET_RACE_DIR)/build.log 2>&1 || { tail -n 20 $(RESET_RACE_DIR)/build.log; exit 1; }
	$(RESET_RACE_DIR)/obj/hjp_top_reset_race_tb +verilator+quiet 2>&1 | tee $(RESET_RACE_DIR)/run.log
	@test "$$(grep -v '^- ' $(RESET_RACE_DIR)/run.log | tail -n 1)" = "BENCH PASS"
