# Top routing

source [file join [file dirname [info script]] common.tcl]
source $::env(FLOW_DIR)/closing.tcl
source $::env(CLOCK_REPORT)
load_top_corners $::env(INPUT_DB) {slow fast}
set ::env(SIGNOFF_MODE) flow
load_tree_constraints
set reports $stage_dir/reports
file mkdir $reports

# route globally
# An overflow stops the stage here, since the router is given no leave to
# accept one.
set_global_routing_layer_adjustment $routing(min_layer)-$routing(max_layer) $route(layer_adjustment)
set start [clock seconds]
global_route -congestion_report_file $reports/congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
report_corner_slack $reports/slack_global.rpt

# repair timing on the global routes
global_route -start_incremental
repair_design -slew_margin $route(repair_slew_margin) -cap_margin $route(repair_cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold_off_selects $route(hold_margin) $cts(hold_buffer_percent) $reports/select_nets.rpt
detailed_placement
check_placement -verbose
global_route -end_incremental

# route globally again from scratch
# The incremental routes leave the repair's new cells crowded at the
# partitions' pin edges, so the whole design is routed once more.
global_route -verbose
estimate_parasitics -global_routing

# buffer the ports that still meet logic, and repair slew and load again
# Every switching port needs a buffer of its own between it and the logic,
# and repair leaves a short port net as it is. The new routes also take some
# long nets on detours, so their limits are repaired once more.
global_route -start_incremental
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $route(port_buffer) \
            -buffer_name port_buffer -net_name port_net
        incr bare
    }
}
puts "Route: $bare ports buffered"
repair_design -slew_margin $route(repair_slew_margin) -cap_margin $route(repair_cap_margin)
detailed_placement
file delete $reports/congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Count the edges whose usage exceeds their capacity in a congestion report.
# The router writes the report only where some edge is full, and it also
# lists edges that are just full.
proc overflow_in {file} {
    set edges 0
    set tracks 0
    if {[file exists $file]} {
        set in [open $file]
        foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $in]] {
            if {$usage > $capacity} {
                incr edges
                incr tracks [expr {$usage - $capacity}]
            }
        }
        close $in
    }
    list $edges $tracks
}

# route the whole design once more where the repair left an overflow
# The incremental routes print no congestion table, so an edge over its
# capacity in their report sends the design through a whole global route,
# which stops the stage if it ends with congestion. Its report can still
# list a few edges one track over, which its own table rounds away.
lassign [overflow_in $reports/congestion_repaired.rpt] overflow_edges overflow_tracks
if {$overflow_edges} {
    puts "Route: $overflow_tracks tracks over on $overflow_edges gcell edges after repair, routing again"
    file delete $reports/congestion_repaired.rpt
    global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose
    lassign [overflow_in $reports/congestion_repaired.rpt] overflow_edges overflow_tracks
}
puts "Route: the congestion report lists $overflow_tracks tracks over on $overflow_edges gcell edges"
estimate_parasitics -global_routing
report_corner_slack $reports/slack_repaired.rpt
report_clock_tree core_clk $reports/clock_tree_global.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 > $reports/ends_global.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_global.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 -fields {capacitance slew fanout} > $reports/worst_hold_global.rpt

# route in detail only when timing is nearly met
foreach scene [sta::scenes] {
    foreach side {max min} gate [list $route(setup_gate) $route(hold_gate)] {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$wns < $gate} {
            error [format "route: %s slack %.1f ps at %s on the global routes, under the gate of %.1f ps" \
                [expr {$side eq "max" ? "setup" : "hold"}] $wns [$scene name] $gate]
        }
    }
}

