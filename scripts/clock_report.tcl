# Clock tree skew and insertion delay

# Latency of a clock's rising edge at a pin and corner, midway between early and late, or an
# empty string where the edge does not reach it.
proc clock_latency_at {pin clock corner} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Register clock pins (macros left out) of the registers that a data input port reaches,
# or that reach an output port, through logic alone. Clock ports and the ports that match
# the given patterns (scan and test controls, which the functional modes hold or leave
# out) are not followed.
proc port_register_clock_pins {clock skip} {
    set clock_sources [lmap source [get_property $clock sources] {get_full_name $source}]
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[lsearch -exact $clock_sources $name] >= 0} continue
        if {[llength [lmap pattern $skip {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[llength [lmap pattern $skip {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        lappend outputs $port
    }
    set cells {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
            if {![get_property $pin is_port]} {
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {![get_property $pin is_port]} {
                dict set cells [get_full_name [$pin instance]] 1
            }
        }
    }
    set pins {}
    foreach name [dict keys $cells] {
        if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} continue
        lappend pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    }
    return $pins
}

# Write, at each corner, the insertion delay of a clock at the register clock pins (least,
# mean and most) with its spread, the macros' clock pins against the registers' mean, and
# the timer's own skew, and the port registers' largest distance from their own mean (the
# port skew). Clock gates are left out, as they are no sinks of the tree.
proc report_clock_tree {clock file {port_skip {scan_* test_mode bist_en}}} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    set port_pins [port_register_clock_pins [get_clocks $clock] $port_skip]
    set port_lines {}
    set out [open $file w]
    puts $out [format "%-6s %9s %9s %9s %9s %9s  %s" corner registers least mean most spread "macros from mean (least, most)"]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set times {}
        foreach pin $registers {
            set time [clock_latency_at $pin $clock $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            puts $out "$corner: no register is reached by the rising edge of $clock"
            continue
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offsets {}
        foreach pin $macros {
            set time [clock_latency_at $pin $clock $corner]
            if {$time ne ""} {
                lappend offsets [expr {$time - $mean}]
            }
        }
        set macro_text "none"
        if {[llength $offsets]} {
            set macro_text [format "%d pins, %.1f to %.1f ps" [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        puts $out [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f  %s" $corner [llength $times] \
            $least $mean $most [expr {$most - $least}] $macro_text]
        set port_times {}
        foreach pin $port_pins {
            set time [clock_latency_at $pin $clock $corner]
            if {$time ne ""} {
                lappend port_times [list [get_full_name $pin] $time]
            }
        }
        if {[llength $port_times]} {
            set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_times {lindex $entry 1}]] / [llength $port_times]}]
            set worst ""
            set worst_gap 0
            foreach entry $port_times {
                set gap [expr {[lindex $entry 1] - $port_mean}]
                if {$worst eq "" || abs($gap) > abs($worst_gap)} {
                    set worst [lindex $entry 0]
                    set worst_gap $gap
                }
            }
            lappend port_lines [format "%-6s %9d %9.1f %+9.1f  %s" $corner [llength $port_times] $port_mean $worst_gap $worst]
        } else {
            lappend port_lines "$corner: no port register is reached by the rising edge of $clock"
        }
    }
    puts $out ""
    puts $out [format "%-6s %9s %9s %9s  %s" corner "port regs" mean "port skew" "farthest from the mean"]
    foreach line $port_lines {
        puts $out $line
    }
    puts $out ""
    with_output_to_variable skew [list report_clock_skew -clocks $clock -digits 1]
    puts $out [string trim $skew]
    close $out
    set in [open $file]
    puts [string trim [read $in]]
    close $in
}
