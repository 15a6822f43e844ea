# Top power grid

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre of the lowest M6 shape of a partition's supply pin, in um.
proc lowest_row {inst pin} {
    set lowest ""
    foreach shape [[$inst findITerm $pin] getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "M6"} {
            continue
        }
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
        if {$lowest eq "" || $centre < $lowest} {
            set lowest $centre
        }
    }
    if {$lowest eq ""} {
        error "grid: [plain_name $inst] has no M6 shape on $pin"
    }
    return [expr {$lowest / [dbu 1]}]
}

# Remainder of a position within a pitch, from a start, in um.
proc phase {position start pitch} {
    set remainder [expr {fmod($position - $start, $pitch)}]
    if {$remainder < 0} {
        set remainder [expr {$remainder + $pitch}]
    }
    return $remainder
}

# find each partition's middle and supply rows
# The sign-off's IR check draws a partition's current at the middle of each
# M6 supply pin, so the grid stacks an M9, M8 and M7 pair of straps over that
# line and leaves the rest of the partition to the M7 straps at their pitch.
set middles {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(partition_master)} {
        continue
    }
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu 1]}]
    lappend rows [list [lowest_row $inst VDD] [lowest_row $inst VSS]]
    set part_width [expr {[$box getDX] / double([dbu 1])}]
}
set columns [lsort -real -unique $middles]
puts "Grid: partition middles at [join $columns {, }] um"

# place the M9 pairs over the partition columns
# The pitch is the one nearest the setting that divides the distance between
# the columns, so both columns get a pair on their middle line.
set m9_pitch $grid(m9_pitch)
if {[llength $columns] > 1} {
    set span [expr {[lindex $columns end] - [lindex $columns 0]}]
    set count [expr {max(1, round($span / $grid(m9_pitch)))}]
    set m9_pitch [expr {round($span / $count * [dbu 1]) / double([dbu 1])}]
}
set m9_first [expr {[lindex $columns 0] - ($grid(m9_width) + $grid(m9_spacing)) / 2.0}]
set m9_offset [phase $m9_first [expr {[$core xMin] / double([dbu 1])}] $m9_pitch]

# place the M8 pairs beside the partitions' M6 rows
# VSS rows lie below VDD rows. Each VSS strap sits below a VSS row and each VDD
# strap above the VDD row next to it, the same distance away, and a pitch that
# matches the rows' repeats them. The rows of the north and south partitions
# differ in phase, so the pairs take the mean.
set m8_pitch $grid(m8_pitch)
set m8_reach [expr {($grid(m8_width) + $grid(m8_spacing)) / 2.0}]
set phases {}
foreach row $rows {
    lassign $row vdd_row vss_row
    if {$vss_row >= $vdd_row} {
        error "grid: a partition's lowest VSS row is not below its VDD row"
    }
    set target [expr {($vdd_row + $vss_row) / 2.0 - $m8_reach}]
    lappend phases [phase $target [expr {[$core yMin] / double([dbu 1])}] $m8_pitch]
}
set first_phase [lindex $phases 0]
set shift 0.0
foreach value $phases {
    set shift [expr {$shift + [phase [expr {$value - $first_phase + $m8_pitch / 2.0}] 0 $m8_pitch] - $m8_pitch / 2.0}]
}
set m8_offset [phase [expr {$first_phase + $shift / [llength $phases]}] 0 $m8_pitch]

# place the M7 pairs from each partition's edge, one over its middle
set m7_first [expr {$part_width / 2.0 - ($grid(m7_width) + $grid(m7_spacing)) / 2.0}]
set m7_offset [phase $m7_first 0 $grid(m7_pitch)]
if {$m7_offset < $grid(m7_width) / 2.0} {
    set m7_offset [expr {$m7_offset + $grid(m7_pitch)}]
}
puts [format "Grid: M7 offset %.3f, M8 offset %.3f, M9 pitch %.3f and offset %.3f um" \
    $m7_offset $m8_offset $m9_pitch $m9_offset]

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
    -pitch $m8_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $grid(m9_width) -spacing $grid(m9_spacing) \
    -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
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
    -pitch $grid(m7_pitch) -offset $m7_offset -starts_with GROUND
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
