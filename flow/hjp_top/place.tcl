# Top placement

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing(min_layer)-$routing(max_layer)

# release the guides, but for the fences
# The guides steered the first placement, which the scan chains follow. The
# placer and the legalizer keep every cell outside a group out of its
# region, so the guides go before the cells are placed for timing and
# repaired. The fences stay.
foreach group [$block getGroups] {
    if {[$group getName] ni $guides(kept)} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    if {[$region getName] ni $guides(kept)} {
        odb::dbRegion_destroy $region
    }
}

# record the fenced cells
set fenced {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set fenced [$inst getName] 1
    }
}

# Return 1 if the centre of the instance lies in one of the boxes.
proc inside {inst boxes} {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Fit the fences to the cells that placement and repair add. A new cell
# whose centre lies in a fence joins its group. The timing-driven placer's
# buffers can join the group of a fenced cell that they connect to, wherever
# they stand, and the legalizer would then pull them 100 um and more into
# the fence, so those outside leave the group.
proc fit_fences {} {
    global fenced
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        set boxes [$region getBoundaries]
        set joined 0
        set left 0
        foreach inst [$group getInsts] {
            if {![dict exists $fenced [$inst getName]] && ![inside $inst $boxes]} {
                $group removeInst $inst
                incr left
            }
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$inst isPlaced]
                || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
            if {[inside $inst $boxes]} {
                $group addInst $inst
                incr joined
            }
        }
        puts "Place: fence [$region getName] takes $joined new cells and lets $left go, [llength [$group getInsts]] in all"
    }
}

# place for timing
# Placement goes on from the places that the scan chains were ordered by,
# so that the chains and the guided cells stay where they were.
global_placement -timing_driven -incremental -density $place(density)
fit_fences
estimate_parasitics -placement

# buffer the partitions' far-reaching outputs at their pins
# A partition's output buffer is sized for the load of its budget, so a net that
# runs far from the pin (the hop down the spine) broke the slew limit at the pin
# (330 ps against 320, runs/r12). Such a net gets a buffer right at the pin.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_limit [expr {$place(block_output_reach) * $unit}]
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(partition_master)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] - x y
        set reach 0
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            lassign [$load getAvgXY] - load_x load_y
            set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
            }
        }
        if {$reach <= $reach_limit} continue
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $place(block_output_buffer) \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
            -buffer_name block_output_buffer -net_name block_output_net
        incr buffered
    }
}
puts "Place: $buffered partition outputs buffered at their pins"

# repair slew, load and fanout
# Case analysis makes scan_en and test_mode constant, and repair passes
# constant nets over. Lift it for the repair so that both get buffer trees.
set test_controls [get_ports {scan_en test_mode}]
set test_value [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
unset_case_analysis $test_controls
repair_design -slew_margin $place(repair_slew_margin) -cap_margin $place(repair_cap_margin)
set_case_analysis $test_value $test_controls
fit_fences

# repair setup
# The margin is kept for the clock tree and the routed wires.
repair_timing -setup -setup_margin $place(setup_margin)

# legalize
fit_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report timing at the slow corner
set report $stage_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Place: worst setup slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"

# report cells
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts partitions
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[$master isSequential]} {
            dict incr counts registers
        }
    }
}
set out [open $stage_dir/cells.rpt w]
dict for {kind count} $counts {
    puts $out "$kind $count"
    puts "Place: $kind $count"
}
close $out

report_utilization $stage_dir/utilization.rpt
save_stage placed
