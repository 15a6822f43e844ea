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

# Write, at each corner, the insertion delay of a clock at the register clock pins (least,
# mean and most) with its spread, the macros' clock pins against the registers' mean, and
# the timer's own skew. Clock gates are left out, as they are no sinks of the tree.
proc report_clock_tree {clock file} {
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
    }
    puts $out ""
    with_output_to_variable skew [list report_clock_skew -clocks $clock -digits 1]
    puts $out [string trim $skew]
    close $out
    set in [open $file]
    puts [string trim [read $in]]
    close $in
}
