# Timing across both levels

source $::env(FLOW_DIR)/kit.tcl
set scope $::env(FLAT_SCOPE)
set corner $::env(FLAT_CORNER)
set modes $::env(FLAT_MODES)
set checks $::env(FLAT_CHECKS)
set block $::env(FLAT_BLOCK)
set top $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
file mkdir $out
set start [clock seconds]

proc progress {text} {
    global start scope corner
    puts "flat $scope $corner: [expr {[clock seconds] - $start}] s, $text"
    flush stdout
}

proc input {name} {
    set path $::env($name)
    if {$path eq "" || ![file isfile $path]} {
        error "flat: $name names no file ($path)"
    }
    return $path
}

if {$scope ni {flat top partition}} {
    error "flat: unknown scope $scope"
}

# read the corner's cell views
# At the top alone the partition is the Liberty view that the top was built with.
set libs [concat $kit(libs,$corner) $kit(macro_libs)]
if {$scope eq "top"} {
    lappend libs [input FLAT_PART_LIB]
}
# The kit's clock gates give the clock's falling edge at GCLK a condition, ENA or SE,
# and the timer then drops their unconditional arc. Where case analysis holds SE at 1,
# as test_mode does in shift, no rising edge passes a gate, and the registers behind it
# would be left untimed and out of the mean clock arrival that the port budgets count
# from. The sessions read copies of the sequential views without that condition.
proc open_clock_gates {lib} {
    global out
    set in [open $lib]
    set text [read $in]
    close $in
    if {![regexp {cell \(ICG} $text]} {
        return $lib
    }
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {!$count} {
        error "flat: $lib holds clock gates, but none of their falling arcs has the condition that is taken out"
    }
    file mkdir $out/liberty
    set copy $out/liberty/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

set gates 0
foreach lib $libs {
    if {![file isfile $lib]} {
        error "flat: no Liberty file $lib"
    }
    if {[file extension $lib] eq ".lib"} {
        set view [open_clock_gates $lib]
        if {$view ne $lib} {
            incr gates
        }
        set lib $view
    }
    read_liberty $lib
}
if {!$gates} {
    error "flat: no Liberty file holds the clock gates"
}
progress "[llength $libs] Liberty files read, $gates with open clock gates"

# read and link the netlists
if {$scope eq "partition"} {
    set design $block
    read_verilog [input FLAT_PART_NETLIST]
} else {
    set design $top
    read_verilog [input FLAT_TOP_NETLIST]
    if {$scope eq "flat"} {
        read_verilog [input FLAT_PART_NETLIST]
    }
}
link_design $design
progress "$design linked"

# refuse cells without a timing view
# The kit's tap, fill and decap cells have no Liberty view and stay black boxes.
set physical {}
foreach cell [concat [list $kit(tap_cell)] $kit(fill_cells)] {
    lappend physical [regsub {_[A-Z]+$} $cell {_*}]
}
set unlinked {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $inst liberty_cell] ne "NULL"} {
        continue
    }
    set master [get_property $inst ref_name]
    set known 0
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            set known 1
            break
        }
    }
    if {!$known} {
        dict lappend unlinked $master [get_full_name $inst]
    }
}
if {[dict size $unlinked]} {
    dict for {master names} $unlinked {
        puts "flat: [llength $names] instances of $master have no timing view, [lindex $names 0] among them"
    }
    error "flat: unlinked instances of [join [dict keys $unlinked] {, }]"
}
progress "$leaves leaf instances, all with timing views"

# find the partitions and their orientation in the top's layout
set partitions {}
set orientation {}
if {$scope ne "partition"} {
    set partitions [lsort [lmap inst [get_cells -filter "ref_name == $block" *] {get_full_name $inst}]]
    if {![llength $partitions]} {
        error "flat: $top holds no instance of $block"
    }
    set orient_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set def [input FLAT_TOP_DEF]
    foreach line [split [exec grep -E " $block \\+ (PLACED|FIXED)" $def] \n] {
        if {[regexp {^\s*-\s+(\S+)\s+\S+\s+\+\s+\S+\s+\(\s*\S+\s+\S+\s*\)\s+(\S+)} $line -> name placed]} {
            dict set orientation $name [dict get $orient_names $placed]
        }
    }
    foreach inst $partitions {
        if {![dict exists $orientation $inst]} {
            error "flat: $inst is not placed in $def"
        }
        puts "flat: $inst in [dict get $orientation $inst]"
    }
}

