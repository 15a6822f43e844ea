# Timing view of the level at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# load the final design at this corner alone
# With several corners in one session the timing model takes the slow corner's clock to
# output at every corner, which would hide hold misses at the top.
load_corners $::env(INPUT_DB) [list $corner]

# read the constraints without port drivers
# A driver in the SDC would be counted into every arc of the model.
set ::env(SDC_FOR_VIEWS) 1
load_tree_constraints
read_spef $::env(SPEF)

# write the model
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/${level}_$tag.lib
write_timing_model -library_name ${level}_$tag -cell_name $level $view
report_corner_slack $stage_dir/slack.rpt
puts "Views: $view written at the $corner corner"
