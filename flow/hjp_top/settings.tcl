# Top layout settings

# partitions
# Each partition's ports are on its east edge in R0, so the east pair is
# mirrored to face the spine.
set floorplan(partition_master) hjp_partition
set floorplan(partitions) {
    u_part0 north west R0
    u_part1 north east MY
    u_part2 south west R0
    u_part3 south east MY
}

# outline, in um
# Partition origins snap to 0.192 um, the common pitch of the M4 and M6
# tracks, so that the partitions' pins stay on the top's tracks.
set floorplan(spine_width) 90.0
set floorplan(channel_max) 10.0
set floorplan(strip_height) 70.0
set floorplan(north_margin) 10.0
set floorplan(origin_grid) 0.192
set floorplan(core_margin) 1.08

# keep-out on the south edge across the spine's end
set floorplan(keepout_width) 45.0
set floorplan(keepout_height) 60.0
set floorplan(keepout_west_offset) 10.0
set floorplan(keepout_layers) {M1 M2 M3 M4 M5 M6 M7}
set floorplan(corridor_min) 15.0

# pins
# Spans are in um along their edge. The north span is centred on the spine,
# the south span begins east of the keep-out. The north pins stay above the
# spine, because the 10 um strip above the partitions has too few horizontal
# tracks to bring 1,673 row and table-load wires in from the sides.
set pins(hor_layers) {M4 M6}
set pins(ver_layers) {M5 M7}
set pins(north_span) 88.0
set pins(south_gap) 5.0
set pins(south_span) 85.0
set pins(west_span) 70.0
set pins(north) {rin_* tl_*}
set pins(south) {rout_*}
set pins(west) {core_clk core_rst_n apb_* scan_* test_mode bist_*}

# placement guides
# The stations follow the row bus along the spine in three columns: against
# the west partitions' pins, in the middle and against the east partitions'
# pins. The gaps between the columns are left to the other logic and to
# repair, because global placement keeps every other cell out of a guide.
# The north port register takes the spine's north end on both sides of the
# distributor's fence.
set guides(column_width) 14.0
set guides(rin_port_depth) 30.0

# The table-load distributor's port stage, frame logic and near stages are
# fenced under the table-load pins, with the gates that feed only them, and
# keep their fence through placement. About 1,300 flip-flops with their
# input multiplexers take some 750 um2, half of the fence.
set guides(load_dist_width) 44.0
set guides(load_dist_depth) 34.0
set guides(cones) {load_dist}
set guides(kept) {load_dist}

# The output station stands in the south-east strip above the output port
# register (strip), reaching this far east of the pins, or in the spine's
# east column beside partition 3's pins (spine). Both met the row bus's
# timing at placement; the strip is the plan's place.
set guides(station_out) strip
set guides(strip_station_reach) 100.0

# The control logic gathers at the east end of the south-west strip, next to
# the corridor into the spine. Its registers reach the partitions, stations
# and reset control in one core cycle, while the APB side, at 10 ns, takes
# the long wires from the west pins.
set guides(control_width) 160.0
set guides(patterns) {
    rin_port    {u_rin_port.*}
    load_dist   {u_load_dist.u_port.* u_load_dist.g_part*.u_near.* u_load_dist.in_frame*
                 u_load_dist.words_left* u_load_dist.frame_mask*}
    station_in  {u_station_in.*}
    station_01  {u_station_01.*}
    station_12a {u_station_12a.*}
    station_12b {u_station_12b.*}
    station_23  {u_station_23.*}
    station_out {u_station_out.*}
    rout_port   {u_rout_port.*}
    control     {u_apb_bridge.* u_regfile.* u_bist_ctrl.*}
    reset       {u_reset_ctrl.*}
}

# The register file's two configuration stages run out to the partitions,
# and the registers that sample the partitions' and stations' status and BIST
# results sit on the way back, so they stay out of the control guide. The
# link-up pipeline of the reset control ends at its pin on the south edge.
set guides(exceptions) {
    control {u_regfile.*_stage* u_regfile.cfg_* u_regfile.*_q* u_bist_ctrl.done_q* u_bist_ctrl.fail_q*
             u_bist_ctrl.map_q* u_bist_ctrl.start_issue* u_bist_ctrl.part_*}
    reset   {u_reset_ctrl.link_pipe* u_reset_ctrl.rout_link_up*}
}

# taps
set taps(distance) 25
set taps(macro_halo) 1.0

