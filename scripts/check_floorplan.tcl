# Floorplan and scan target check

set level $::env(CHECK_DESIGN)
set def_file $::env(CHECK_DEF)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
source $root/flow/$level.tcl

# targets of the specification by level
# Utilization is held to the target within the tolerance, in points of percent.
# The placed design lacks the clock tree and hold cells, which the floorplan sizes for, so
# it is held within three points; the target check holds the final layout within one.
set targets(hjp_partition) {utilization 62.0 tolerance 3.0 chains 18 chain_max 1600 edge east}
set targets(hjp_top) {utilization 0 tolerance 100 chains 10 chain_max 1600 edge none}
set target $targets($level)

# top routing layer from the locked limits
set limits_file $root/signoff/$level.limits.toml
if {![file exists $limits_file]} {
    puts "FAIL limits: $limits_file is missing"
    exit 1
}
set handle [open $limits_file]
set top_layer ""
set section ""
foreach line [split [read $handle] \n] {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer]} break
}
close $handle
if {$top_layer eq ""} {
    puts "FAIL limits: no \[routing\] top_layer in $limits_file"
    exit 1
}

set passed 0
set failed 0
proc verdict {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

# read the design
puts "Checking $def_file against the targets of $level"
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    expr {double($value) / $::unit}
}
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return 99
    }
    return $number
}

# check the flow's settings
verdict settings/utilization [expr {abs(100 * $floorplan(utilization) - [dict get $target utilization]) < 0.01}] \
    "the floorplan sizes the core for [expr {100 * $floorplan(utilization)}]%"
verdict settings/chains [expr {$scan(chains) == [dict get $target chains]}] \
    "the flow stitches $scan(chains) chains"
verdict settings/chain_max [expr {$scan(max_length) <= [dict get $target chain_max]}] \
    "the flow allows chains of $scan(max_length)"
verdict settings/routing [expr {[layer_number $routing(max_layer)] <= [layer_number $top_layer]}] \
    "the flow routes up to $routing(max_layer), the limit is $top_layer"
set pin_layers_ok 1
set pin_layers {}
foreach edge $pins(edges) {
    foreach layer $pins(layers,$edge) {
        lappend pin_layers $layer
        if {[layer_number $layer] > [layer_number $top_layer]} {
            set pin_layers_ok 0
        }
    }
}
verdict settings/pin_layers $pin_layers_ok "pins go on [lsort -unique $pin_layers]"
if {[dict get $target edge] ne "none"} {
    verdict settings/pin_edge [expr {$pins(edges) eq [list [dict get $target edge]]}] \
        "the flow puts pins on the $pins(edges) edge, the spine edge is [dict get $target edge]"
}

# check utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100 * $cells / $core_area}]
set goal [dict get $target utilization]
set tolerance [dict get $target tolerance]
verdict utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "%.2f%% of a %.1f um2 core, target %.1f%% within %.1f points" $utilization $core_area $goal $tolerance]

# check pin sides and layers
set edge [dict get $target edge]
set off_edge {}
set high_pins {}
set vertical_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
        incr signal_pins
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[layer_number [$layer getName]] > [layer_number $top_layer]} {
                lappend high_pins [$bterm getName]
            }
            if {$supply} continue
            if {[$layer getDirection] ne "HORIZONTAL" && $edge in {east west}} {
                lappend vertical_pins [$bterm getName]
            }
            set on_edge [dict get {east 0 west 0 none 1} $edge]
            if {$edge eq "east" && [$box xMax] == [$die xMax]} {
                set on_edge 1
            }
            if {$edge eq "west" && [$box xMin] == [$die xMin]} {
                set on_edge 1
            }
            if {!$on_edge} {
                lappend off_edge [$bterm getName]
            }
        }
    }
}
verdict pins/edge [expr {![llength $off_edge]}] \
    "[llength $off_edge] of $signal_pins signal pins off the $edge edge [lrange $off_edge 0 4]"
verdict pins/layers [expr {![llength $vertical_pins]}] \
    "[llength $vertical_pins] signal pins on vertical layers [lrange $vertical_pins 0 4]"
