# Top clock tree

source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_top_corners $::env(INPUT_DB) {slow fast}
set ::env(SIGNOFF_MODE) flow
load_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(clock_min_layer)-$routing(max_layer)
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# release the fence
# The distributor's fence held its cells through placement. Repair cells
# join no group, and the legalizer would push them out of the fence.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# build the trees of both clocks
# The partitions stay on core_clk. Their views give the delay from the clock
# pin to their registers (min and max_clock_tree_path), and the tree builder
# clocks their pins that much ahead of the top's registers. No macro tree
# clocks them early, since the top has no SRAMs of its own.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) -buf_list $cts(buffers) \
    -apply_ndr $cts(ndr)

# time against the tree
load_tree_constraints
estimate_parasitics -placement

# Mean latency of the top's own core_clk registers at a corner, in ps.
proc register_mean {corner} {
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set time [clock_latency_at $pin core_clk $corner]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    expr {$total / $count}
}

# Gap at a corner between a partition's registers and the top's registers, in
# ps: the pin's latency plus the view's insertion delay, less the top's mean.
proc partition_gap {name corner} {
    global cts top_mean part_libs
    set pin [get_pins $name/$cts(partition_clock_pin)]
    set arrival [clock_latency_at $pin core_clk $corner]
    set slew [get_property $pin slew_max]
    set insertion [partition_insertion [dict get $part_libs $corner] $cts(partition_clock_pin) $slew]
    list [expr {$arrival + $insertion - [dict get $top_mean $corner]}] $arrival $insertion
}

# balance each partition to the top's registers
# The tree builder aims at the latest registers of a view, so a partition's
# mean comes early. Buffers at the clock pin delay it until the gap at the
# slow corner is within the tolerance of the aim, each sized to come nearest
# the aim.
set part_libs [dict create slow $::env(PART_LIB) fast $::env(PART_LIB_FAST)]
set top_mean [dict create]
foreach corner {slow fast} {
    dict set top_mean $corner [register_mean $corner]
}
set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $floorplan(partition_master) ? [plain_name $inst] : [continue]}
}]
set balance [open $reports/partition_clocks.rpt w]
puts $balance [format "top registers' mean latency: slow %.1f ps, fast %.1f ps" \
    [dict get $top_mean slow] [dict get $top_mean fast]]
puts $balance [format "%-8s %8s %8s %8s %8s %8s %8s  %s" partition pin_ss view_ss gap_ss pin_ff view_ff gap_ff buffers]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name $partitions {
    set pin_name $name/$cts(partition_clock_pin)
    set added {}
    while {[llength $added] < $cts(partition_buffers_max)} {
        set gap [lindex [partition_gap $name slow] 0]
        if {$gap >= $cts(partition_aim) - $cts(partition_tolerance)} break
        set iterm [[$block findInst $name] findITerm $cts(partition_clock_pin)]
        lassign [$iterm getAvgXY] - x y
        set buffer [insert_buffer -buffer_cell [lindex $cts(partition_delay_cells) 0] -load_pins [get_pins $pin_name] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
            -buffer_name partition_clock_buffer -net_name partition_clock]
        set odb_buffer [$block findInst [get_full_name $buffer]]
        set best_cell ""
        set best_gap 0
        foreach cell $cts(partition_delay_cells) {
            $odb_buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set trial [lindex [partition_gap $name slow] 0]
            if {$best_cell eq "" || abs($trial - $cts(partition_aim)) < abs($best_gap - $cts(partition_aim))} {
                set best_cell $cell
                set best_gap $trial
            }
        }
        $odb_buffer swapMaster [[ord::get_db] findMaster $best_cell]
        estimate_parasitics -placement
        lappend added $best_cell
    }
    lassign [partition_gap $name slow] gap_ss pin_ss view_ss
    lassign [partition_gap $name fast] gap_ff pin_ff view_ff
    puts $balance [format "%-8s %8.1f %8.1f %+8.1f %8.1f %8.1f %+8.1f  %s" $name $pin_ss $view_ss $gap_ss \
        $pin_ff $view_ff $gap_ff [expr {[llength $added] ? [join $added ,] : "none"}]]
}
close $balance
set in [open $reports/partition_clocks.rpt]
puts [string trim [read $in]]
close $in

# report the tree before repair
report_clock_tree core_clk $reports/clock_tree.rpt
report_clock_tree apb_pclk $reports/clock_tree_apb.rpt
report_corner_slack $reports/slack_tree.rpt

# repair setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold_off_selects $cts(hold_margin) $cts(hold_buffer_percent) $reports/select_nets.rpt

# legalize
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# report
report_clock_tree core_clk $reports/clock_tree_repaired.rpt
report_clock_tree apb_pclk $reports/clock_tree_apb_repaired.rpt
report_corner_slack $reports/slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage cts
