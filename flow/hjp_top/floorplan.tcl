# Top floorplan

source [file join [file dirname [info script]] common.tcl]
load_design $::env(NETLIST)
load_constraints
set block [ord::get_db_block]

# find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(partition_master)} {
        dict set partitions [plain_name $inst] $inst
    }
}
foreach {name row side orientation} $floorplan(partitions) {
    if {![dict exists $partitions $name]} {
        error "floorplan: no $floorplan(partition_master) instance $name"
    }
}
if {[dict size $partitions] != [llength $floorplan(partitions)] / 4} {
    error "floorplan: [dict size $partitions] partitions, expected [expr {[llength $floorplan(partitions)] / 4}]"
}
set master [[lindex [dict values $partitions] 0] getMaster]
set part_width [um [$master getWidth]]
set part_height [um [$master getHeight]]

# size the outline from the partition
# Widths are multiples of the site and heights of the row, and the channels
# between the partition rows are as wide as the origin grid allows under the
# limit.
proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}
proc snap_down {value step} {
    expr {$step * floor($value / $step + 1e-9)}
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite $kit(site)]
if {$site eq "NULL"} {
    error "floorplan: no site $kit(site)"
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set grid_step $floorplan(origin_grid)

set margin $floorplan(core_margin)
set south_y [snap_up [expr {max($floorplan(strip_height), $floorplan(keepout_height) + $floorplan(corridor_min))}] $grid_step]
set north_y [snap_down [expr {$south_y + $part_height + $floorplan(channel_max)}] $grid_step]
set channel [expr {$north_y - $south_y - $part_height}]
set die_width [snap_up [expr {2 * ($part_width + $margin) + $floorplan(spine_width)}] [expr {$site_width * 4}]]
set die_height [snap_up [expr {$north_y + $part_height + $floorplan(north_margin)}] $row_height]
set west_x $margin
set east_x [expr {$die_width - $margin - $part_width}]
set spine_x0 [expr {$west_x + $part_width}]
set spine_x1 $east_x
set spine_width [expr {$spine_x1 - $spine_x0}]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um, channels %.3f um, strip %.3f um" \
    $die_width $die_height $part_width $part_height $spine_width $channel $south_y]
if {$channel <= 0 || $channel > $floorplan(channel_max)} {
    error "floorplan: channel of $channel um"
}

# make die, rows and tracks
# The core stands off the die edge, so that no rail reaches the edge and
# the only supply pins are those of the M9 mesh.
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit(tracks)

# place the partitions
# The east column is mirrored about its own axis, so every partition's ports
# face the spine.
foreach {name row side orientation} $floorplan(partitions) {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [dict get $partitions $name] setPlacementStatus FIRM
    puts [format "Floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# cut the rows under the partitions
cut_rows -halo_width_x $taps(macro_halo) -halo_width_y $taps(macro_halo)

# Remove the parts of every row that lie in a box.
proc cut_rows_in {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$bbox xMin]
        set row_x1 [$bbox xMax]
        set row_y [$bbox yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_x0 + $site_width * (($x1 - $row_x0 + $site_width - 1) / $site_width)}]
        set east_sites [expr {($row_x1 - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# keep the plain channels free of cells
set channels [list \
    [list $margin [expr {$south_y + $part_height}] $spine_x0 $north_y] \
    [list $spine_x1 [expr {$south_y + $part_height}] [expr {$die_width - $margin}] $north_y]]
foreach box $channels {
    cut_rows_in $box
    create_blockage -region $box
}

# block the keep-out for cells and for routing on M1 to M7
set keepout_x0 [snap_up [expr {$spine_x0 + $floorplan(keepout_west_offset)}] $site_width]
set keepout [list $keepout_x0 0.0 [expr {$keepout_x0 + $floorplan(keepout_width)}] $floorplan(keepout_height)]
cut_rows_in $keepout
create_blockage -region $keepout
foreach layer $floorplan(keepout_layers) {
    create_obstruction -region $keepout -layer $layer
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
puts [format "Floorplan: keep-out %.3f %.3f %.3f %.3f, corridor %.3f um" {*}$keepout [expr {$south_y - $keepout_y1}]]

# insert taps
tapcell -distance $taps(distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $taps(macro_halo) -halo_width_y $taps(macro_halo)

# Guide the instances that match the patterns, less the exceptions, into
# one or more boxes.
proc guide {name boxes patterns} {
    global guides
    set exceptions {}
    if {[dict exists $guides(exceptions) $name]} {
        set exceptions [dict get $guides(exceptions) $name]
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [plain_name $inst]
        set excepted 0
        foreach pattern $exceptions {
            if {[string match $pattern $inst_name]} {
                set excepted 1
            }
        }
        if {$excepted} continue
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "floorplan: guide $name holds no instance of $patterns"
    }
    if {[lsearch -exact $guides(cones) $name] >= 0} {
        set cone [add_fanin_cones $group]
        puts "Floorplan: guide $name takes $cone gates that feed only its own cells"
        incr count $cone
    }
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set room 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "Floorplan: guide %s holds %d instances, %.1f um2 in %.1f um2 (%.1f%%)" \
        $name $count $area $room [expr {100.0 * $area / $room}]]
    foreach box $boxes {
        puts [format "Floorplan: guide %s box %.3f %.3f %.3f %.3f" $name {*}$box]
    }
}

# Return 1 if every load of the cell's outputs is an instance in the dict.
proc feeds_only {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {![dict exists $members [[$load getInst] getId]]} {
                return 0
            }
        }
    }
    return 1
}

# Add to a group the gates ahead of its cells that feed nothing else.
# Cells outside a group are kept out of its region, so the logic in front
# of fenced registers must join them or it would be pushed outside.
proc add_fanin_cones {group} {
    set members [dict create]
    set work {}
    foreach inst [$group getInsts] {
        dict set members [$inst getId] 1
        lappend work $inst
    }
    set added 0
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[dict exists $members [$driver getId]] || [$master isBlock] || [$master isSequential]
                    || [$driver getGroup] ne "NULL"} continue
                if {[feeds_only $driver $members]} {
                    $group addInst $driver
                    dict set members [$driver getId] 1
                    lappend work $driver
                    incr added
                }
            }
        }
    }
    return $added
}

