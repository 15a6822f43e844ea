# Pin placement by edge

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# collect the signal ports by bus
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}

# Bits of a bus in rising order, or the port itself, optionally from first to last.
proc bus_bits {buses base {first ""} {last ""}} {
    if {![dict exists $buses $base]} {
        error "pins: the design has no port $base"
    }
    set indices [lsort -integer [dict get $buses $base]]
    if {![llength $indices]} {
        return [list $base]
    }
    if {$first ne ""} {
        set indices [lmap index $indices {expr {$index >= $first && $index <= $last ? $index : [continue]}}]
    }
    lmap index $indices {string cat $base "\[" $index "\]"}
}

# Ports of an edge in order, from its south or west end.
proc edge_order {buses groups} {
    set order {}
    foreach group $groups {
        if {[lindex $group 2] eq "interleave"} {
            lassign $group first_bus second_bus - low high
            set first_bits [bus_bits $buses $first_bus $low $high]
            set second_bits [bus_bits $buses $second_bus $low $high]
            if {[llength $first_bits] != [llength $second_bits]} {
                error "pins: $first_bus and $second_bus differ in width"
            }
            foreach a $first_bits b $second_bits {
                lappend order $a $b
            }
        } else {
            foreach bus $group {
                lappend order {*}[bus_bits $buses $bus]
            }
        }
    }
    return $order
}

# check that the edges name every signal port once
set named {}
foreach edge $pins(edges) {
    lappend named {*}[edge_order $buses $pins(order,$edge)]
}
set all [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[llength [lsort -unique $named]] != [llength $named]} {
    error "pins: the pin order names a port twice"
}
if {[lsort $named] ne [lsort $all]} {
    error "pins: the pin order does not name every signal port"
}

# place each edge
# Pins take every pins(step)-th track of the edge's layers. Tracks within reach of a
# power strap on the same layer are left out, since the straps run to the die edge; a
# strap's offset names the centre of the first strap of each pair.
foreach edge $pins(edges) {
    set order [edge_order $buses $pins(order,$edge)]
    set upright [expr {$edge in {north south}}]
    set low [expr {$upright ? [$core xMin] : [$core yMin]}]
    set high [expr {$upright ? [$core xMax] : [$core yMax]}]
    set slots {}
    foreach layer_name $pins(layers,$edge) {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set track_grid [$block findTrackGrid $layer]
        set strap ""
        foreach entry $grid(straps) {
            if {[lindex $entry 0] eq $layer_name} {
                set strap $entry
            }
        }
        set count 0
        foreach track_place [expr {$upright ? [$track_grid getGridX] : [$track_grid getGridY]}] {
            if {$track_place < $low || $track_place > $high} continue
            if {[incr count] % $pins(step)} continue
            if {$strap ne ""} {
                lassign $strap - width spacing pitch offset
                set phase [expr {($track_place - $low) / double($unit) - $offset + $width / 2}]
                set phase [expr {$phase - $pitch * floor($phase / $pitch)}]
                set strap_end [expr {2 * $width + $spacing}]
                if {$phase > $pitch - $pins(strap_clearance) || $phase < $strap_end + $pins(strap_clearance)} continue
            }
            lappend slots [list $track_place $layer_name]
        }
    }
    set slots [lsort -integer -index 0 $slots]
    set total [llength $order]
    if {[llength $slots] < $total} {
        error "pins: $total pins but only [llength $slots] places on the $edge edge"
    }

    # spread the pins evenly over the places
    set side [dict get [list east [$die xMax] west [$die xMin] north [$die yMax] south [$die yMin]] $edge]
    for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $total)}]] track_place layer_name
        set along [expr {double($track_place) / $unit}]
        set across [expr {double($side) / $unit}]
        set location [expr {$upright ? [list $along $across] : [list $across $along]}]
        place_pin -pin_name [lindex $order $i] -layer $layer_name -location $location -force_to_die_boundary
    }
    puts "Pins: $total pins on [llength $slots] places of the $edge edge"
}
