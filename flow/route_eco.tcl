# Routing ECO on the routed design

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_corners $::env(INPUT_DB) {slow fast}
load_tree_constraints
set reports $stage_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Read the nets of a router marker report.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                dict set names [string range $source 4 end] 1
            }
        }
    }
    close $in

    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $route(layer_adjustment)
set report $::env(ROUTE_DRC)
set start [clock seconds]

# hold the bank paths to the specification's margin while this stage repairs
# The crossbar-to-SRAM and read-to-compare paths must keep 30 ps of setup slack after
# insertion. Their capture pins, the banks' clock pins and the result registers' clock
# pins, take that much more setup uncertainty for the detour search and the routed
# repair below, and the constraints as written come back before the reports. In r16b
# the read-to-compare paths ended at +21.7 ps, the worst behind an AO32x1 driving 14 fF
# (runs/r16).
set bank_cells [get_cells -filter "ref_name == $floorplan(bank_master)" *]
set bank_clock_pins [concat \
    [get_pins -of_objects $bank_cells -filter "is_register_clock == 1"] \
    [get_pins -of_objects [get_cells $place(result_registers)] -filter "is_register_clock == 1"]]
# The uncertainty of a pin stands in place of the clock's 21 ps (the SDC's), so it is
# that plus the 30 ps.
set bank_setup_uncertainty [expr {21 + 30}]
set_clock_uncertainty -setup $bank_setup_uncertainty $bank_clock_pins
puts "Route ECO: [llength $bank_clock_pins] bank clock pins at $bank_setup_uncertainty ps of setup uncertainty"

# Read the endpoints of the paths in a report of the form end.
proc report_endpoints {file} {
    set names {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
            lappend names $name
        }
    }
    close $in
    return $names
}

# see the test controls' trees in the search for slew misses
# The flow holds scan_en and test_mode at 0, which leaves their nets without slew; in
# r16c a detoured net of test_mode's tree (98 um box, 245 um of wire) put 398 ps on two
# clock gates' test enables at sign-off (runs/r16). Their paths stay untimed by a false
# path meanwhile.
time_extracted $stage_dir/detours.spef
set test_controls [get_ports -quiet {scan_en test_mode}]
proc lift_constants {ports} {
    foreach port $ports {
        unset_case_analysis $port
        set_false_path -from $port
    }
}
proc restore_constants {ports} {
    foreach port $ports {
        unset_path_exceptions -from $port
        set_case_analysis 0 $port
    }
}
lift_constants $test_controls

# route detoured nets again within a bound on their length
# The global router takes nets round crowded gcells, and the detailed router keeps the
# detour: on the partition of r13 the nets behind all its slew misses ran three to four
# and a half times the box of their pins, and the routed repair's buffers on them were
# detoured again, so that it undid its rounds (runs/r16). Nets behind a slew miss or on a
# late path are taken when their wire exceeds the given share of their box, and so are
# the nets of the ports, whose load the level's own constraints only estimate: in r13 the
# net from rout_data[1020]'s buffer to its pin, 22 um apart, ran 80 um up the east edge
# and back, and the top read 440 ps of slew at that pin (runs/r16).
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend port_nets $net
    }
}
# The test controls' buffer trees are taken whole, since the flow reads their slew lower
# than sign-off does (the net of r16c read under the limit here).
set tree_nets {}
set front {}
foreach port $test_controls {
    lappend front [[$block findBTerm [get_full_name $port]] getNet]
}
if {[llength $front]} {
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
}
set candidates [lsort -unique [concat [slew_violator_nets $reports/slew_before.rpt] \
    [late_path_nets $route(detour_slack) $route(detour_paths)] $port_nets $tree_nets]]
puts "Route ECO: [llength $candidates] detour candidates, [llength $tree_nets] of them in the test controls' trees"
restore_constants $test_controls
set detours [detoured_nets $candidates $route(detour_ratio) $route(detour_allowance)]
set bounds [length_bounds $detours $route(detour_bound_ratio) $route(detour_bound_allowance)]
# Clock nets too: in r16f the route stage took one leaf net (29 registers in a 54 um box)
# round to 181 um of wire, and sign-off read 117.7 ps of slew at TT on its clock pins
# against 60 (the flow read 120.3 there, and 127.1 at SS). Clock nets are taken at the
# same ratios when a register clock pin on them reads more slew than the aim.
set clock_detours [detoured_nets [slow_clock_nets $route(clock_slew_aim)] \
    $route(detour_ratio) $route(detour_allowance) CLOCK]
puts "Route ECO: [llength $clock_detours] detoured clock nets over $route(clock_slew_aim) ps of slew"
lappend bounds {*}[length_bounds $clock_detours $route(detour_bound_ratio) $route(detour_bound_allowance)]
set detours [concat $detours $clock_detours]
if {[llength $detours]} {
    shorten_nets $bounds $reports/detours.rpt $reports/drc_detours.rpt
    set report $reports/drc_detours.rpt
} else {
    puts "Detours: none among [llength $candidates] nets"
}

