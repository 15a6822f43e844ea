# Settings and procedures of the stages after placement

# kit layouts for the GDS merge
set kit(layer_technology) $kit(platform)/KLayout/asap7.lyt
set kit(cell_gds) [lmap vt $kit(vts) {string cat $kit(platform)/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set kit(macro_gds) [lmap macro $kit(macros) {
    expr {[file exists $kit(platform)/gds/$macro.gds] ? "$kit(platform)/gds/$macro.gds" : [continue]}
}]

# Read the kit's views at each named corner, the macros' views at every one, then the database.
proc load_corners {database corners} {
    global kit
    define_corners {*}$corners
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
}

# Read the constraints against the built tree and price clock wires on their own layer.
# The SDC reads the tree's mean arrival for its port budgets, so it is read again once
# the tree stands.
proc load_tree_constraints {} {
    global cts routing
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $cts(wire_layer)
    set_routing_layers -signal $routing(min_layer)-$routing(max_layer) \
        -clock $routing(clock_min_layer)-$routing(max_layer)
}

# Join the supply pins of new cells to the grid's nets.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Driver pin of a net, or an empty string.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets from each request select to its macro pins
# A pin's net is followed back through buffers and inverters up to the first cell with
# more than one signal input, which is the select. Hold repair must stay off these nets,
# because a delay there also slows the request from the crossbar.
proc select_nets {} {
    global cts
    set found {}
    if {$cts(select_master) eq ""} {
        return $found
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $cts(select_master)} continue
        foreach iterm [$inst getITerms] {
            if {![regexp $cts(select_pins) [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                lappend found $net
                set driver [net_driver $net]
                if {$driver eq ""} break
                set inputs [lmap pin [[$driver getInst] getITerms] {
                    expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
                }]
                if {[llength $inputs] != 1} break
                set net [[lindex $inputs 0] getNet]
            }
        }
    }
    lsort -unique $found
}

# Repair hold with the select nets held.
# The nets are named in a file beside the stage's reports, and their drivers are counted
# before and after, so that the report shows that the repair left them alone.
# Further options go to the repair as given.
proc repair_hold_off_selects {margin buffer_percent report args} {
    global cts
    set nets [select_nets]
    set names [lmap net $nets {$net getName}]
    set before [lmap net $nets {[net_driver $net] getInst}]
    foreach name $names {
        set_dont_touch [get_nets $name]
    }
    if {[llength $cts(hold_cells)]} {
        unset_dont_use $cts(hold_cells)
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent {*}$args
    if {[llength $cts(hold_cells)]} {
        set_dont_use $cts(hold_cells)
    }
    foreach name $names {
        unset_dont_touch [get_nets $name]
    }
    set after [lmap net [lmap name $names {[ord::get_db_block] findNet $name}] {[net_driver $net] getInst}]
    set moved 0
    foreach old $before new $after {
        if {$old ne $new} {
            incr moved
        }
    }
    set out [open $report w]
    puts $out "select nets held: [llength $names], drivers changed: $moved"
    puts $out [join $names \n]
    close $out
    puts "Hold repair: [llength $names] select nets held, $moved of their drivers changed"
}

# Write setup and hold WNS and TNS at each corner.
proc report_corner_slack {file} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        foreach side {max min} label {setup hold} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" [$scene name] $label $wns $tns]
        }
    }
    close $out
    set in [open $file]
    puts [string trim [read $in]]
    close $in
}

# Write the paths that the plan follows on their own: crossbar to SRAM request pins and SRAM
# read data to the bank result registers, setup at the slow corner and hold at the fast one.
proc report_bank_paths {reports} {
    global floorplan place
    set banks [get_cells -filter "ref_name == $floorplan(bank_master)" *]
    set request_pins {}
    foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
        if {[regexp {/(addr_in\[\d+\]|ce_in|we_in)$} [get_full_name $pin]]} {
            lappend request_pins $pin
        }
    }
    set fields {capacitance slew fanout}
    report_checks -path_delay max -scenes slow -to $request_pins -digits 1 -fields $fields > $reports/crossbar_to_sram.rpt
    report_checks -path_delay min -scenes fast -to $request_pins -digits 1 -fields $fields > $reports/sram_request_hold.rpt
    set results [get_cells -quiet $place(result_registers)]
    report_checks -path_delay max -scenes slow -from $banks -to $results -digits 1 -fields $fields > $reports/read_to_compare.rpt
}

