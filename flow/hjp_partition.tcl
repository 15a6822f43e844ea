# Hash-probe partition layout settings

# floorplan
# The core is sized for 62% once the clock tree, repair and hold cells have joined the
# synthesized cells, which the plan puts at 13.5% of their area (section Outline).
set floorplan(utilization) 0.62
set floorplan(growth) 0.135
set floorplan(aspect) 1.25
set floorplan(core_margin) 1.08
set floorplan(macro_script) partition_macros.tcl

# table banks, two rows of eight
set floorplan(bank_master) fakeram_256x128
set floorplan(bank_pattern) {^g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$}
set floorplan(bank_pair_gap) 0.2
set floorplan(bank_channel) 8.0
set floorplan(south_banks) {0 1 2 3 4 5 6 7}
set floorplan(north_banks) {8 9 10 11 12 13 14 15}

# row buffer pool, two columns of three
set floorplan(pool_master) fakeram7_64x256
set floorplan(pool_pattern) {^u_pool\.g_macro\[(\d+)\]\.u_sram\.u_macro$}
set floorplan(pool_west) {1 3 5}
set floorplan(pool_east) {0 2 4}
# The channel takes every pool macro's pins from both columns, and at 16 um the global
# routes overflowed at its south mouth once the pool's logic grew by its age counts (runs/r22).
set floorplan(pool_channel) 18.0
set floorplan(pool_gap) 2.0
# The south mouth of the pool channel, where the first routed partition kept its router
# markers (runs/r06), is kept free of cells by global placement: the area in um below and
# above the pool's lower edge.
set floorplan(pool_mouth_below) 6.0
set floorplan(pool_mouth_above) 12.0
set floorplan(pool_bank_gap) 8.0
set floorplan(strip_width) 45.0
set floorplan(strip_share) 0.5
set floorplan(band_min) 40.0

# port registers in a strip along the spine edge
# The row and table-load ports are held there. The table-load data register missed setup
# through a long wire from its pins (runs/r11), so it sits at them, and its own fan-out
# takes the wire within the cycle. Configuration and status registers stay with the logic
# that they feed or read, which is spread over the banks.
set floorplan(port_strip) 20.0
set floorplan(port_strip_fanout) 4
set floorplan(port_strip_ports) {rin_* rout_* tl_*}

# keep-outs, as {x0 y0 x1 y1} in the level's own frame
set floorplan(keepouts) {}
set floorplan(keepout_layers) {M1 M2 M3 M4 M5 M6 M7}

# pins on the spine edge, listed from the south end
# Pairs of rin_ and rout_ bits alternate in bit order. Pins take every second track of
# M4 and M6, and M6 tracks near a power strap are passed over.
set pins(edges) {east}
set pins(layers,east) {M4 M6}
set pins(step) 2
set pins(strap_clearance) 0.2
set pins(order,east) {
    {scan_in scan_out interleave}
    {scan_en test_mode bist_en bist_start bist_done bist_fail}
    {sts_idle sts_ready sts_bist_map}
    {cfg_key_sel cfg_slot_sel cfg_hash_mult cfg_age_limit cfg_flush_cycles}
    {rin_data rout_data interleave 0 767}
    {rin_mask rout_mask interleave}
    {rin_valid rout_valid rin_credit rout_credit core_clk core_rst_n}
    {rin_data rout_data interleave 768 1535}
    {tl_valid tl_ready tl_data}
}

# taps
set taps(distance) 25
set taps(macro_halo) 2.0

# power grid
# Straps are given as layer, width, spacing in the pair, pitch and offset of the first
# strap's centre from the core edge.
set grid(rails) {M1 M2}
set grid(rail_width) 0.018
set grid(rail_pitch) 0.54
set grid(straps) {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
}
set grid(connects) {{M1 M2} {M2 M5} {M5 M6}}
set grid(pin_layer) M6
set grid(macro_connects) {{M4 M5}}
set grid(macro_halo) 2.0
# Row segments that end at a macro's halo get an extra strap of the given nets just inside
# the end when the nearest power strap of the first layer is further than the reach (um).
set grid(row_end_reach) 3.0
set grid(row_end_inset) 0.35
set grid(row_end_nets) {VDD VSS}

