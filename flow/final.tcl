# Final design, netlist, abstract and extracted wires

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_corners $::env(INPUT_DB) {slow fast}
load_tree_constraints
set reports $stage_dir/reports
file mkdir $reports

# save the routed design as it stands
# Extraction drops the router's patches from the database, so the design, its netlist and
# its abstract are written first.
save_stage final
write_verilog -include_pwr_gnd $stage_dir/final_pg.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

# list the layouts for the GDS merge
# Cells without a layout in the kit (its SRAMs) stay empty, as the level's setting allows.
set merge [open $stage_dir/gds_inputs.txt w]
puts $merge "lyt [file normalize $kit(layer_technology)]"
foreach lef [concat [list $kit(tech_lef)] $kit(cell_lefs) $kit(macro_lefs)] {
    puts $merge "lef [file normalize $lef]"
}
foreach layout [concat $kit(cell_gds) $kit(macro_gds)] {
    puts $merge "gds [file normalize $layout]"
}
puts $merge "allow_empty $final(gds_empty_cells)"
close $merge

# extract the wires
# The kit has one set of extraction rules, so each corner's file holds the same values.
extract_parasitics -ext_model_file $kit(rcx_rules)
foreach corner {slow typical fast} {
    write_spef $stage_dir/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$corner.spef
}

# report the routed timing at both corners
report_clock_tree [get_name [lindex [all_clocks] 0]] $reports/clock_tree.rpt
report_corner_slack $reports/slack.rpt
report_bank_paths $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_wire_length -summary > $reports/wire_length.rpt
report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
