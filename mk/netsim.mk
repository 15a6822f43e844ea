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
