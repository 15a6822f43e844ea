# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_corners $::env(INPUT_DB) {slow fast}
load_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(clock_min_layer)-$routing(max_layer)
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# take the macros' clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. They are hung on the register tree's leaves once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Clock tree: [llength $macro_clocks] macro clock pins taken off the clock"

# build the tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) -buf_list $cts(buffers) \
    -apply_ndr $cts(ndr)

# find the register tree's leaves
# Nets are followed from each macro's old clock net through buffers and inverters, never
# through a clock gate. A leaf drives register clock pins and keeps the root's polarity.
proc tree_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
                incr registers
            } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $name]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* $name]}]]
                    }
                }
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

# hang each macro beside the nearest leaf
# A macro's clock pin loads a leaf buffer as much as its whole cluster of registers, so it
# gets a buffer of its own on the leaf buffer's input net.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set hangs {}
foreach entry $macro_clocks {
    lassign $entry inst root_name
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $root_name]] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no register leaf for [plain_name $inst] under $root_name"
    }
    set leaf_buffer [$best getInst]
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal]} {
            $iterm connect [$pin getNet]
        }
    }
    set pin_name "[plain_name $inst]/$cts(macro_clock_pin)"
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($pin_x) / $unit}] [expr {double($pin_y) / $unit}]] \
        -buffer_name macro_clock_buffer -net_name macro_clock
    set reference ""
    foreach load [[$best getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            set reference "[plain_name [$load getInst]]/[[$load getMTerm] getName]"
            break
        }
    }
    lappend hangs [list $pin_name [[net_driver [$iterm getNet]] getInst] $reference [plain_name $leaf_buffer] $best_distance]
}

# size each macro's buffer to its leaf
# The cell whose macro clock arrives nearest the leaf's registers at the slow corner is kept.
estimate_parasitics -placement
set clock [get_name [lindex [all_clocks] 0]]
set hung [open $reports/macro_clocks.rpt w]
foreach hang $hangs {
    lassign $hang pin_name buffer reference leaf_name distance
    set register_time [clock_latency_at [get_pins $reference] $clock slow]
    set best_cell ""
    set best_gap 0
    foreach cell $cts(buffers) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set gap [expr {[clock_latency_at [get_pins $pin_name] $clock slow] - $register_time}]
        if {$best_cell eq "" || abs($gap) < abs($best_gap)} {
            set best_cell $cell
            set best_gap $gap
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    puts $hung [format "%s beside %s (%.1f um), %s, %+.1f ps from the leaf's registers" $pin_name $leaf_name \
        [expr {double($distance) / $unit}] $best_cell $best_gap]
}
close $hung

# order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl

# time against the tree
load_tree_constraints
estimate_parasitics -placement
report_clock_tree core_clk $reports/clock_tree.rpt
report_corner_slack $reports/slack_tree.rpt

# repair the scan enable's tree, setup, then hold away from the selects
repair_scan_enable
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold_off_selects $cts(hold_margin) $cts(hold_buffer_percent) $reports/select_nets.rpt

# legalize
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# report
report_clock_tree core_clk $reports/clock_tree_repaired.rpt
report_corner_slack $reports/slack.rpt
report_bank_paths $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage cts
