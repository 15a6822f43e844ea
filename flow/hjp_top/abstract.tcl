# Partition views for the top

source $::env(FLOW_DIR)/kit.tcl
set corner $::env(CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]
set views_dir $::env(VIEWS_DIR)
set stage_dir $::env(STAGE_DIR)

# read the placed partition with one corner's views
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
    read_liberty $lib
}
read_db $::env(PART_DB)

# read the functional constraints without port drivers
# A driving cell would count into every arc of the model.
set ::env(SIGNOFF_MODE) func
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(PART_SDC)
source $kit(rc_script)
estimate_parasitics -placement

# write the views
file mkdir $views_dir
write_timing_model -library_name hjp_partition_$tag -cell_name hjp_partition $views_dir/hjp_partition_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hjp_partition.lef
}
set done [open $stage_dir/done w]
puts $done "hjp_partition_$tag.lib"
close $done
