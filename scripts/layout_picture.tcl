# Layout picture of a placed or routed level
# env: LEVEL, DEF, IMAGE, FLOW_HOME; the partition's abstract LEF as PART_LEF at the top
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
    read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

# Draw the placement without the grid's wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(IMAGE)
