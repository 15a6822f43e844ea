# Flat timing against each level's own

lassign $argv dir corners modes
set checks [dict create {*}[join [lmap pair [lrange $argv 3 end] {split $pair =}]]]

# read the sessions' results
set slack {}
set tns {}
foreach corner $corners {
    foreach mode $modes {
        foreach scope {flat top partition} {
            set path $dir/${scope}_${corner}_$mode/results.tsv
            if {![file isfile $path]} {
                puts "flat: no results of the $scope session at $corner in $mode ($path)"
                exit 1
            }
            set file [open $path]
            gets $file
            while {[gets $file line] >= 0} {
                lassign [split $line \t] - - - check class value total
                dict set slack $scope $corner $mode $check $class $value
                dict set tns $scope $corner $mode $check $class $total
            }
            close $file
        }
    }
}

proc value {scope corner mode check class} {
    global slack
    if {![dict exists $slack $scope $corner $mode $check $class]} {
        puts "flat: the $scope session at $corner has no $check result of $class in $mode"
        exit 1
    }
    dict get $slack $scope $corner $mode $check $class
}

proc lower {args} {
    set values [lsearch -all -inline -not -exact $args ""]
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::min {*}$values
}

proc difference {flat level} {
    if {$flat eq "" || $level eq ""} {
        return ""
    }
    format %+.1f [expr {$flat - $level}]
}

# pair each flat result with the level's own
# Paths that end in a partition compare with the partition alone, paths that
# end in the top or cross an edge with the top on the partition's Liberty view.
set rows {}
foreach corner $corners {
    foreach mode $modes {
        foreach check [dict get $checks $corner] {
            set classes [dict keys [dict get $slack flat $corner $mode $check]]
            set level_all [lower [value top $corner $mode $check all] [value partition $corner $mode $check all]]
            lappend rows [list $corner $mode $check "whole design" [value flat $corner $mode $check all] $level_all]
            lappend rows [list $corner $mode $check "top endpoints" [value flat $corner $mode $check top] \
                [value top $corner $mode $check top]]
            foreach class [lsort [lsearch -all -inline $classes u_*]] {
                lappend rows [list $corner $mode $check "$class endpoints" [value flat $corner $mode $check $class] \
                    [value partition $corner $mode $check all]]
            }
            foreach class [lsort -decreasing [lsearch -all -inline $classes edge_*]] {
                set orient [string range $class 5 end]
                lappend rows [list $corner $mode $check "across $orient edges" [value flat $corner $mode $check $class] \
                    [value top $corner $mode $check $class]]
            }
        }
    }
}

# write the table
set report [open $dir/flat_timing.rpt w]
set format "%-6s %-6s %-6s %-26s %10s %10s %10s"
puts $report "Worst slack in ps, flat against each level alone"
puts $report ""
puts $report [format $format corner mode check paths flat level difference]
foreach row $rows {
    lassign $row corner mode check class flat level
    puts $report [format $format $corner $mode $check $class $flat $level [difference $flat $level]]
}
puts $report ""

# summarize each mode and corner
puts $report "Whole design by mode and corner, worst slack in ps"
puts $report ""
foreach corner $corners {
    foreach mode $modes {
        set parts {}
        foreach check [dict get $checks $corner] {
            set flat [value flat $corner $mode $check all]
            set top [value top $corner $mode $check all]
            set partition [value partition $corner $mode $check all]
            set total [dict get $tns flat $corner $mode $check all]
            lappend parts [format "%s %.1f (top alone %.1f, partition alone %.1f, flat TNS %.1f)" \
                $check $flat $top $partition $total]
        }
        set line "flat $corner $mode: [join $parts {, }]"
        puts $line
        puts $report $line
    }
}
close $report
puts "flat: table in $dir/flat_timing.rpt"
