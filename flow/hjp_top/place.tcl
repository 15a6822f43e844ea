# Top placement

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
load_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing(min_layer)-$routing(max_layer)

# release the guides
# The guides steered the first placement, which the scan chains follow. The
# placer and the legalizer keep every cell outside a group out of its
# region, and the buffers that timing repair adds join no group, so the
# regions go before the cells are placed for timing.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# place for timing
# Placement goes on from the places that the scan chains were ordered by,
# so that the chains and the guided cells stay where they were.
global_placement -timing_driven -incremental -density $place(density)
estimate_parasitics -placement

# repair slew, load and fanout
# Case analysis makes scan_en and test_mode constant, and repair passes
# constant nets over. Lift it for the repair so that both get buffer trees.
set test_controls [get_ports {scan_en test_mode}]
set test_value [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
unset_case_analysis $test_controls
repair_design -slew_margin $place(repair_slew_margin) -cap_margin $place(repair_cap_margin)
set_case_analysis $test_value $test_controls

# legalize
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
