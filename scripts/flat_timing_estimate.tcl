# Wire estimate of a placed level

source $::env(FLOW_DIR)/kit.tcl
source $::env(ESTIMATE_SETTINGS)
set def $::env(ESTIMATE_DEF)
set spef $::env(ESTIMATE_SPEF)

# read views and the placed design
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $::env(ESTIMATE_BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $kit(libs,slow) $kit(macro_libs) $::env(ESTIMATE_BLOCK_LIBS)] {
    read_liberty $lib
}
read_def $def

# read the clocks, so that clock nets are priced as in the flow
# Nets of an ideal clock get no estimate, so the clocks are propagated.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $kit(rc_script)
set_wire_rc -clock -layer $cts(wire_layer)

# estimate every net from the placement
# The kit's values are one set for all corners, so the same file serves slow and fast.
estimate_parasitics -placement -spef_file $spef.part
file rename -force $spef.part $spef
puts "Estimate: [llength [get_nets *]] nets of $def written to $spef, clock wires on $cts(wire_layer)"
