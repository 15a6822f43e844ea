# Power grid

source $::env(FLOW_DIR)/common.tcl
load_design "" $::env(INPUT_DB)
load_constraints

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid, with extra M5 strap pairs at the given offsets (um).
proc build_grid {extra_offsets} {
    global grid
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
    lassign [lindex $grid(straps) 0] layer width spacing pitch
    foreach offset $extra_offsets {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset $offset -number_of_straps 1 -nets $grid(row_end_nets)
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
}

# Offsets for extra strap pairs where a row segment ends at a macro's halo more than the
# reach from the nearest strap of the first layer (um).
# Rows stop at the macros' halos, and the regular straps fall where they fall: in r16f the
# rows of the pool channel began 3.9 um from the nearest one, a rail of 0.018 um that fed
# the pool's clock buffers there, and those of the bank channels up to 4.3 um. Sign-off
# read its worst drop, 1.0023% on VDD, at such a row end (runs/r18). A pair is set just
# inside each such end, its power strap nearest to the end at the west and its ground
# strap nearest at the east. Ends at the core's edges are left to the regular straps.
proc row_end_offsets {} {
    global grid
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [lindex $grid(straps) 0] layer width spacing
    # the power straps' centres on the layer
    set centers {}
    set lowest {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]} {
                lappend centers [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
                if {$lowest eq "" || [$box xMin] < $lowest} {
                    set lowest [$box xMin]
                }
            }
        }
    }
    # The offset counts from the core's edge to the pair's first strap, which pdngen then
    # puts on its grid: the regular straps tell that shift.
    lassign [lindex $grid(straps) 0] - - - - first_offset
    set shift [expr {double($lowest) / $unit - double([$core xMin]) / $unit - $first_offset}]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set segments [list [$box xMin] [$box xMax]] 1
    }
    set reach $grid(row_end_reach)
    set inset $grid(row_end_inset)
    set added {}
    foreach segment [dict keys $segments] {
        lassign $segment low high
        set x0 [expr {double($low) / $unit}]
        set x1 [expr {double($high) / $unit}]
        set inside [lmap c [concat $centers $added] {expr {$c >= $x0 && $c <= $x1 ? $c : [continue]}}]
        if {$low != [$core xMin]} {
            set near [expr {[llength $inside] ? [tcl::mathfunc::min {*}[lmap c $inside {expr {$c - $x0}}]] : 1e9}]
            if {$near > $reach} {
                lappend added [expr {$x0 + $inset}]
                lappend inside [expr {$x0 + $inset}]
            }
        }
        if {$high != [$core xMax]} {
            set near [expr {[llength $inside] ? [tcl::mathfunc::min {*}[lmap c $inside {expr {$x1 - $c}}]] : 1e9}]
            if {$near > $reach} {
                lappend added [expr {$x1 - $inset - ([llength $grid(row_end_nets)] > 1 ? $width + $spacing : 0)}]
            }
        }
    }
    set offsets {}
    foreach center [lsort -real $added] {
        lappend offsets [format %.3f [expr {$center - $width / 2 - double([$core xMin]) / $unit - $shift}]]
    }
    return $offsets
}

build_grid {}
if {[info exists grid(row_end_reach)]} {
    set offsets [row_end_offsets]
    puts "Grid: [llength $offsets] extra strap pairs at row ends, offsets $offsets"
    if {[llength $offsets]} {
        pdngen -ripup
        pdngen -reset
        build_grid $offsets
    }
}

# check each supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_utilization $stage_dir/utilization.rpt
save_stage grid
