# Synthesis of one level

set design   $::env(DESIGN)
set rtl_list $::env(RTL_LIST)
set sdc_file $::env(SDC_FILE)
set out_dir  $::env(SYNTH_DIR)
source $::env(FLOW_DIR)/kit.tcl

set_thread_count $::env(THREADS)

# read libraries, standard cells first
foreach lib $kit(libs,slow) {
    read_liberty $lib
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
read_lef $kit(tech_lef)
read_lef $kit(cell_lefs)
read_lef $kit(macro_lefs)
set_dont_use $kit(dont_use_synthesis)

# read sources from the file list
# Simulation models of the macros are left out, so that the Liberty cells stand for them.
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "macros/*" $line]} continue
    lappend sources $line
}
close $list_file
# take parameter overrides for trial counts, such as SYNTH_PARAMETERS="LANES=2"
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $design {*}$parameters {*}$sources

# keep registers as written
# Registers that are constant, equal or complementary from reset on stay, so that the
# netlist's registers pair with the RTL's in the sign-off checks.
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
