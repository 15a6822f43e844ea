# Power grid

source $::env(FLOW_DIR)/common.tcl
load_design "" $::env(INPUT_DB)
load_constraints

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Rails follow the rows; the straps of the top layer are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid(pin_layer)
foreach layer $grid(rails) {
    add_pdn_stripe -grid core -layer $layer -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
}
foreach strap $grid(straps) {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach pair $grid(connects) {
    add_pdn_connect -grid core -layers $pair
}

# macro grids
# The SRAMs bring their supplies as M4 stripes across their whole width, which the M5
# straps above them pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $grid(macro_halo)] -default
foreach pair $grid(macro_connects) {
    add_pdn_connect -grid macros -layers $pair
}

pdngen

# check each supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_utilization $stage_dir/utilization.rpt
save_stage grid