verdict pins/top_layer [expr {![llength $high_pins]}] \
    "[llength $high_pins] pins above $top_layer [lrange [lsort -unique $high_pins] 0 4]"

# check the interleaving of rin_ and rout_ bits
set order {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(rin|rout)_data\[(\d+)\]$} [$bterm getName] -> side bit]} {
        set box [$bterm getBBox]
        lappend order [list [expr {[$box yMin] + [$box yMax]}] $side $bit]
    }
}
set expected {}
set bits [expr {[llength $order] / 2}]
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend expected "rin $bit" "rout $bit"
}
set found [lmap pin [lsort -integer -index 0 $order] {lrange $pin 1 2}]
verdict pins/interleave [expr {$bits > 0 && $found eq $expected}] \
    "$bits rin_data and rout_data pairs in bit order from the south end"

# check macros
# A bank's pins are on its west edge in R0 and MX and on its east edge in MY and R180.
# Each bank must face its partner across a channel, with its address pins towards the band.
proc pin_box {inst pin} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin} {
            return [$iterm getBBox]
        }
    }
    error "no pin $pin on [$inst getName]"
}
set macro_faults {}
set banks {}
set pool {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[regexp $floorplan(bank_pattern) $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp $floorplan(pool_pattern) $name -> index]} {
        dict set pool $index $inst
    }
}
proc pin_side {inst} {
    set pin [pin_box $inst clk]
    set box [$inst getBBox]
    expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}
}
set band_low 0
set band_high [$core yMax]
dict for {index inst} $banks {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set side [pin_side $inst]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set address [pin_box $inst "addr_in\[0\]"]
    set south [expr {$index in $floorplan(south_banks)}]
    if {$south != ($middle < ([$core yMin] + [$core yMax]) / 2)} {
        lappend macro_faults "bank $index is in the wrong row"
    }
    if {$south != ([$address yMin] > $middle)} {
        lappend macro_faults "bank $index has its address pins away from the band ([$inst getOrient])"
    }
    set partner ""
    dict for {other other_inst} $banks {
        if {$other == $index} continue
        set other_box [$other_inst getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {$side eq "east" && [$other_box xMin] > [$box xMax] && [pin_side $other_inst] eq "west"} {
            if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
                set partner $other_inst
            }
        }
        if {$side eq "west" && [$other_box xMax] < [$box xMin] && [pin_side $other_inst] eq "east"} {
            if {$partner eq "" || [$other_box xMax] > [[$partner getBBox] xMax]} {
                set partner $other_inst
            }
        }
    }
    if {$partner eq ""} {
        lappend macro_faults "bank $index ($name) faces no partner across a channel"
        continue
    }
    set gap [expr {$side eq "east" ? [[$partner getBBox] xMin] - [$box xMax] : [$box xMin] - [[$partner getBBox] xMax]}]
    if {[um $gap] < $floorplan(bank_channel) - 0.01} {
        lappend macro_faults [format "bank %s faces its partner across %.2f um, under %.2f" $index [um $gap] $floorplan(bank_channel)]
    }
    # no macro may stand in the shared channel
    foreach other $macros {
        set other_box [$other getBBox]
        set low [expr {$side eq "east" ? [$box xMax] : [[$partner getBBox] xMax]}]
        set high [expr {$side eq "east" ? [[$partner getBBox] xMin] : [$box xMin]}]
        if {[$other_box xMax] > $low && [$other_box xMin] < $high && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "a macro stands in the channel of bank $index"
        }
    }
}
dict for {index inst} $pool {
    set side [pin_side $inst]
    set west [expr {$index in $floorplan(pool_west)}]
    if {$west != ($side eq "east")} {
        lappend macro_faults "pool macro $index has its pins on its $side edge, away from the issue logic"
    }
}
set pool_east_edge 0
dict for {index inst} $pool {
    set pool_east_edge [expr {max($pool_east_edge, [[$inst getBBox] xMax])}]
}
if {[dict size $pool] && [um [expr {[$core xMax] - $pool_east_edge}]] < $floorplan(strip_width) - 0.01} {
    lappend macro_faults "the pool leaves a spine strip under $floorplan(strip_width) um"
}
if {[dict size $banks] != 16 || [dict size $pool] != 6} {
    lappend macro_faults "[dict size $banks] banks and [dict size $pool] pool macros found, 16 and 6 expected"
}
verdict macros [expr {![llength $macro_faults]}] \
    "[llength $macros] macros, [llength $macro_faults] faults [lrange $macro_faults 0 3]"

