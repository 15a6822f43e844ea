# Top power grid

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
set block [ord::get_db_block]

# join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the grid of the spine and strips
# M8 and M9 carry the mesh and the supply pins. M5 straps join the rails of
# the standard-cell rows to the mesh. The stacks from M5 to M8 keep few
# enough rows of cuts that their M6 pads stay within M6's widest shape.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid top -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid top -layer M8 -width $grid(m8_width) -spacing $grid(m8_spacing) \
    -pitch $grid(m8_pitch) -offset $grid(m8_offset)
add_pdn_stripe -grid top -layer M9 -width $grid(m9_width) -spacing $grid(m9_spacing) \
    -pitch $grid(m9_pitch) -offset $grid(m9_offset)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $grid(m5_m8_cut_pitch) \
    -max_rows $grid(m5_m8_max_rows)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# join each partition's M6 supply pins to the mesh through M7 straps
# The via cuts between M6 and M7 are spread to the deck's V6 spacing.
define_pdn_grid -macro -name partitions -cells $floorplan(partition_master) -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width $grid(m7_width) -spacing $grid(m7_spacing) \
    -pitch $grid(m7_pitch) -offset $grid(m7_offset)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $grid(m7_m8_cut_pitch)

pdngen

# report supply connections
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    puts "Grid: $net_name has [llength [$net getITerms]] pins and [llength [$net getSWires]] special wires"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