# routing
set routing(min_layer) M2
set routing(max_layer) M6
set routing(clock_min_layer) M4

# scan
set scan(chains) 18
set scan(max_length) 1600
set scan(lanes) 6

# placement
set place(density) 0.70
set place(repair_slew_margin) 10
set place(repair_cap_margin) 10
set place(setup_margin) 30
set place(result_registers) {g_bank*u_bank.result_*}

# clock tree
# SLVT buffers keep the tree shallow, which halves the hold padding that the derates on
# its unshared branches ask for. The tree gets no wider rules, since the port strip has
# no tracks to spare.
set cts(max_skew) 25
set cts(cluster_size) 64
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(ndr) none
set cts(wire_layer) M5
# Longest wire between two cells of the tree, in um, or 0 for the tree builder's own
# choice. At 60 um the tree of r20b took 14 levels and 75 ps more insertion (runs/r20).
set cts(buffer_distance) 0
# Port registers more than this (ps, slow corner, on the estimate) before their own mean
# get a buffer of their own, from these cells; the ports of the scan and test controls,
# which the functional modes hold or leave out, are not counted (0 turns it off).
set cts(port_aim) 0
set cts(port_cells) {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts(port_skip) {scan_* test_mode bist_en}
set cts(macro_clock_pin) clk

# repair after the tree
# Hold repair may use the delay cells that placement bars, because one of them stands in
# for three buffers on each row input. Scan links and row inputs take about a tenth of the
# cells in hold padding, above the repair's default cap.
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(hold_buffer_percent) 40
set cts(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# hold repair stays off the nets from each bank's select to its macro pins
set cts(select_master) fakeram_256x128
set cts(select_pins) {^(addr_in\[\d+\]|ce_in|we_in)$}

# routing
# Detailed routing runs only when the timing on the global routes is within the gates.
set route(layer_adjustment) 0.25
set route(setup_margin) 5
set route(hold_margin) 5
set route(hold_again_margin) 0
# On this floorplan the global routes read setup 170 ps worse than the extracted wires of
# the same layout (runs/r05), so the setup gate allows for that, and the routed repair
# takes the rest.
set route(setup_gate) -250
set route(hold_gate) -20

# Repair on the extracted routes, where the router offers it. On the first routed partition
# every round brought new router markers and was undone (runs/r06). On the clean routes of
# r07 three rounds took setup from -59 to -12 ps with no new marker (runs/r10). Sign-off
# reads setup about 9 ps worse than the flow, because it takes the port budgets from
# another register's clock, so the rounds aim 10 ps beyond zero.
set route(routed_repair_rounds) 3
set route(routed_setup_margin) 10
set route(routed_hold_margin) 2

# routing ECO: detoured nets behind slew misses or on paths under the slack (ps) are
# routed again within a bound on their length, then the routed repair runs once more, and
# rounds of rerouting clear the nets at the router's markers
set route(detour_slack) 20
set route(detour_paths) 1000
set route(detour_ratio) 1.5
set route(detour_allowance) 20
set route(detour_bound_ratio) 1.2
set route(detour_bound_allowance) 20
# clock nets are taken at the same ratios when a register clock pin on them reads more
# slew (ps, worst corner) than the aim, which keeps 10 ps of the clock slew limit (60 ps
# at TT, about 5% more at SS on the leaves of r16f)
set route(clock_slew_aim) 50
set route(eco_rounds) 4
# port registers more than this (ps, slow corner) before their own mean on the extracted
# routes get a buffer of their own in the ECO stage, from cts(port_cells) (0 turns it
# off); sign-off read the port skew 6.7 ps wider than the flow on r18g (runs/r20)
set route(port_aim) 15

# final design
set final(gds_empty_cells) {fakeram.*}
