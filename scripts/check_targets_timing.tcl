# Bank path slack check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $root/flow/hjp_partition.tcl
set margin 30.0

set failed 0
proc verdict {name ok text limit} {
    global failed
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text ($limit)"
    }
}

# check the inputs
foreach variable {CHECK_DB CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        set name [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : "no file"}]
        puts "FAIL timing/inputs: $variable names $name, which cannot be read (a readable file)"
        exit 1
    }
}

# read the kit and the macros at the slow corner
# The macros have typical views only, and serve every corner as in the flow.
puts "Checking the bank paths of $::env(CHECK_DB) in func at the slow corner"
define_corners slow
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $kit(libs,slow) $kit(macro_libs)] {
    read_liberty -corner slow $lib
}

# read the routed design
# The layout tool's own databases do not load here, so a DEF is the usual input.
set reader [expr {[file extension $::env(CHECK_DB)] eq ".odb" ? "read_db" : "read_def"}]
if {[catch {$reader $::env(CHECK_DB)} message]} {
    puts "FAIL timing/inputs: $::env(CHECK_DB) cannot be read, $message (a routed design)"
    exit 1
}

# read the constraints against the built tree, then the extracted wires
# The SDC sets its loads before the parasitics are read, because a load set later
# is timed without them.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "FAIL timing/inputs: $::env(CHECK_SDC) cannot be read, $message (constraints in mode func)"
    exit 1
}
set_propagated_clock [all_clocks]
if {[catch {read_spef -corner slow $::env(CHECK_SPEF)} message]} {
    puts "FAIL timing/inputs: $::env(CHECK_SPEF) cannot be read, $message (parasitics of this design)"
    exit 1
}
puts "Checking read [llength [get_cells *]] instances and their parasitics"

# check that the parasitics belong to this design
# Nets without parasitics would be timed as ideal wires, and the slack would look better.
# An unused output (the CON pin of an adder, say) drives a net with no load and is passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts [lmap {match count} [regexp -all -inline {Found (\d+)} $annotation] {set count}]
set loaded ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet [list $name]]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {![llength $pin] || [llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        set loaded $name
        break
    }
}
set summary "[tcl::mathop::+ 0 {*}$counts] drivers without parasitics"
if {[llength $counts] == 0 || $loaded ne ""} {
    puts "FAIL timing/inputs: $summary, such as $loaded, which has loads (every loaded net annotated from $::env(CHECK_SPEF))"
    exit 1
}
set summary "$summary, none with a load"
puts "Checking parasitics: $summary"

# Worst setup slack by endpoint of the paths that match, as a dict of endpoint to slack in ps.
# The start of the worst path of all is kept in worst_start.
proc endpoint_slacks {args} {
    global worst_start
    set slacks {}
    set worst_start ""
    set worst ""
    foreach path_end [find_timing_paths -path_delay max {*}$args -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_start [get_full_name [get_property $path_end startpoint]]
        }
    }
    return $slacks
}

# Bank index of an instance or pin name.
proc bank_of {name} {
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        return $bank
    }
    return ""
}

# Print one item from the endpoint slacks, with each bank's worst. Every bank must be
# reached, and so must the expected number of endpoints where it is known.
proc judge {item slacks expected what} {
    global margin worst_start
    set count [dict size $slacks]
    set goal [expr {$expected eq "" ? "every bank" : "$expected endpoints"}]
    if {$count == 0} {
        verdict $item 0 "no path found to $what" [format "at least %+.0f ps on %s" $margin $goal]
        return
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set short 0
    set banks {}
    dict for {pin slack} $slacks {
        if {$slack < $margin} {
            incr short
        }
        set bank [bank_of $pin]
        if {![dict exists $banks $bank] || $slack < [dict get $banks $bank]} {
            dict set banks $bank $slack
        }
    }
    set per_bank [lmap bank [lsort -dictionary [dict keys $banks]] {format "%s:%+.1f" $bank [dict get $banks $bank]}]
    puts "Checking $item by bank (ps): $per_bank"
    set worst_end [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
    puts "Checking $item worst path: from $worst_start to $worst_end"
    set complete [expr {[dict size $banks] == 16 && ![dict exists $banks ""] && ($expected eq "" || $count == $expected)}]
    set text [format "worst %+.1f ps over %d %s in %d banks, %d under %.0f ps" $worst $count $what [dict size $banks] $short $margin]
    verdict $item [expr {$complete && $short == 0}] $text [format "at least %+.0f ps on %s of 16 banks" $margin $goal]
}

# check the crossbar-to-SRAM paths into each bank's request pins
set banks [get_cells -filter "ref_name == $floorplan(bank_master)" *]
set request_pins {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if {[regexp {/(addr_in\[\d+\]|ce_in|we_in)$} [get_full_name $pin]]} {
        lappend request_pins $pin
    }
}
puts "Checking [llength $banks] banks with [llength $request_pins] request pins"
if {[llength $banks] != 16} {
    verdict timing/banks 0 "[llength $banks] $floorplan(bank_master) instances" "16 banks"
}
set requests [endpoint_slacks -to $request_pins]
judge timing/crossbar_to_sram $requests [llength $request_pins] "request pins"

# check the read-to-compare paths into each bank's result registers
set results [get_cells -quiet $place(result_registers)]
set result_data [lmap pin [get_pins -quiet -of_objects $results -filter "direction == input"] {
    expr {[regexp {/D$} [get_full_name $pin]] ? $pin : [continue]}
}]
puts "Checking [llength $results] bank result registers"
set reads [endpoint_slacks -from $banks -to $result_data]
judge timing/read_to_compare $reads "" "result register inputs"

puts "timing: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed ? 1 : 0}]
