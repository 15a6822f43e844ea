# Routed timing repair, after detailed routing

# skip where the level's settings turn it off
if {![info exists route(routed_repair_rounds)] || $route(routed_repair_rounds) < 1} {
    puts "Routed repair: off in the settings"
    return
}

# hold the bank select nets and free the delay cells
# Hold padding stays off the nets from each bank's select to its macro pins (design
# review R8), as in the earlier repairs.
set held_nets [lmap net [select_nets] {$net getName}]
foreach name $held_nets {
    set_dont_touch [get_nets $name]
}
unset_dont_use $cts(hold_cells)

# lift the scan enable's constant, so that its tree's slew is repaired too
# Its paths stay untimed by a false path.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
    set_false_path -from $scan_enable
}

# repair on extracted wires, route again and undo rounds that lose
repair_routed_timing -rounds $route(routed_repair_rounds) -setup_margin $route(routed_setup_margin) \
    -hold_margin $route(routed_hold_margin) \
    -extract_args [list -ext_model_file $kit(rcx_rules)] \
    -route_args [list -output_drc $reports/drc.rpt -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer)]

if {[llength $scan_enable]} {
    unset_path_exceptions -from $scan_enable
    set_case_analysis 0 $scan_enable
}
set_dont_use $cts(hold_cells)
foreach name $held_nets {
    unset_dont_touch [get_nets $name]
}