# fill the rows ahead of detailed routing
# Each threshold flavour has its own implant, so a gap takes fill of its
# neighbours' flavour.
set fill_cells {}
foreach cell $kit(fill_cells) {
    foreach vt $kit(vts) {
        lappend fill_cells [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Count the markers in the router's report.
proc router_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $in
    }
    return $markers
}

# Take out the wires of the nets at each marker, of the nets of the cells
# around it and of the nets whose wires pass there, which hold the tracks
# that a new route would need.
proc clear_markers {file reach} {
    set block [ord::get_db_block]
    set in [open $file]
    set text [read $in]
    close $in
    set nets {}
    foreach name [regexp -all -inline {net:\S+} $text] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set area [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] \
            [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set box [$wire getBBox]
            if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]
                || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} continue
            dict set nets [$net getName] $net
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]
                || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Route: wires of [dict size $nets] nets around the markers taken out"
}

# route in detail
# A further call goes on from the wires that stand and keeps a knot as it
# is, so the wires around each marker are taken out first and the router
# draws with another seed.
set start [clock seconds]
set calls 0
while {$calls < 3} {
    if {$calls} {
        clear_markers $reports/drc.rpt [expr {$calls * $route(marker_reach)}]
    }
    file delete $reports/drc.rpt
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer) -or_seed $calls -verbose 1
    incr calls
    set markers [router_markers $reports/drc.rpt]
    puts "Route: $markers router markers after detailed routing call $calls"
    if {!$markers} break
}
set detailed_seconds [expr {[clock seconds] - $start}]

# route detoured nets again within a bound on their length
# The global router takes nets round crowded gcells and the detailed router keeps the
# detour, as at the partition (runs/r16). The nets of the ports and of the partitions'
# pins are taken with those behind slew misses and on late paths.
set start [clock seconds]
time_extracted $stage_dir/detours.spef
set pin_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    lappend pin_nets [$bterm getNet]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            lappend pin_nets [$iterm getNet]
        }
    }
}
set pin_nets [lsearch -all -inline -not -exact $pin_nets NULL]
set candidates [lsort -unique [concat [slew_violator_nets $reports/slew_before.rpt] \
    [late_path_nets $route(detour_slack) $route(detour_paths)] $pin_nets]]
set detours [detoured_nets $candidates $route(detour_ratio) $route(detour_allowance)]
if {[llength $detours]} {
    shorten_nets [length_bounds $detours $route(detour_bound_ratio) $route(detour_bound_allowance)] \
        $reports/detours.rpt $reports/drc.rpt
} else {
    puts "Detours: none among [llength $candidates] nets"
}
set detour_seconds [expr {[clock seconds] - $start}]

# hold the input ports' late paths 20 ps beyond the flow's own reading of setup
# The largest input delays count from a register near the mean clock arrival, which the
# flow and sign-off each pick on their own extraction. In r17c sign-off read setup on
# rin_data[739] into the row input register 6 ps worse than the flow did (-3.4 against
# +2.9 ps at SS), where the flow read hold +38.7 ps behind eight hold buffers of an
# earlier stage (runs/r17); in r19c, with 10 ps here, it read rin_data[565] 8.7 ps worse
# (-1.0 against +7.7 ps, runs/r19). The registers and clock gates that capture an input
# path with under 25 ps of setup slack take 20 ps more setup uncertainty while the routed
# repair runs, so that it takes such padding out again.
time_extracted $stage_dir/input_setup.spef
report_checks -path_delay max -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 25 -format end > $reports/input_setup_ends.rpt
set input_clock_pins {}
set seen {}
set in [open $reports/input_setup_ends.rpt]
foreach line [split [read $in] \n] {
    if {![regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    # A clock gate's clock pin is no register clock: its input on the clock network
    # serves. In r19b sign-off read rin_valid into the row input's clock gate enable
    # 7.7 ps worse than the flow (-7.1 against +0.6 ps at SS), which took no margin.
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} {
        set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    }
    foreach clock_pin $clock_pins {
        if {![dict exists $seen [get_full_name $clock_pin]]} {
            dict set seen [get_full_name $clock_pin] 1
            lappend input_clock_pins $clock_pin
        }
    }
}
close $in
# The SDC's 21 ps of setup uncertainty and the 20 ps
set input_setup_uncertainty [expr {21 + 20}]
if {[llength $input_clock_pins]} {
    set_clock_uncertainty -setup $input_setup_uncertainty $input_clock_pins
}
puts "Route: [llength $input_clock_pins] input registers at $input_setup_uncertainty ps of setup uncertainty"

# repair timing on the extracted wires
set start [clock seconds]
run_hook post_detailed_route
if {[llength $input_clock_pins]} {
    unset_clock_uncertainty -setup $input_clock_pins
}
set repair_seconds [expr {[clock seconds] - $start}]

# Read each endpoint's worst slack from a report of the form end.
proc report_end_slacks {file} {
    set slacks {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> name slack]} {
            if {![dict exists $slacks $name] || [dict get $slacks $name] > $slack} {
                dict set slacks $name $slack
            }
        }
    }
    close $in
    return $slacks
}

