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