# Source a stage's hook from the folder that FLOW_HOOKS names, where it has one.
# Hooks hold commands of the team's router that plain OpenROAD lacks, so the stages also
# run without them.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return
    }
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        puts "Hook: $name from $file"
        uplevel #0 [list source $file]
    }
}

# Count signal and clock nets with two pins or more and no wire.
proc count_unrouted {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    return $unrouted
}

# Count the markers of a report.
proc marker_count {report} {
    set markers 0
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $in
    return $markers
}

# Repair the scan enable's design rules with its case analysis lifted.
# The flow's constraints hold scan_en at 0, so its tree has no slew to repair and keeps
# whatever load the later stages put on it (595 ps on two branches in runs/r11). Its
# timing stays out of the repair by a false path, and the constant returns after.
proc repair_scan_enable {} {
    global place
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_false_path -from $scan_enable
    set place(repair_options) {}
    run_hook repair_options
    repair_design {*}$place(repair_options) -slew_margin $place(repair_slew_margin) -cap_margin $place(repair_cap_margin)
    unset_path_exceptions -from $scan_enable
    set_case_analysis 0 $scan_enable
}

# Extract the routed wires and time both corners on them.
# The timer reads extracted parasitics only from a SPEF, which goes to the given file.
proc time_extracted {spef} {
    global kit
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Nets of the pins past their slew limit, read from a violator report that goes to the given file.
proc slew_violator_nets {report} {
    report_check_types -max_slew -violators > $report
    set block [ord::get_db_block]
    set nets {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
            if {$net ne "NULL"} {
                dict set nets $net 1
            }
        }
    }
    close $in
    dict keys $nets
}

# Nets on the worst late path of each endpoint whose setup slack is under the margin (ps).
proc late_path_nets {margin count} {
    set block [ord::get_db_block]
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set db_net [$block findNet [get_full_name $net]]
                if {$db_net ne "NULL"} {
                    dict set nets $db_net 1
                }
            }
        }
    }
    dict keys $nets
}

# Half perimeter of a net's pins and the length of its routed wire, in um.
proc net_lengths {net} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$net getTermBBox]
    set wire [$net getWire]
    list [expr {double([$box dx] + [$box dy]) / $unit}] \
        [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $unit}]
}

# Nets of the given type among those given whose wire is longer than ratio times their
# box plus the allowance (um).
proc detoured_nets {nets ratio allowance {type SIGNAL}} {
    set detoured {}
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] ne $type || [$net getWire] eq "NULL"} {
            continue
        }
        lassign [net_lengths $net] box wire
        if {$wire > $ratio * $box + $allowance} {
            lappend detoured $net
        }
    }
    return $detoured
}

# A bound on each net's length of ratio times its box plus the allowance (um), as a list of
# net and bound pairs for shorten_nets.
proc length_bounds {nets ratio allowance} {
    set bounds {}
    foreach net $nets {
        lassign [net_lengths $net] box wire
        lappend bounds $net [expr {$ratio * $box + $allowance}]
    }
    return $bounds
}

# Clock nets that reach a register clock pin whose slew, the worst of the loaded corners,
# exceeds the limit (ps).
proc slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict set nets $net 1
            }
        }
    }
    dict keys $nets
}

