# Picture of the routed top

source $::env(FLOW_DIR)/kit.tcl
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(DEF)

# show the signal wires over the cells, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
puts "Picture: $::env(IMAGE)"