# read the extracted wires, each partition copy under its own path
# A net that crosses a partition's edge is joined from both files at the
# partition's pin, which works on whole networks only, so the flat design
# reads them whole. A level alone reduces its nets as they are read, to the
# model that the delay calculator makes of them anyway, to save memory. A
# placement estimate is read whole, because the reduction drops its nets that
# carry a resistor from a node to itself.
if {$scope eq "partition"} {
    read_spef -reduce [input FLAT_PART_SPEF]
} elseif {$scope eq "top" && !$::env(FLAT_TOP_ESTIMATE)} {
    read_spef -reduce [input FLAT_TOP_SPEF]
} else {
    read_spef [input FLAT_TOP_SPEF]
    if {$scope eq "flat"} {
        set part_spef [input FLAT_PART_SPEF]
        foreach inst $partitions {
            read_spef -path $inst $part_spef
            progress "wires of $inst read"
        }
    }
}

# refuse nets without wires
# Only a driver that reaches no load (an unused input port) may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> missing
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {$missing > 1000} {
    error "flat: $missing drivers have no wires; a parasitics file does not match its netlist"
}
if {$partial} {
    error "flat: $partial drivers have wires to only some of their loads"
}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "flat: [llength $bare] drivers with loads have no wires, [lindex $bare 0] among them"
}
progress "wires annotated, $missing unloaded drivers without"

# read the constraints of each mode with the clock trees propagated
# Each mode gets its scene before its constraints, so that the port budgets
# count from the mean clock arrival of that mode.
if {$scope eq "partition"} {
    set sdc [input FLAT_PART_SDC]
} else {
    set sdc [input FLAT_TOP_SDC]
}
# The port budget helper records the ports that have a referenced input delay
# by port alone, and would refuse the next mode's budgets, so its record is
# cleared before each mode.
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs
    set ::env(SIGNOFF_MODE) $mode
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    read_sdc $sdc
    # The top leaves the paths into the partitions' bist_en pins untimed (its SDC, backed
    # by the bench check hjp_top_bist_static), and each partition times no path from its
    # bist_en port, which every mode holds constant. At the top these pins are block
    # pins; here they are hierarchical, which no -to can name, so the same paths are cut
    # through them.
    if {$scope eq "flat"} {
        set_false_path -through [get_pins {u_part*/bist_en}]
    }
    set_propagated_clock [all_clocks]
    progress "mode $mode constrained"
}

# mean clock arrival of each level's core_clk registers
# The ports' budgets count from the register nearest the mean arrival at all
# registers, and the top alone takes only its own. The mean of each level,
# midway between early and late arrival, shows how far apart the two lie.
if {$scope eq "flat"} {
    set means [open $out/clock_means.tsv w]
    puts $means "mode\tlevel\tregisters\tmean_ps"
    foreach mode $modes {
        set ::env(SIGNOFF_MODE) $mode
        set pins [lindex [::clock_arrival::measure core_clk] 1]
        if {![dict size $pins]} {
            error "flat: no core_clk register has a clock arrival in $mode"
        }
        set sums {}
        dict for {pin corners} $pins {
            set level top
            regexp {^(u_part\d+)/} [get_full_name $pin] -> level
            dict for {scene time} $corners {
                if {$scene ne $mode} continue
                dict lappend sums $level [expr {$time * 1e12}]
                dict lappend sums all [expr {$time * 1e12}]
            }
        }
        set text {}
        foreach level [lsort [dict keys $sums]] {
            set times [dict get $sums $level]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $means [format "%s\t%s\t%d\t%.1f" $mode $level [llength $times] $mean]
            lappend text [format "%s %.1f" $level $mean]
        }
        progress "$mode mean clock arrival (ps): [join $text {, }]"
    }
    close $means
}

