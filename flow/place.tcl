# Placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
load_design "" $::env(INPUT_DB)
load_constraints
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(clock_min_layer)-$routing(max_layer)

# place for timing
global_placement -timing_driven -density $place(density)

# buffer ports and repair slew, capacitance and fan-out
# The router's hook lets this repair buffer the ports under case analysis (scan_en and
# test_mode) too, so that the scan enable reaches every scan flip-flop through a tree.
estimate_parasitics -placement
buffer_ports
set place(repair_options) {}
run_hook repair_options
repair_design {*}$place(repair_options) -slew_margin $place(repair_slew_margin) -cap_margin $place(repair_cap_margin)

# repair setup at the placement
# The margin covers what the clock tree and routed wires take later, so that the
# read-to-compare and crossbar-to-SRAM paths keep their 30 ps.
repair_timing -setup -setup_margin $place(setup_margin)

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report timing at the slow corner with ideal clocks
set reports $stage_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/wns.rpt
report_tns -digits 1 > $reports/tns.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/ends.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {capacitance slew fanout} > $reports/worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# report the crossbar-to-SRAM and read-to-compare paths
set banks [get_cells -filter "ref_name == $floorplan(bank_master)" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set request_pins {}
foreach pin $bank_inputs {
    if {[regexp {/(addr_in\[\d+\]|ce_in)$} [get_full_name $pin]]} {
        lappend request_pins $pin
    }
}
report_checks -path_delay max -to $request_pins -digits 1 -fields {capacitance slew fanout} > $reports/crossbar_to_sram.rpt
set results [get_cells -quiet $place(result_registers)]
if {[llength $results]} {
    report_checks -path_delay max -from $banks -to $results -digits 1 -fields {capacitance slew fanout} > $reports/read_to_compare.rpt
} else {
    set handle [open $reports/read_to_compare.rpt w]
    puts $handle "no register matches $place(result_registers)"
    close $handle
    puts "Warning: no bank result register matches $place(result_registers)"
}
foreach file {wns tns hold} {
    puts [string trim [read [set handle [open $reports/$file.rpt]]]]
    close $handle
}

report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage placed