# Route nets again, each within its bound on length (um), given as net and bound pairs,
# and write each net's lengths before and after to the report.
# Their wires go, the global routes are updated, and the detailed router routes them
# anew within the bound; markers go to the DRC report.
proc shorten_nets {bounds report drc_report} {
    global routing
    set before {}
    set nets {}
    foreach {net bound} $bounds {
        lassign [net_lengths $net] box wire
        dict set before $net [list $box $wire]
        lappend nets $net
        set_net_routing -max_length [format %.1f $bound] [get_nets [$net getName]]
    }
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer) -verbose 1
    set out [open $report w]
    puts $out [format "%-40s %10s %10s %10s" net "box um" "before um" "after um"]
    set total_before 0.0
    set total_after 0.0
    foreach net $nets {
        lassign [dict get $before $net] box wire
        lassign [net_lengths $net] - after
        set total_before [expr {$total_before + $wire}]
        set total_after [expr {$total_after + $after}]
        puts $out [format "%-40s %10.1f %10.1f %10.1f" [$net getName] $box $wire $after]
    }
    puts $out [format "%d nets, %.1f um of wire before, %.1f um after" [llength $nets] $total_before $total_after]
    close $out
    puts [format "Detours: %d nets routed again, %.1f um of wire before, %.1f um after" \
        [llength $nets] $total_before $total_after]
}

# Give the port registers of each leaf that arrive more than the aim (ps, slow corner)
# before the port registers' mean a buffer of their own on the leaf, of the cell from the
# list that brings them nearest the mean, and write what was done to the file. The given
# command updates the wires after each insertion. Returns the new buffers.
proc balance_port_registers {aim cells skip file {update {estimate_parasitics -placement}}} {
    set clock [lindex [all_clocks] 0]
    set clock_name [get_name $clock]
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set times {}
    foreach pin [port_register_clock_pins $clock $skip] {
        set time [clock_latency_at $pin $clock_name slow]
        if {$time ne ""} {
            dict set times [get_full_name $pin] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set groups {}
    dict for {name time} $times {
        if {$time < $mean - $aim} {
            dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
        }
    }
    set added {}
    set out [open $file w]
    puts $out [format "port registers %d, mean %.1f ps at slow; %d leaves with registers over %.1f ps early" \
        [dict size $times] $mean [dict size $groups] $aim]
    dict for {net names} $groups {
        set x 0.0
        set y 0.0
        foreach name $names {
            set pin [get_pins $name]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [[$inst findITerm [get_name $pin]] getAvgXY] - px py
            set x [expr {$x + double($px) / $unit / [llength $names]}]
            set y [expr {$y + double($py) / $unit / [llength $names]}]
        }
        set before [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $times $name}]] / [llength $names]}]
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $names] \
            -location [list $x $y] -buffer_name port_clock_buffer -net_name port_clock]
        set odb_buffer [$block findInst [get_full_name $buffer]]
        {*}$update
        set best_cell ""
        set best_gap 0
        set trials {}
        foreach cell $cells {
            $odb_buffer swapMaster [[ord::get_db] findMaster $cell]
            set gap [expr {[tcl::mathop::+ {*}[lmap name $names {clock_latency_at [get_pins $name] $clock_name slow}]] \
                / [llength $names] - $mean}]
            lappend trials [format "%s %+.1f" [regsub {_ASAP7_75t} $cell ""] $gap]
            if {$best_cell eq "" || abs($gap) < abs($best_gap)} {
                set best_cell $cell
                set best_gap $gap
            }
        }
        $odb_buffer swapMaster [[ord::get_db] findMaster $best_cell]
        lappend added $odb_buffer
        puts $out [format "%-32s %3d registers, %+6.1f ps from the mean, %s, then %+6.1f ps (%s)" $net [llength $names] \
            [expr {$before - $mean}] $best_cell $best_gap [join $trials ", "]]
    }
    close $out
    return $added
}

# The fill cells of the rows, each in every threshold flavour, since each flavour has its
# own implant and a gap takes fill of its neighbours' flavour.
proc row_fill_cells {} {
    global kit
    set cells {}
    foreach cell $kit(fill_cells) {
        foreach vt $kit(vts) {
            lappend cells [regsub {_R$} $cell _$vt]
        }
    }
    return $cells
}