# sort the endpoints by level
set part_cells {}
if {$scope eq "flat"} {
    foreach inst $partitions {
        dict set part_cells "$inst [dict get $orientation $inst]" [get_cells $inst/*]
    }
}
set edge_pins {}
foreach inst $partitions {
    foreach pin [get_pins $inst/*] {
        if {[get_full_name $pin] ne "$inst/core_clk"} {
            dict lappend edge_pins [dict get $orientation $inst] $pin
        }
    }
}
if {$scope ne "partition"} {
    set top_ends [concat [get_cells -filter "ref_name != $block" *] [all_outputs]]
}

proc worst {mode delay args} {
    set ends [find_timing_paths -scenes $mode -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set slacks [lmap end $ends {get_property $end slack}]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# time every mode
set results [open $out/results.tsv w]
puts $results "scope\tcorner\tmode\tcheck\tclass\tslack\ttns"
proc record {mode check class slack {tns ""}} {
    global results scope corner
    if {$slack ne ""} {
        set slack [format %.1f $slack]
    }
    if {$tns ne ""} {
        set tns [format %.1f $tns]
    }
    puts $results "$scope\t$corner\t$mode\t$check\t$class\t$slack\t$tns"
    flush $results
}

foreach mode $modes {
    foreach check $checks {
        set delay [dict get {setup max hold min} $check]
        set prefix $out/${mode}_$check

        # whole design
        set slack [worst_slack -scene $mode -$delay]
        set tns [total_negative_slack -scene $mode -$delay]
        record $mode $check all $slack $tns
        report_checks -scenes $mode -path_delay $delay -group_path_count 30 -endpoint_path_count 1 \
            -format end > $prefix.ends.rpt
        report_checks -scenes $mode -path_delay $delay -group_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 > $prefix.worst.rpt
        progress [format "%s %s worst %.1f ps, total %.1f ps" $mode $check $slack $tns]

        # endpoints of each level
        if {$scope ne "partition"} {
            record $mode $check top [worst $mode $delay -to $top_ends]
        }
        dict for {inst cells} $part_cells {
            record $mode $check $inst [worst $mode $delay -to $cells]
        }

        # paths across a partition's edge, by orientation
        dict for {orient pins} $edge_pins {
            set slack [worst $mode $delay -through $pins]
            record $mode $check edge_$orient $slack
            report_checks -scenes $mode -path_delay $delay -through $pins -group_path_count $path_count \
                -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $prefix.edge_$orient.rpt
            if {$slack ne ""} {
                progress [format "%s %s across the %s edges %.1f ps" $mode $check $orient $slack]
            }
        }
    }
}
close $results
progress "results in $out/results.tsv"

# measure the partition port budgets from the top's side
# Each partition pin's arrival and slack are taken against the mean clock arrival at the
# partition's registers, which is the arrival at its clock pin plus the partition's own
# mean insertion at this corner (FLAT_PART_MEAN, from its clock report).
if {$scope eq "top" && [info exists ::env(FLAT_PART_MEAN)] && $::env(FLAT_PART_MEAN) ne ""} {
    set insertion $::env(FLAT_PART_MEAN)
    set mode [lindex $modes 0]
    set period [get_property [lindex [all_clocks] 0] period]
    set budgets [open $out/budgets.tsv w]
    puts $budgets "instance\torientation\tpin\tdirection\tmean\tarrival_min\tarrival_max\tslack_min\tslack_max\tbudget_min\tbudget_max"
    foreach inst $partitions {
        set clock_pin [get_pins $inst/core_clk]
        set clock_early [get_property $clock_pin arrival_min_rise]
        set clock_late [get_property $clock_pin arrival_max_rise]
        set mean [expr {($clock_early + $clock_late) / 2 + $insertion}]
        foreach pin [get_pins $inst/*] {
            set name [get_property $pin lib_pin_name]
            if {$name eq "core_clk"} continue
            set direction [get_property $pin direction]
            set values {}
            foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall slack_min slack_max} {
                set value [get_property $pin $property]
                dict set values $property [expr {$value eq "" || abs($value) > 1e9 ? "" : $value}]
            }
            set early [lmap key {arrival_min_rise arrival_min_fall} {
                expr {[dict get $values $key] eq "" ? [continue] : [dict get $values $key]}
            }]
            set late [lmap key {arrival_max_rise arrival_max_fall} {
                expr {[dict get $values $key] eq "" ? [continue] : [dict get $values $key]}
            }]
            if {![llength $early] || ![llength $late]} {
                puts $budgets "$inst\t[dict get $orientation $inst]\t$name\t$direction\t[format %.1f $mean]\t\t\t\t\t\t"
                continue
            }
            set early [tcl::mathfunc::min {*}$early]
            set late [tcl::mathfunc::max {*}$late]
            set hold_slack [dict get $values slack_min]
            set setup_slack [dict get $values slack_max]
            if {$direction eq "input"} {
                set budget_min [expr {$early - $mean}]
                set budget_max [expr {$late - $mean}]
            } else {
                set budget_min [expr {$hold_slack eq "" ? "" : $hold_slack - ($early - $mean)}]
                set budget_max [expr {$setup_slack eq "" ? "" : $period - ($late - $mean) - $setup_slack}]
            }
            set row [list $inst [dict get $orientation $inst] $name $direction]
            foreach value [list $mean $early $late $hold_slack $setup_slack $budget_min $budget_max] {
                lappend row [expr {$value eq "" ? "" : [format %.1f $value]}]
            }
            puts $budgets [join $row \t]
        }
    }
    close $budgets
    progress "port budgets of $mode in $out/budgets.tsv"
}
