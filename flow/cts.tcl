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
# Long wires of the tree may get buffers (cts(buffer_distance), um, where above 0), since
# a wire's delay grows with the square of its length and the estimate misses more of it
# the longer it is.
set tree_options {}
if {$cts(buffer_distance) > 0} {
    lappend tree_options -distance_between_buffers $cts(buffer_distance)
}
clock_tree_synthesis -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) -buf_list $cts(buffers) \
    -apply_ndr $cts(ndr) {*}$tree_options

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
    lappend hangs [list $inst $best $best_distance]
}

# Clock arrival at the slow corner at the outputs of the tree's cells on a net.
proc net_load_arrivals {net} {
    set clock [get_name [lindex [all_clocks] 0]]
    set times {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set pin_name "[plain_name [$load getInst]]/[[$out getMTerm] getName]"
                dict set times $pin_name [clock_latency_at [get_pins $pin_name] $clock slow]
            }
        }
    }
    return $times
}

# note the arrival at the leaves beside which the macros hang
# In r18g the macro buffer on a leaf's input net, 60 um from the net's BUFx4, loaded it to
# 43.4 fF; its three leaves came 22 to 31 ps after the port registers' mean here and 45 to
# 53 ps after it at sign-off, which failed the port skew at SS (runs/r19).
estimate_parasitics -placement
set parent_nets {}
foreach hang $hangs {
    lassign $hang inst best
    set leaf_buffer [$best getInst]
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal]} {
            set net [$pin getNet]
            if {![dict exists $parent_nets [$net getName]]} {
                dict set parent_nets [$net getName] [net_load_arrivals $net]
            }
        }
    }
}

# hang the macros
set hung_pins {}
foreach hang $hangs {
    lassign $hang inst best best_distance
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    lassign [$iterm getAvgXY] - pin_x pin_y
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
    lappend hung_pins [list $pin_name [[net_driver [$iterm getNet]] getInst] $reference [plain_name $leaf_buffer] $best_distance]
}

# size the drivers of the nets that took a macro buffer
# Each keeps the cell from the tree's list that brings its leaves back nearest to their
# arrival before the hang (the least of the largest change). The macro buffers leave out
# of the measure, as they are sized to the leaves next.
proc size_parent_drivers {parent_nets buffers file} {
    set block [ord::get_db_block]
    set out [open $file w]
    dict for {name before} $parent_nets {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || [$driver getInst] eq "NULL"} continue
        set inst [$driver getInst]
        set start [[$inst getMaster] getName]
        set best_cell ""
        set best_change 0
        foreach cell $buffers {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set after [net_load_arrivals $net]
            set change 0
            dict for {pin time} $before {
                if {$time ne "" && [dict exists $after $pin] && [dict get $after $pin] ne ""} {
                    set change [expr {max($change, abs([dict get $after $pin] - $time))}]
                }
            }
            if {$best_cell eq "" || $change < $best_change} {
                set best_cell $cell
                set best_change $change
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best_cell]
        puts $out [format "%s on %s: %s to %s, leaves within %.1f ps of their arrival before the hang" \
            [plain_name $inst] $name $start $best_cell $best_change]
    }
    close $out
}

# size each macro's buffer to its leaf
# The cell whose macro clock arrives nearest the leaf's registers at the slow corner is kept.
proc size_macro_buffers {hung_pins buffers file} {
    set clock [get_name [lindex [all_clocks] 0]]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set out [open $file w]
    foreach hang $hung_pins {
        lassign $hang pin_name buffer reference leaf_name distance
        set register_time [clock_latency_at [get_pins $reference] $clock slow]
        set best_cell ""
        set best_gap 0
        foreach cell $buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set gap [expr {[clock_latency_at [get_pins $pin_name] $clock slow] - $register_time}]
            if {$best_cell eq "" || abs($gap) < abs($best_gap)} {
                set best_cell $cell
                set best_gap $gap
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        puts $out [format "%s beside %s (%.1f um), %s, %+.1f ps from the leaf's registers" $pin_name $leaf_name \
            [expr {double($distance) / $unit}] $best_cell $best_gap]
    }
    close $out
}

# The drivers are sized again once the macro buffers have their cells, whose input load
# the drivers carry.
estimate_parasitics -placement
size_parent_drivers $parent_nets $cts(buffers) $reports/macro_parents_first.rpt
size_macro_buffers $hung_pins $cts(buffers) $reports/macro_clocks_first.rpt
size_parent_drivers $parent_nets $cts(buffers) $reports/macro_parents.rpt
size_macro_buffers $hung_pins $cts(buffers) $reports/macro_clocks.rpt

# delay the early port registers of each leaf
# Sign-off holds the registers at ports within the port skew limit of their own mean. Most
# of them sit in the port strip, whose branches the routes make later than the estimate
# does, so the few port registers on the other leaves fall early: -41.8 ps at SS in the
# flow on r20a, with the strip's leaves at +13 to +17 (runs/r20). The port registers of a
# leaf that arrive more than cts(port_aim) ps before their mean get a buffer of their own
# on the leaf, whose cell brings them nearest the mean. They are timed here on estimates
# from the extraction rules, which read the strip's 218 um trunk net of r20a at 10.2 ps
# against the kit's wire values' 7.8 ps and the routed 23.6 ps; the port registers' skew
# read -25 ps there. The tree itself stays built on the kit's values: balanced on the
# rules (r20c), it left 200 router markers that no pass cleared (runs/r20). With the
# step on (r20e, 71 buffers) the global routes missed the route gates: setup -310 ps on
# one detoured net, hold -38 ps on row inputs. The partition turns it off here and takes
# the early port registers in the ECO stage instead, on the extracted routes.
if {$cts(port_aim) > 0} {
    set_extraction_rules_file $kit(rcx_rules)
    estimate_parasitics -placement
    balance_port_registers $cts(port_aim) $cts(port_cells) $cts(port_skip) $reports/port_registers.rpt
    report_clock_tree core_clk $reports/clock_tree_rules.rpt
    source $kit(rc_script)
    set_wire_rc -clock -layer $cts(wire_layer)
    estimate_parasitics -placement
}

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
