# Netlist simulation: scan map, scan shift, reset from X and BIST

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NETSIM_DIR ?= $(BUILD)/netsim
NETSIM_THREADS ?= 3
SCAN_MAP_DIR ?= doc/handoff

# netlists and stitch tables: the final netlist of a level once it exists, the
# placed one before; NETLIST_hjp_partition=path or NETLIST_hjp_top=path name another
netsim_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final/final.v) $(BUILD)/$(1)/place/placed.v)
NETLIST_hjp_partition ?= $(call netsim_netlist,hjp_partition)
NETLIST_hjp_top ?= $(call netsim_netlist,hjp_top)
CHAINS_hjp_partition ?= $(BUILD)/hjp_partition/cts/chains.tsv
CHAINS_hjp_top ?= $(BUILD)/hjp_top/stitch/chains.tsv

# macros given a stuck bit, one run each: all, or map numbers such as 7,61
BIST_MACROS_hjp_partition ?= all
BIST_MACROS_hjp_top ?= all

# cell models, made at run time from the kit's RVT models
NETSIM_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_CELLS = $(foreach vt,R L SL,$(NETSIM_DIR)/cells/asap7_cells_$(vt).v)
NETSIM_MODELS = $(NETSIM_CELLS) tb/cells/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv macros/fakeram7_64x256.sv

# The simulator runs in four states from X, with the kit's models, no timing
# and the project's clock gate model in place of the kit's.
NETSIM = $(SIMULATOR) sim -nospecify --threads $(NETSIM_THREADS) --timescale 1ns/1ps +incdir+tb/netlist \
    $(NETSIM_CELLS) tb/cells/ICGx1_ASAP7_75t_L.sv -f macros/macros.f
NETSIM_LEVEL_hjp_partition = $(NETLIST_hjp_partition)
NETSIM_LEVEL_hjp_top = +define+NETSIM_TOP $(NETLIST_hjp_partition) $(NETLIST_hjp_top)
NETSIM_INPUTS_hjp_partition = -i $(NETLIST_hjp_partition) -i $(CHAINS_hjp_partition)
NETSIM_INPUTS_hjp_top = $(NETSIM_INPUTS_hjp_partition) -i $(NETLIST_hjp_top) -i $(CHAINS_hjp_top)
NETSIM_CHECK = bash scripts/netsim_check.sh
NETSIM_TOP_CHAINS_hjp_top = --top-chains $(CHAINS_hjp_top)

# registers behind the top's reset synchronizers, read through the chains after
# captures with test_mode high; the partition has no synchronizer
NETSIM_BYPASS_hjp_top = +bypass=$(NETSIM_DIR)/hjp_top/bypass.txt
NETSIM_BYPASS_PASS = -p '^bypass resets low: PASS, [0-9]+ registers' -p '^bypass resets pulsed: PASS, [0-9]+ registers' \
    -p '^bypass resets low: PASS, outputs' -p '^bypass resets pulsed: PASS, outputs'
NETSIM_BYPASS_PASS_hjp_top = $(NETSIM_BYPASS_PASS)

.PHONY: netsim netsim-bad scan-map scan-map-bad \
    $(foreach level,$(LEVELS),scan-shift-$(level) xprop-$(level) bist-netlist-$(level)) \
    scan-shift-bad-hjp_partition scan-shift-bypass-bad-hjp_top xprop-bad-hjp_partition bist-netlist-bad-hjp_partition

netsim: scan-map $(foreach level,$(LEVELS),scan-shift-$(level) xprop-$(level) bist-netlist-$(level))

netsim-bad: scan-map-bad scan-shift-bad-hjp_partition scan-shift-bypass-bad-hjp_top xprop-bad-hjp_partition \
    bist-netlist-bad-hjp_partition

$(NETSIM_CELLS) &: scripts/netsim_cells.py
	python3 scripts/netsim_cells.py --kit $(NETSIM_KIT_MODELS) --out $(NETSIM_DIR)/cells --skip ICGx1_ASAP7_75t_L

# Shift a pattern through every chain of a level
$(LEVELS:%=scan-shift-%): scan-shift-%: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/$*
	@$(NETSIM_CHECK) chain-table-$* $(NETSIM_DIR)/$*/chains.log $(NETSIM_INPUTS_$*) -p 'netsim chain table' -- \
	    python3 scripts/netsim_chain_table.py --partition-chains $(CHAINS_hjp_partition) $(NETSIM_TOP_CHAINS_$*) \
	    --out $(NETSIM_DIR)/$*/chains.txt
	@$(if $(NETSIM_BYPASS_$*),$(NETSIM_CHECK) bypass-points-$* $(NETSIM_DIR)/$*/bypass.log -i $(CHAINS_$*) \
	    -p 'netsim bypass points: [0-9]+ registers' -- \
	    python3 scripts/netsim_bypass_points.py --top-chains $(CHAINS_$*) --out $(NETSIM_DIR)/$*/bypass.txt,true)
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/$*/scan_shift.log $(NETSIM_INPUTS_$*) -p '^SCAN SHIFT PASS' $(NETSIM_BYPASS_PASS_$*) -- \
	    $(NETSIM) $(NETSIM_LEVEL_$*) tb/netlist/scan_shift_tb.sv --top scan_shift_tb \
	    +chains=$(NETSIM_DIR)/$*/chains.txt $(NETSIM_BYPASS_$*)