# Extract the design's wires as sign-off does, with OpenROAD, and time them.
# OpenROAD can't read this tool's database, so the design goes over as DEF.
proc time_signoff_rc {name} {
    global stage_dir
    write_def $stage_dir/$name.def
    set ::env(DEF) $stage_dir/$name.def
    set ::env(SPEF) $stage_dir/${name}_rc.spef
    set ::env(EXTRA_LEFS) $::env(PART_LEF)
    exec openroad -exit -no_splash -threads 1 $::env(FLOW_DIR)/extract_rc.tcl > $stage_dir/${name}_rc.log 2>@1
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $stage_dir/${name}_rc.spef
    }
}

# size up the paths that miss setup on sign-off's extraction
# The routed repair reads the flow's own extraction, which agrees with OpenROAD's within
# 2 ps on nine endpoints in ten but can read a net far lighter: on r21a it took the
# second buffer behind bist_start from BUFx6f to BUFx2, and sign-off then read the path
# into u_bist_ctrl.start_q at -8.7 ps where the flow read +13.7 ps (runs/r21). Endpoints
# under the margin on OpenROAD's wires have the cells of their paths sized, with every
# other cell locked, and the nets of the sized cells are routed again.
set start [clock seconds]
time_signoff_rc repaired
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $route(signoff_setup_margin) -format end > $reports/signoff_rc_setup.rpt
set signoff_misses [report_end_slacks $reports/signoff_rc_setup.rpt]
set block [ord::get_db_block]
set sized {}
if {[dict size $signoff_misses]} {
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $route(signoff_setup_margin) -sequence size -skip_size_down
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend sized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    filler_placement $fill_cells
    connect_supplies
    set nets {}
    foreach inst $sized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    file delete $reports/drc.rpt
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $routing(min_layer) \
        -top_routing_layer $routing(max_layer) -verbose 1
    time_signoff_rc mended
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $route(signoff_setup_margin) -format end > $reports/signoff_rc_setup_mended.rpt
}
set mend_seconds [expr {[clock seconds] - $start}]
puts "Route: [dict size $signoff_misses] endpoints under $route(signoff_setup_margin) ps on sign-off's extraction, [llength $sized] cells sized"
set markers [router_markers $reports/drc.rpt]

# check antennas, unrouted nets and wiring
set antennas [check_antennas -report_file $reports/antenna.rpt]
set unrouted [count_unrouted]

# Opens and dead ends are counted by the router's own check, where its hook is given.
set wiring "not checked"
run_hook check_wiring
report_wire_length -summary > $reports/wire_length.rpt
set out [open $reports/route.rpt w]
puts $out "global route $global_seconds s, detailed route $detailed_seconds s, detours [llength $detours] nets in $detour_seconds s, routed repair $repair_seconds s, sign-off extraction mend of [llength $sized] cells $mend_seconds s"
puts $out "congestion report after repair: $overflow_tracks tracks over on $overflow_edges gcell edges"
puts $out "router markers $markers after $calls calls, antenna faults $antennas, unrouted nets $unrouted, wiring faults $wiring"
close $out
puts "Route: $markers router markers, $antennas antenna faults, $unrouted unrouted nets, $wiring wiring faults"

report_cells $stage_dir/cells.rpt
report_utilization $stage_dir/utilization.rpt
save_stage routed
