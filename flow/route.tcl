# Routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_corners $::env(INPUT_DB) {slow fast}
load_tree_constraints
set reports $stage_dir/reports
file mkdir $reports

# route globally
# An overflow stops the stage here, since the router is given no leave to accept one.
set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $route(layer_adjustment)
set start [clock seconds]
global_route -congestion_report_file $reports/congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
report_corner_slack $reports/slack_global.rpt
report_clock_tree core_clk $reports/clock_tree_global.rpt

# repair timing on the global routes
global_route -start_incremental
repair_design -slew_margin $place(repair_slew_margin) -cap_margin $place(repair_cap_margin)
repair_scan_enable
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold_off_selects $route(hold_margin) $cts(hold_buffer_percent) $reports/select_nets.rpt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# repair hold once more on the updated routes
# Clock nets that the update moved change the skew between neighbouring scan links, so
# hold is judged again with the new routes, to zero only: with the first round's margin
# this round took 2,950 cells for a worst miss of 2.5 ps (runs/r13). Even at zero it
# padded ends that met hold and took 3,835 cells for 11 that missed, which put the
# partition 0.13 points over its utilization, so only the ends that miss get cells.
foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0} {
        global_route -start_incremental
        repair_hold_off_selects $route(hold_again_margin) $cts(hold_buffer_percent) $reports/select_nets_again.rpt \
            -hold_missed_only
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        break
    }
}

# repair setup once more on the updated routes
# The update can detour nets that the repair had just sized, which left one port
# register's net 400 ps late in runs/r13, so setup is judged again with the new routes.
foreach scene [sta::scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $route(setup_gate)} {
        global_route -start_incremental
        repair_timing -setup -setup_margin $route(setup_margin)
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        break
    }
}
report_corner_slack $reports/slack_repaired.rpt
report_bank_paths $reports
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/ends_global.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_global.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_hold_global.rpt

# keep the globally routed design for analysis, whatever the gate decides
write_db $stage_dir/global.odb

# route in detail only when timing is nearly met
# Detailed routing takes most of the stage and keeps what the global routes give, so a
# layout that misses by more than the gate is sent back first.
foreach scene [sta::scenes] {
    foreach side {max min} gate [list $route(setup_gate) $route(hold_gate)] {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$wns < $gate} {
            error [format "route: %s slack %.1f ps at %s on the global routes, under the gate of %.1f ps" \
                [expr {$side eq "max" ? "setup" : "hold"}] $wns [$scene name] $gate]
        }
    }
}

# fill the rows ahead of detailed routing
# Decap cells placed after routing can break spacing to the wires, so the router sees them.
filler_placement [row_fill_cells]
connect_supplies
check_placement -verbose

# route in detail
set start [clock seconds]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $routing(min_layer) \
    -top_routing_layer $routing(max_layer) -verbose 1
set detailed_seconds [expr {[clock seconds] - $start}]

# repair timing on the extracted wires
set start [clock seconds]
run_hook post_detailed_route
set repair_seconds [expr {[clock seconds] - $start}]

# count the router's markers and the antenna faults
set markers [marker_count $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]

# count signal nets with two pins or more and no wire
set unrouted [count_unrouted]

# Opens and dead ends are counted by the router's own check, where its hook is given.
set wiring "not checked"
run_hook check_wiring
report_wire_length -summary > $reports/wire_length.rpt
set out [open $reports/route.rpt w]
puts $out "global route $global_seconds s, detailed route $detailed_seconds s, routed repair $repair_seconds s"
puts $out "router markers $markers, antenna faults $antennas, unrouted nets $unrouted, wiring faults $wiring"
close $out
puts "Route: $markers router markers, $antennas antenna faults, $unrouted unrouted nets, $wiring wiring faults"

report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage routed