# The shift must fail on a partition netlist with the scan inputs of two flip-flops swapped.
scan-shift-bad-hjp_partition: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/bad
	@python3 tests/cases/scan_shift_swap.py --netlist $(NETLIST_hjp_partition) --chains $(CHAINS_hjp_partition) \
	    --out $(NETSIM_DIR)/bad/scan_swapped.v
	@python3 scripts/netsim_chain_table.py --partition-chains $(CHAINS_hjp_partition) \
	    --out $(NETSIM_DIR)/bad/chains.txt
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/bad/scan_shift.log --expect-fail \
	    -p '^chain 2: FAIL' -p '^chain 5: FAIL' -p '^SCAN SHIFT FAIL: hjp_partition, 2 of 18' -- \
	    $(NETSIM) $(NETSIM_DIR)/bad/scan_swapped.v tb/netlist/scan_shift_tb.sv --top scan_shift_tb \
	    +chains=$(NETSIM_DIR)/bad/chains.txt

# The shift must fail on a top netlist whose reset synchronizers ignore test_mode.
scan-shift-bypass-bad-hjp_top: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/bad
	@python3 tests/cases/netsim_bypass_tied.py --netlist $(NETLIST_hjp_top) --out $(NETSIM_DIR)/bad/bypass_tied.v
	@python3 scripts/netsim_chain_table.py --partition-chains $(CHAINS_hjp_partition) --top-chains $(CHAINS_hjp_top) \
	    --out $(NETSIM_DIR)/bad/top_chains.txt
	@python3 scripts/netsim_bypass_points.py --top-chains $(CHAINS_hjp_top) --out $(NETSIM_DIR)/bad/bypass.txt
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/bad/bypass_tied.log --expect-fail \
	    -p '^bypass resets low: PASS, [0-9]+ registers' -p '^bypass resets pulsed: FAIL outputs' \
	    -p '^bypass resets pulsed: FAIL u_reset_ctrl.trunk_n' \
	    -p '^bypass resets pulsed: FAIL u_apb_bridge.pready_q' -p '^SCAN SHIFT FAIL: hjp_top, 0 of 84 chains, [0-9]+ bypass faults' -- \
	    $(NETSIM) +define+NETSIM_TOP $(NETLIST_hjp_partition) $(NETSIM_DIR)/bad/bypass_tied.v \
	    tb/netlist/scan_shift_tb.sv --top scan_shift_tb +chains=$(NETSIM_DIR)/bad/top_chains.txt \
	    +bypass=$(NETSIM_DIR)/bad/bypass.txt

# Reset a level from X at its minimum length and check the control outputs
$(LEVELS:%=xprop-%): xprop-%: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/$*
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/$*/xprop.log $(NETSIM_INPUTS_$*) -p '^XPROP PASS' -- \
	    $(NETSIM) $(NETSIM_LEVEL_$*) tb/netlist/xprop_tb.sv --top xprop_tb

# The reset check must fail on a partition netlist whose rin_credit flip-flop has its reset cut.
xprop-bad-hjp_partition: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/bad
	@python3 tests/cases/netsim_reset_cut.py --netlist $(NETLIST_hjp_partition) --models $(NETSIM_MODELS) \
	    --port rin_credit --out $(NETSIM_DIR)/bad/reset_cut.v
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/bad/xprop.log --expect-fail \
	    -p '^rin_credit FAIL' -p '^XPROP FAIL: hjp_partition, 1 of' -- \
	    $(NETSIM) $(NETSIM_DIR)/bad/reset_cut.v tb/netlist/xprop_tb.sv --top xprop_tb

# Run March C- on a level's netlist, clean and with a stuck bit in each chosen macro
$(LEVELS:%=bist-netlist-%): bist-netlist-%: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/$*
	@$(NETSIM_CHECK) faults-$* $(NETSIM_DIR)/$*/faults.log -i $(SCAN_MAP_DIR)/bist_map.csv -p 'netsim faults' -- \
	    python3 scripts/netsim_faults.py --map $(SCAN_MAP_DIR)/bist_map.csv --level $* \
	    --macros $(BIST_MACROS_$*) --out $(NETSIM_DIR)/$*/faults.txt
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/$*/bist.log $(NETSIM_INPUTS_$*) -p '^BIST PASS' -- \
	    $(NETSIM) $(NETSIM_LEVEL_$*) tb/netlist/bist_tb.sv --top bist_tb +faults=$(NETSIM_DIR)/$*/faults.txt

# The BIST check must fail when the expected map bits are one place off.
bist-netlist-bad-hjp_partition: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/bad
	@python3 scripts/netsim_faults.py --map $(SCAN_MAP_DIR)/bist_map.csv --level hjp_partition --macros 3,20 \
	    --out $(NETSIM_DIR)/bad/faults_good.txt
	@python3 tests/cases/netsim_bist_shifted.py --faults $(NETSIM_DIR)/bad/faults_good.txt \
	    --out $(NETSIM_DIR)/bad/faults_shifted.txt
	@$(NETSIM_CHECK) $@ $(NETSIM_DIR)/bad/bist.log --expect-fail \
	    -p 'FAIL map 0x8, expected 0x10' -p 'FAIL map 0x100000, expected 0x200000' -p '^BIST FAIL: hjp_partition' -- \
	    $(NETSIM) $(NETLIST_hjp_partition) tb/netlist/bist_tb.sv --top bist_tb \
	    +faults=$(NETSIM_DIR)/bad/faults_shifted.txt
