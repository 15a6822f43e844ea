# Top layout stage procedures

set level hjp_top
set stage_dir $::env(STAGE_DIR)
set top_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_DIR)/kit.tcl
source $top_dir/settings.tcl

# Read the kit's views and the partitions' views at the slow corner, then the
# design. The partitions' views are inputs by path, so that a new abstract
# restarts the top.
proc load_design {{netlist ""} {database ""}} {
    global kit level
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
    foreach lib $kit(libs,slow) {
        read_liberty $lib
    }
    read_liberty $::env(PART_LIB)
    if {$database ne ""} {
        read_db $database
    } else {
        read_verilog $netlist
        link_design $level
    }
}

# Read the kit's views and the partition's at each named corner, then the
# database. The partition's Liberty files come by corner name.
proc load_top_corners {database corners} {
    global kit
    define_corners {*}$corners
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
    set part_libs [dict create slow $::env(PART_LIB) typical $::env(PART_LIB_TYPICAL) fast $::env(PART_LIB_FAST)]
    foreach corner $corners {
        foreach lib $kit(libs,$corner) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [dict get $part_libs $corner]
    }
    read_db $database
}

# Read the functional constraints and the wire values.
proc load_constraints {} {
    global kit grid
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) func
    }
    read_sdc $::env(SDC_FILE)
    source $kit(rc_script)
    set_layer_rc -layer M8 -resistance $grid(m8_resistance)
    set_layer_rc -layer M9 -resistance $grid(m9_resistance)
    set_dont_use $kit(dont_use_layout)
}

# Save the stage as a database and a DEF of the same name.
proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
    write_verilog $stage_dir/$name.v
    puts "Saved $stage_dir/$name.odb and $stage_dir/$name.def"
}

# Name of an instance without the escapes of the netlist reader.
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# Microns to database units and back.
proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc um {units} {
    expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Read the floorplan's named boxes, written by the floorplan stage.
proc read_areas {} {
    set file [open $::env(AREAS_FILE)]
    set areas {}
    foreach line [split [read $file] \n] {
        if {[llength $line] == 5} {
            dict set areas [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $areas
}

# Standard-cell area inside a box, in um2, counting each cell by its centre.
proc cell_area_in {box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set bbox [$inst getBBox]
        set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

# Print and write the standard-cell utilization of each named area.
proc report_utilization {file} {
    set out [open $file w]
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set text [format "standard cells %.1f um2" $total]
    puts $text
    puts $out $text
    dict for {name box} [read_areas] {
        if {![string match *utilization* $name]} continue
        lassign $box x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0)}]
        set used [cell_area_in $box]
        set text [format "%s %.1f um2 of %.1f um2, %.1f%%" [string map {_utilization ""} $name] $used $free [expr {100.0 * $used / $free}]]
        puts $text
        puts $out $text
    }
    close $out
}

# Clock insertion delay of the partition at its clock pin, from its Liberty
# view: the mean of min_clock_tree_path and max_clock_tree_path for a rising
# edge, interpolated at the pin's slew in ps.
proc partition_insertion {lib pin slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set open {\x7b}
    set close {\x7d}
    if {![regexp -indices "pin *\\(\"?$pin\"?\\) *$open" $text found]} {
        error "no pin $pin in $lib"
    }
    set pin_text [string range $text [lindex $found 1] end]
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type *: *$kind;\\s*cell_rise *\\((\\w+)\\) *$open\\s*values *\\(\"(\[^\"\]+)\""
        if {![regexp $pattern $pin_text -> template values]} {
            error "no $kind on $pin in $lib"
        }
        set pattern "lu_table_template *\\($template\\) *$open\[^$close\]*index_1 *\\(\"(\[^\"\]+)\""
        if {![regexp $pattern $text -> index]} {
            error "no template $template in $lib"
        }
        lappend delays [interpolate [split $index ,] [split $values ,] $slew]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Linear interpolation in a table of one index, held at its ends.
proc interpolate {index values at} {
    if {$at <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$at <= $x1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Count cells by kind and threshold flavour, and write the counts.
proc report_cells {file} {
    set counts [dict create cells 0 registers 0 clock 0 hold 0 taps 0 fill 0 partitions 0 L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts partitions
            continue
        }
        switch -- [$master getType] {
            CORE_WELLTAP - ENDCAP {
                dict incr counts taps
                continue
            }
            CORE_SPACER {
                dict incr counts fill
                continue
            }
        }
        if {[string match DECAP* $name] || [string match FILLER* $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        if {[$master isSequential] && ![string match ICG* $name]} {
            dict incr counts registers
        }
        if {[string match HB* $name]} {
            dict incr counts hold
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            dict incr counts clock
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [dict get $counts cells]
    set out [open $file w]
    puts $out [format "cells %d, registers %d, clock tree cells %d, hold cells (HB) %d" $total \
        [dict get $counts registers] [dict get $counts clock] [dict get $counts hold]]
    puts $out [format "partitions %d, taps %d, fill and decap %d" [dict get $counts partitions] \
        [dict get $counts taps] [dict get $counts fill]]
    foreach {flavour label} {L LVT R RVT SL SLVT} {
        set count [dict get $counts $flavour]
        puts $out [format "%-5s %7d %5.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $out
    set in [open $file]
    puts [string trim [read $in]]
    close $in
}
