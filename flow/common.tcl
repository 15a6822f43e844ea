# Layout stage procedures

set level $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl

# Read the kit's views at the slow corner, then the design from a netlist or a database.
proc load_design {{netlist ""} {database ""}} {
    global kit level
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
        read_lef $lef
    }
    foreach lib [concat $kit(libs,slow) $kit(macro_libs)] {
        read_liberty $lib
    }
    if {$database ne ""} {
        read_db $database
    } else {
        read_verilog $netlist
        link_design $level
    }
}

# Read the functional constraints and the kit's wire values.
proc load_constraints {} {
    global kit
    set ::env(SIGNOFF_MODE) [expr {[info exists ::env(FLOW_SDC_MODE)] ? $::env(FLOW_SDC_MODE) : "flow"}]
    read_sdc $::env(SDC_FILE)
    source $kit(rc_script)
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

# Standard-cell and macro area of the block in um2.
proc cell_areas {} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Print and write the utilization of the core.
proc report_utilization {file} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    lassign [cell_areas] cells macros
    set text [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
        $core_area $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
    puts $text
    set out [open $file w]
    puts $out $text
    close $out
}

# Count cells by threshold flavour and flip-flops, and write the counts.
proc report_cells {file} {
    set counts [dict create L 0 R 0 SL 0 other 0]
    set flops 0
    set macros 0
    set total 0
    set hold_cells 0
    set hold_area 0.0
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set name [$master getName]
        incr total

        # count hold repair's cells, named hold* by the repair or delay cells
        if {[string match hold* [$inst getName]] || [string match HB* $name]} {
            incr hold_cells
            set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
        if {[$master isSequential] && ![string match ICG* $name]} {
            incr flops
        }
    }
    set out [open $file w]
    puts $out [format "cells %d (and %d macros), flip-flops %d" $total $macros $flops]
    puts $out [format "hold cells %d, %.1f um2" $hold_cells $hold_area]
    foreach {flavour label} {L LVT R RVT SL SLVT other other} {
        set count [dict get $counts $flavour]
        puts $out [format "%-5s %7d %5.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}