# Return the names of the ports that match any of the patterns.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Place pins one by one and in order, evenly over a span of the north or
# south edge, on the vertical layers in turn. Each moves to the nearest free
# track.
proc spread_pins {names x0 x1 layers y} {
    set count [llength $names]
    set step [expr {($x1 - $x0) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [expr {$x0 + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# place the north pins
# The row and table-load ports are centred on the spine. The table-load
# pins take the middle of the span, between the north partitions' own
# table-load pins, and the row pins stand on both sides.
set north_x0 [expr {$spine_centre - $pins(north_span) / 2}]
set north_x1 [expr {$spine_centre + $pins(north_span) / 2}]
set north_order {}
for {set bit 1535} {$bit >= 768} {incr bit -1} {
    lappend north_order "rin_data\[$bit\]"
}
lappend north_order tl_valid tl_ready
for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend north_order "tl_data\[$bit\]"
}
for {set bit 767} {$bit >= 0} {incr bit -1} {
    lappend north_order "rin_data\[$bit\]"
}
for {set bit 3} {$bit >= 0} {incr bit -1} {
    lappend north_order "rin_mask\[$bit\]"
}
lappend north_order rin_valid rin_credit
foreach name [port_names $pins(north)] {
    if {$name ni $north_order} {
        error "floorplan: north port $name has no place in the order"
    }
}
spread_pins $north_order $north_x0 $north_x1 $pins(ver_layers) $die_height

# fence the table-load distributor's first stages at the table-load pins
# The port stage, the frame logic and the four near stages close one
# handshake among themselves in every cycle, so they stay together under the
# pins through placement, while the far stages follow the wires to the
# partitions.
set table_x {}
foreach name [port_names {tl_*}] {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    lappend table_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set table_centre [expr {([tcl::mathfunc::min {*}$table_x] + [tcl::mathfunc::max {*}$table_x]) / 2}]
set load_x0 [snap_down [expr {$table_centre - $guides(load_dist_width) / 2}] $site_width]
set load_x1 [snap_up [expr {$table_centre + $guides(load_dist_width) / 2}] $site_width]
set load_y0 [expr {$die_height - $guides(load_dist_depth)}]
guide load_dist [list [list $load_x0 $load_y0 $load_x1 $die_height]] [dict get $guides(patterns) load_dist]

# guide the stations along the spine
# In each half the west column faces the west partition's pins and the east
# column the east partition's; the hops P0 to P1 and P2 to P3 cross in the
# middle column. The north port register takes the spine's north end on
# both sides of the distributor.
set column $guides(column_width)
set column_x [list $spine_x0 [expr {$spine_centre - $column / 2}] [expr {$spine_x1 - $column}]]
set rin_port_y0 [expr {$die_height - $guides(rin_port_depth)}]
set north_top [expr {min($rin_port_y0, $load_y0)}]
set south_top [expr {$south_y + $part_height}]
set spine_guides [list \
    station_in  0 $north_y $north_top \
    station_01  1 $north_y $north_top \
    station_12a 2 $north_y $north_top \
    station_12b 0 $south_y $south_top \
    station_23  1 $south_y $south_top]
if {$guides(station_out) eq "spine"} {
    lappend spine_guides station_out 2 $south_y $south_top
}
guide rin_port [list [list $spine_x0 $rin_port_y0 $load_x0 $die_height] [list $load_x1 $rin_port_y0 $spine_x1 $die_height]] \
    [dict get $guides(patterns) rin_port]
foreach {name index y0 y1} $spine_guides {
    set x0 [lindex $column_x $index]
    guide $name [list [list $x0 $y0 [expr {$x0 + $column}] $y1]] [dict get $guides(patterns) $name]
}

# guide the reset control to the middle of the spine
# Its leaf registers reach every partition, station, the distributor and
# the control strip in one cycle, so it stands between the partition rows,
# as near to all as it can.
guide reset [list [list $spine_x0 $south_top $spine_x1 $north_y]] [dict get $guides(patterns) reset]

# place the row outputs east of the keep-out
# Partition 3 sends bit 0 from the south end of its edge and bit 1535 from
# the north end. The highest bits, which come furthest down the spine, take
# the places nearest to it.
set south_x0 [expr {$keepout_x1 + $pins(south_gap)}]
set south_x1 [expr {$south_x0 + $pins(south_span)}]
set south_order {rout_credit rout_link_up rout_valid}
for {set bit 3} {$bit >= 0} {incr bit -1} {
    lappend south_order "rout_mask\[$bit\]"
}
for {set bit 1535} {$bit >= 0} {incr bit -1} {
    lappend south_order "rout_data\[$bit\]"
}
foreach name [port_names $pins(south)] {
    if {$name ni $south_order} {
        error "floorplan: south port $name has no place in the order"
    }
}
spread_pins $south_order $south_x0 $south_x1 $pins(ver_layers) 0.0

# place the other pins at the south-west corner
set_io_pin_constraint -pin_names [port_names $pins(west)] -region [format "left:1.0-%.3f" $pins(west_span)]
place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers)

# guide the output port register over its pins and the control logic into the strip
guide rout_port [list [list $south_x0 0.0 $south_x1 [expr {$south_y / 2}]]] [dict get $guides(patterns) rout_port]
if {$guides(station_out) eq "strip"} {
    set strip_x1 [expr {min($die_width - $margin, $south_x1 + $guides(strip_station_reach))}]
    guide station_out [list [list $keepout_x1 [expr {$south_y / 2}] $strip_x1 $south_y]] [dict get $guides(patterns) station_out]
}
guide control [list [list [expr {max(0.0, $keepout_x0 - $guides(control_width))}] 0.0 $keepout_x0 $south_y]] \
    [dict get $guides(patterns) control]

# record the named areas for the reports and the floorplan check
set areas [open $stage_dir/areas.txt w]
puts $areas "die 0 0 $die_width $die_height"
puts $areas "keepout $keepout"
puts $areas "corridor $keepout_x0 $keepout_y1 $keepout_x1 $south_y"
puts $areas "load_dist $load_x0 $load_y0 $load_x1 $die_height"
puts $areas "channel_west [lindex $channels 0]"
puts $areas "channel_east [lindex $channels 1]"
puts $areas "spine_utilization $spine_x0 $south_y $spine_x1 $die_height"
puts $areas "strip_west_utilization 0 0 $keepout_x0 $south_y"
puts $areas "strip_east_utilization $keepout_x1 0 $die_width $south_y"
close $areas
set ::env(AREAS_FILE) $stage_dir/areas.txt

report_utilization $stage_dir/utilization.rpt
save_stage floorplan
