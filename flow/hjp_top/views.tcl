# Top timing view at one corner

source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/closing.tcl
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# load the final design at this corner alone
# With several corners in one session the timing model takes the slow corner's clock to
# output at every corner.
load_top_corners $::env(INPUT_DB) [list $corner]

# read the constraints without port drivers
# The top's SDC drives every input with a buffer, which the model would count into every
# arc, so the view is written from a copy without the set_driving_cell lines.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $stage_dir/views.sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::env(SDC_FILE) $stage_dir/views.sdc
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
load_tree_constraints
read_spef $::env(SPEF)

# write the model
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/${level}_$tag.lib
write_timing_model -library_name ${level}_$tag -cell_name $level $view
report_corner_slack $stage_dir/slack.rpt
puts "Views: $view written at the $corner corner in mode $::env(VIEW_MODE)"
