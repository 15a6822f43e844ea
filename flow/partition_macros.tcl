# Partition macro arrangement

# Find macros by master and index.
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [plain_name $inst] -> index]} {
            error "floorplan: $master_name instance [plain_name $inst] does not match $pattern"
        }
        dict set found $index $inst
    }
    return $found
}

# Width and height of a macro master in um.
proc macro_size {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

# Place a macro, then move it back into the core where snapping its pins onto the
# tracks has pushed it over the core's north or east edge.
proc place_in_core {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
    set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
    if {$over_x || $over_y} {
        set step 0.048
        set x [expr {$x - $step * ceil(double($over_x) / $unit / $step)}]
        set y [expr {$y - $step * ceil(double($over_y) / $unit / $step)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
}

# Choose the core for the partition's macros.
# Across the partition stand eight banks with their channels, the gap to the pool, the two
# pool columns with their channel, and the spine strip. The core is made wider than the
# aspect ratio asks where that row does not fit, and what is left over widens the strip
# and the bank channels.
proc size_core {core_area site_width row_height} {
    global floorplan arrangement
    set banks [find_macros $floorplan(bank_master) $floorplan(bank_pattern)]
    set pool [find_macros $floorplan(pool_master) $floorplan(pool_pattern)]
    if {[dict size $banks] != 16 || [dict size $pool] != 6} {
        error "floorplan: found [dict size $banks] banks and [dict size $pool] pool macros, expected 16 and 6"
    }
    lassign [macro_size [dict get $banks 0]] bank_width bank_height
    lassign [macro_size [dict get $pool 0]] pool_width pool_height
    set across [expr {8 * $bank_width + 4 * $floorplan(bank_channel) + 3 * $floorplan(bank_pair_gap) \
        + $floorplan(pool_bank_gap) + 2 * $pool_width + $floorplan(pool_channel) + $floorplan(strip_width)}]
    set width [expr {max(sqrt($core_area * $floorplan(aspect)), $across)}]
    set width [expr {$site_width * ceil($width / $site_width)}]
    set height [expr {$row_height * round($core_area / $width / $row_height)}]
    set spare [expr {$width - $across}]
    set arrangement(strip) [expr {$floorplan(strip_width) + $floorplan(strip_share) * $spare}]
    set arrangement(channel) [expr {$floorplan(bank_channel) + (1 - $floorplan(strip_share)) * $spare / 4}]
    set band [expr {$height - 2 * $bank_height}]
    puts [format "Floorplan: bank channels %.2f um, band %.2f um, pool channel %.2f um, strip %.2f um" \
        $arrangement(channel) $band $floorplan(pool_channel) $arrangement(strip)]
    if {$band < $floorplan(band_min)} {
        error [format "floorplan: a band of %.2f um between the bank rows, under the %.2f um minimum" $band $floorplan(band_min)]
    }
    list $width $height
}

# Place the pool and the banks in the core.
proc place_macros {core_x0 core_y0 core_x1 core_y1} {
    global floorplan arrangement
    set banks [find_macros $floorplan(bank_master) $floorplan(bank_pattern)]
    set pool [find_macros $floorplan(pool_master) $floorplan(pool_pattern)]
    lassign [macro_size [dict get $banks 0]] bank_width bank_height
    lassign [macro_size [dict get $pool 0]] pool_width pool_height

    # place the pool beside the spine strip
    # The macros' pins are on their west edge in R0. The west column is mirrored, so both
    # columns face the issue logic in the channel between them.
    set pool_east_x [expr {$core_x1 - $arrangement(strip) - $pool_width}]
    set pool_west_x [expr {$pool_east_x - $floorplan(pool_channel) - $pool_width}]
    set column_height [expr {3 * $pool_height + 2 * $floorplan(pool_gap)}]
    set pool_y0 [expr {($core_y0 + $core_y1 - $column_height) / 2}]
    foreach {column x orientation} [list $floorplan(pool_west) $pool_west_x MY $floorplan(pool_east) $pool_east_x R0] {
        set y $pool_y0
        foreach index $column {
            place_in_core [dict get $pool $index] $x $y $orientation
            set y [expr {$y + $pool_height + $floorplan(pool_gap)}]
        }
    }

    # thin out the cells at the south mouth of the pool channel
    # Every pool macro's pins face the channel, and wires into its south end crowd the
    # mouth, so global placement keeps cells out of it. The blockage is soft, because the
    # row-end cells beside the macros stand in it.
    set mouth_x0 [expr {$pool_west_x + $pool_width}]
    set mouth_y0 [expr {$pool_y0 - $floorplan(pool_mouth_below)}]
    set mouth_y1 [expr {$pool_y0 + $floorplan(pool_mouth_above)}]
    create_blockage -region [list $mouth_x0 $mouth_y0 $pool_east_x $mouth_y1] -soft

    # place the banks in pairs facing shared channels
    # South banks keep R0, so their address and control pins (top of the pin edge) face
    # the band; north banks are flipped in y for the same reason.
    foreach {row y west_orientation east_orientation} [list \
            $floorplan(south_banks) $core_y0 MY R0 \
            $floorplan(north_banks) [expr {$core_y1 - $bank_height}] R180 MX] {
        set x $core_x0
        foreach {west east} $row {
            place_in_core [dict get $banks $west] $x $y $west_orientation
            set x [expr {$x + $bank_width + $arrangement(channel)}]
            place_in_core [dict get $banks $east] $x $y $east_orientation
            set x [expr {$x + $bank_width + $floorplan(bank_pair_gap)}]
        }
    }
    foreach inst [concat [dict values $banks] [dict values $pool]] {
        $inst setPlacementStatus FIRM
    }
}
