# Synthesis of the top level

set design   $::env(DESIGN)
set sdc_file $::env(SDC_FILE)
set out_dir  $::env(SYNTH_DIR)
set sources  $::env(RTL_FILES)
set block_libs $::env(BLOCK_LIBS)
source $::env(FLOW_DIR)/kit.tcl

set_thread_count $::env(THREADS)

# read libraries, standard cells first, then the partitions' view
foreach lib $kit(libs,slow) {
    read_liberty $lib
}
foreach lib $block_libs {
    read_liberty $lib
}
read_lef $kit(tech_lef)
read_lef $kit(cell_lefs)

# The reset synchronizers need the asynchronous set/reset flop, which the
# partitions bar; every other rule is the partitions' own.
set dont_use [lsearch -all -inline -not $kit(dont_use_synthesis) DFFASRHQN*]
set_dont_use $dont_use

# read sources
# hjp_partition has no RTL here, so its Liberty cell stands for it.
read_rtl -top $design {*}$sources

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# keep instantiated clock gates, also those that are always enabled
set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "Synthesis: [llength $gates] clock gate instances kept"

synthesize -stages $out_dir/stages

# write netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