# check keep-outs
set keepout_faults {}
foreach keepout $floorplan(keepouts) {
    lassign [lmap value $keepout {expr {round($value * $unit)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {![[$inst getPlacementStatus] isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend keepout_faults "[$inst getName] in keep-out $keepout"
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend keepout_faults "no placement blockage covers keep-out $keepout"
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    for {set number 1} {$number <= 7} {incr number} {
        if {"M$number" ni $layers} {
            lappend keepout_faults "keep-out $keepout has no routing obstruction on M$number"
        }
    }
}
if {[llength $floorplan(keepouts)]} {
    verdict keepouts [expr {![llength $keepout_faults]}] \
        "[llength $floorplan(keepouts)] keep-outs, [llength $keepout_faults] faults [lrange $keepout_faults 0 3]"
} else {
    verdict keepouts 1 "no keep-out at this level"
}

# trace the scan chains from each scan_in to its scan_out
# Buffers and inverters that repair puts on a chain net are followed; a net that leads
# to two scan inputs, or to none, ends the chain as broken.
proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc chain_targets {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set lengths {}
set chain_faults {}
set on_chain {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set targets_found [chain_targets $net]
        set flops [lsearch -all -inline -index 0 $targets_found flop]
        set ports [lsearch -all -inline -index 0 $targets_found port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set inst [lindex $flops 0 1]
            if {[dict exists $on_chain [$inst getName]]} {
                lappend chain_faults "chain $chain meets [$inst getName] a second time"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain ends open at [$inst getName]"
                break
            }
        } elseif {![llength $flops] && [llength $ports] == 1} {
            if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at [lindex $ports 0 1]"
            }
            break
        } else {
            lappend chain_faults "chain $chain forks or ends open after $length flip-flops"
            break
        }
    }
    lappend lengths $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr plain_flops
    }
}
verdict chains/count [expr {[llength $lengths] == [dict get $target chains] && ![llength $chain_faults]}] \
    "[llength $lengths] chains traced, [llength $chain_faults] faults [lrange $chain_faults 0 2]"
verdict chains/cover [expr {[dict size $on_chain] == $scan_flops && $plain_flops == 0}] \
    "[dict size $on_chain] of $scan_flops scan flip-flops on chains, $plain_flops flip-flops without scan"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
} else {
    set longest 0
    set shortest 0
}
verdict chains/length [expr {$longest > 0 && $longest <= [dict get $target chain_max]}] \
    "longest chain $longest, limit [dict get $target chain_max]"
verdict chains/balance [expr {$longest - $shortest <= 1}] \
    "chain lengths from $shortest to $longest"

# compare the chains with the flow's chain map
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set handle [open $::env(CHECK_CHAINS)]
    gets $handle
    set mismatches 0
    set rows 0
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position name
        incr rows
        set found [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : [dict exists $on_chain [string map {[ \\[ ] \\]} $name]] ? [dict get $on_chain [string map {[ \\[ ] \\]} $name]] : -1}]
        if {$found != $chain} {
            incr mismatches
        }
    }
    close $handle
    verdict chains/map [expr {$mismatches == 0 && $rows == [dict size $on_chain]}] \
        "$rows rows in the chain map, $mismatches differ from the traced chains"
}

# check the layers of wires and supplies
set high_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [layer_number [$layer getName]] > [layer_number $top_layer]} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
}
set high_wires [lsort -unique $high_wires]
verdict routing [expr {![llength $high_wires]}] \
    "[llength $high_wires] nets with wires above $top_layer [lrange $high_wires 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