# delay the early port registers of each leaf on the extracted routes
# Sign-off holds the registers at ports within the port skew limit of their own mean. Most
# of them sit in the port strip, whose branches the routes make later than the estimates
# do, so the few port registers on the other leaves fall early: -41.8 ps at SS in the flow
# on r20a, with the strip's leaves at +13 to +17 ps (runs/r20). The port registers of a
# leaf that arrive more than route(port_aim) ps before their mean get a buffer of their
# own on the leaf. Only the new buffers move: the rest stays locked while they are
# legalized, the rows are filled again, and the leaf nets and the new nets are routed.
if {[info exists route(port_aim)] && $route(port_aim) > 0} {
    time_extracted $stage_dir/ports.spef
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set port_buffers [balance_port_registers $route(port_aim) $cts(port_cells) $cts(port_skip) \
        $reports/port_registers.rpt {}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement [row_fill_cells]
    connect_supplies
    set port_nets {}
    foreach buffer $port_buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set port_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $port_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_ports.rpt -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer) -verbose 1
    set report $reports/drc_ports.rpt
    puts "Route ECO: [llength $port_buffers] port register buffers, [dict size $port_nets] nets routed again"
}

# hold the input ports' paths 15 ps beyond the flow's own reading of hold
# The least input delays count from a register near the mean clock arrival, which the
# flow and sign-off each pick on their own extraction. In r16c sign-off read hold on
# four row inputs 13 ps worse than the flow did (-4.8 against +8.2 ps at FF on
# rin_data[1213]: the reference 8.3 ps earlier, the capture clock 3.2 ps later, runs/r16).
# The registers that capture an input path with under 20 ps of hold slack take 15 ps
# more hold uncertainty while this stage repairs (208 of them on r16c). They are read
# after the detours are routed again, which shortens some port nets (in r16e the search
# ran before, and rin_data[1213] fell from over 20 to 8.5 ps after it).
time_extracted $stage_dir/input_hold.spef
report_checks -path_delay min -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 20 -format end > $reports/input_hold_ends.rpt
set input_clock_pins {}
set seen {}
foreach name [report_endpoints $reports/input_hold_ends.rpt] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            if {![dict exists $seen [get_full_name $clock_pin]]} {
                dict set seen [get_full_name $clock_pin] 1
                lappend input_clock_pins $clock_pin
            }
        }
    }
}
# The SDC's 8 ps of hold uncertainty and the 15 ps
set input_hold_uncertainty [expr {8 + 15}]
if {[llength $input_clock_pins]} {
    set_clock_uncertainty -hold $input_hold_uncertainty $input_clock_pins
}
puts "Route ECO: [llength $input_clock_pins] input registers at $input_hold_uncertainty ps of hold uncertainty"

# repair timing on the extracted wires once more
# The repair lifts scan_en's constant itself; test_mode's is lifted here, so that its
# tree's slew is repaired too. Hold is aimed 10 ps beyond zero here, against the route
# stage's 2: sign-off read a row-to-row link at FF 6.2 ps worse than the flow (-0.6
# against +5.6 ps on r18f), its capture clock 6.3 ps later behind a 118 um trunk net
# whose buffer the flow timed at 40.8 ps and sign-off at 46.5 (runs/r18).
set route(routed_hold_margin) [expr {max($route(routed_hold_margin), 10)}]
set test_mode [get_ports -quiet test_mode]
lift_constants $test_mode
run_hook post_detailed_route
restore_constants $test_mode
if {[file exists $reports/drc.rpt]} {
    set report $reports/drc.rpt
}
unset_clock_uncertainty -setup $bank_clock_pins
if {[llength $input_clock_pins]} {
    unset_clock_uncertainty -hold $input_clock_pins
}

# remove the wires at the markers and route them again, round by round
# The global routes are updated first, so that the new wires get guides of their own.
set touched 0
for {set round 1} {$round <= $route(eco_rounds)} {incr round} {
    if {[marker_count $report] == 0} break
    set nets [marker_nets $report]
    incr touched [llength $nets]
    puts "Route ECO: round $round, [marker_count $report] markers, [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set report $reports/drc_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer) -verbose 1
    if {[marker_count $report] == 0} break
}
if {[file normalize $report] ne [file normalize $reports/drc.rpt]} {
    file copy -force $report $reports/drc.rpt
}
set seconds [expr {[clock seconds] - $start}]
# count what is left
set markers [marker_count $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set unrouted [count_unrouted]
set wiring "not checked"
run_hook check_wiring
set out [open $reports/route.rpt w]
puts $out "route ECO: [llength $detours] detoured nets, marker rounds [expr {min($round, $route(eco_rounds))}] on $touched nets, $seconds s"
puts $out "router markers $markers, antenna faults $antennas, unrouted nets $unrouted, wiring faults $wiring"
close $out
puts "Route ECO: $markers router markers, $antennas antenna faults, $unrouted unrouted nets, $wiring wiring faults"

# report the timing and limits on the extracted wires
time_extracted $stage_dir/eco.spef
report_corner_slack $reports/slack.rpt
report_bank_paths $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage eco