# power grid
# Rails on M1 and M2 reach M5 straps in the spine and strips, the mesh is on
# M8 and M9, and M7 straps over each partition join its M6 supply pins. The
# grid script places the M7 and M9 pairs over each partition's middle and the
# M8 pairs beside its M6 supply rows, so only widths, spacings and pitches are
# set here. The M9 pitch is the nearest to this one that divides the distance
# between the two partition columns.
set grid(rail_width) 0.018
set grid(m5_width) 0.12
set grid(m5_spacing) 0.072
set grid(m5_pitch) 10.8
set grid(m5_offset) 1.0
set grid(m7_width) 0.544
set grid(m7_spacing) 0.096
set grid(m7_pitch) 10.8
set grid(m8_width) 1.6
set grid(m8_spacing) 1.0
set grid(m8_pitch) 5.4
set grid(m9_width) 1.6
set grid(m9_spacing) 1.0
set grid(m9_pitch) 21.6
set grid(m6_m7_cut_pitch) 0.078
set grid(m7_m8_cut_pitch) 0.114
set grid(m8_m9_cut_pitch) 0.114
set grid(m5_m8_cut_pitch) 0.114
# A stack's M6 pad spans its rows of cuts, and the deck allows M6 0.64 um
# across (M6.W.2): four rows at 0.114 um stay under it.
set grid(m5_m8_max_rows) 4

# M8 and M9 have no resistance in the platform's rules. These are the
# extraction rules' figures in kohm/um.
set grid(m8_resistance) 8.4e-3
set grid(m9_resistance) 8.9e-3

# routing
set routing(min_layer) M2
set routing(max_layer) M7
set routing(clock_min_layer) M4

# scan
# The partitions take ports 0 to 71, 18 chains each, the top's eleven
# core_clk chains 72 to 82 and its apb_pclk chain the last port.
set scan(first_port) 72
set scan(core_chains) 11
set scan(apb_port) 83
set scan(max_length) 1600
set scan(row_height) 20.0
set scan(mux_cell) AO22x1_ASAP7_75t_R
set scan(inverter_cell) INVx1_ASAP7_75t_R

# placement
set place(density) 0.60
# Partition outputs whose loads lie farther than this from the pin, in um, get a
# buffer at the pin.
set place(block_output_reach) 50.0
set place(block_output_buffer) BUFx4_ASAP7_75t_R
set place(repair_slew_margin) 10
set place(repair_cap_margin) 10
set place(setup_margin) 20

# clock tree
set cts(max_skew) 25
set cts(cluster_size) 32
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(ndr) none
set cts(wire_layer) M5
set cts(partition_clock_pin) core_clk

# partition clock pins
# The partitions' registers are clocked the aim (ps) after the top's registers
# at the slow corner, within the tolerance, with at most this many buffers at
# each pin. The tree stage times the wires from the placement, and sign-off's
# extraction of the routed tree reads the top's registers later against the
# partitions': in r23b, whose tree was balanced here to +1.0, +1.0, -2.8 and
# +0.9 ps, sign-off's extraction put the partitions' registers 5.1 to 12.8 ps
# before the top's at FF and 6.5 to 12.3 ps at SS (runs/r24). The aim makes up
# most of that, so that the mean arrival at all registers, which flat timing
# counts the port budgets from, stays near the top's own.
set cts(partition_aim) 6
set cts(partition_tolerance) 4
set cts(partition_buffers_max) 3
set cts(partition_delay_cells) {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
    BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}

# repair after the tree
# The row and table-load inputs take most of the hold padding, because their
# budgets count from the registers' mean arrival and the derates on the long
# tree open about 65 ps of hold at FF there. Hold repair may also use the
# LVT delay cells that placement bars.
set cts(setup_margin) 10
set cts(hold_margin) 5
set cts(hold_buffer_percent) 40
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts(select_master) ""
set cts(select_pins) ""

# routing
# Detailed routing runs only with no overflow and when the timing on the
# global routes is within the gates. The setup gate allows for the row and
# table-load inputs, whose hold padding and the derates on the long tree
# leave them a few tens of ps short on the global routes.
set route(layer_adjustment) 0.10
set route(setup_margin) 5
set route(hold_margin) 5
set route(setup_gate) -45
set route(hold_gate) -5
set route(marker_reach) 3.0
set route(repair_slew_margin) 10
set route(repair_cap_margin) 10
set route(port_buffer) BUFx4_ASAP7_75t_R

# Repair on the extracted routes, where the router offers it, aiming 10 ps beyond zero
# as at the partition. Hold aims 12 ps beyond: sign-off counts the input budgets from
# another register's clock than the flow's mean arrival, and read hold at the row input
# register 10.9 ps worse than the flow did (-4.4 against +6.5 ps at FF, runs/r14).
set route(routed_repair_rounds) 3
set route(routed_setup_margin) 10
set route(routed_hold_margin) 12

# Setup slack (ps) that each endpoint keeps on sign-off's extraction after the routed
# repair; paths under it have their cells sized up.
set route(signoff_setup_margin) 5

# Detoured nets behind slew misses, on paths under the slack (ps), or at the ports and the
# partitions' pins, are routed again within a bound on their length before the routed
# repair, as in the partition's ECO stage.
set route(detour_slack) 20
set route(detour_paths) 1000
set route(detour_ratio) 1.5
set route(detour_allowance) 20
set route(detour_bound_ratio) 1.2
set route(detour_bound_allowance) 20

# final design
# The kit's SRAMs have no layout, so their cells inside the partition's GDS
# stay empty in the merge.
set final(gds_empty_cells) {fakeram.*}
