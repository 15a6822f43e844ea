# Top final design, netlist, abstract and extracted wires

source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_top_corners $::env(INPUT_DB) {slow fast}
set ::env(SIGNOFF_MODE) flow
load_tree_constraints
set reports $stage_dir/reports
file mkdir $reports

# save the routed design as it stands
# Extraction drops the router's patches from the database, so the design,
# its netlist and its abstract are written first.
save_stage final
write_verilog -include_pwr_gnd $stage_dir/final_pg.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

# list the layouts for the GDS merge
# The partition's GDS brings its own cells. The kit's SRAMs have no layout
# and stay empty inside it, as the setting allows.
set merge [open $stage_dir/gds_inputs.txt w]
puts $merge "lyt [file normalize $kit(layer_technology)]"
foreach lef [concat [list $kit(tech_lef)] $kit(cell_lefs) [list $::env(PART_LEF)]] {
    puts $merge "lef [file normalize $lef]"
}
foreach layout [concat $kit(cell_gds) [list $::env(PART_GDS)]] {
    puts $merge "gds [file normalize $layout]"
}
puts $merge "allow_empty $final(gds_empty_cells)"
close $merge

# extract the wires
# The kit has one set of extraction rules, so each corner's file holds the
# same values.
extract_parasitics -ext_model_file $kit(rcx_rules)
foreach corner {slow typical fast} {
    write_spef $stage_dir/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$corner.spef
}

# report the routed timing at both corners
report_clock_tree core_clk $reports/clock_tree.rpt
report_clock_tree apb_pclk $reports/clock_tree_apb.rpt
report_corner_slack $reports/slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_wire_length -summary > $reports/wire_length.rpt
report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
