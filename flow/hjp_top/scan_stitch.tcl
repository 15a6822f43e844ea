# Top scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
load_constraints
set block [ord::get_db_block]

# place the cells once, in their guides, to learn where the flip-flops lie
global_placement -density $place(density)

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Return the scan input of a flip-flop: its own, or that of the scan mux
# ahead of a flip-flop with an asynchronous reset; none for other cells.
proc scan_input {inst} {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        return [$inst findITerm SI]
    }
    if {[string match DFFASRHQN* $name]} {
        set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
        if {$mux ne "NULL"} {
            return [$mux findITerm A2]
        }
    }
    return ""
}

# collect the scan flip-flops by clock with their places
set domains {core_clk {} apb_pclk {}}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFL* $name]} {
        error "scan stitch: falling-edge flip-flop [plain_name $inst] needs an order of its own"
    }
    if {[scan_input $inst] eq ""} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan stitch: [plain_name $inst] is clocked from '$root', not from core_clk or apb_pclk"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order flip-flops as a serpentine through rows of the die, from the
# south-west corner, where the scan pins are.
proc serpentine {flops row_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $row_height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}
}

# Cut an ordered list into pieces of nearly equal length.
proc cut_even {order count} {
    set total [llength $order]
    set pieces {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $pieces
}

# size the chains
# Nine chains take the core_clk flip-flops and one the apb_pclk ones, so no
# chain mixes clock domains.
set core_order [serpentine [dict get $domains core_clk] $scan(row_height)]
set apb_order [serpentine [dict get $domains apb_pclk] $scan(row_height)]
set chains {}
set port $scan(first_port)
foreach piece [cut_even $core_order $scan(core_chains)] {
    dict set chains $port $piece
    incr port
}
dict set chains $scan(apb_port) $apb_order
set longest 0
dict for {port piece} $chains {
    set longest [expr {max($longest, [llength $piece])}]
}
puts "Scan stitch: [llength $core_order] core_clk and [llength $apb_order] apb_pclk flip-flops in [dict size $chains] chains, longest $longest"
if {$longest > $scan(max_length)} {
    puts "Scan stitch: WARNING chains of $longest flip-flops are over the limit of $scan(max_length)"
}

# Return the net on an output pin, making one if the pin drives nothing.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Return the net of a port, making one if the port has none.
proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$port getName]_net"]
        $port connect $net
    }
    return $net
}

# Move an input pin onto a net.
proc join_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# stitch the chains
# A chain must not end on a synchronizer's first stage, where the scan
# output would sample a metastable value, so such an end trades places with
# its neighbour.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set map [open $stage_dir/chains.tsv w]
puts $map "chain\tposition\tinstance\tmaster\tclock"
dict for {port order} $chains {
    if {[llength $order] > 1 && [string match *_sync.meta* [plain_name [lindex $order end]]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan stitch: no scan_in\[$port\] or scan_out\[$port\] port"
    }
    set clock [expr {$port == $scan(apb_port) ? "apb_pclk" : "core_clk"}]
    set net [port_net $in_port]
    set position 0
    foreach inst $order {
        join_input [scan_input $inst] $net
        set net [output_net $inst QN]
        puts $map "$port\t$position\t[plain_name $inst]\t[[$inst getMaster] getName]\t$clock"
        incr position
    }

    # drive the scan output through its port buffer
    # Synthesis ties the open outputs low behind a buffer, which now takes
    # the last flip-flop; a tie cell on the port gives way to a new buffer.
    set out_net [port_net $out_port]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        join_input [[$driver getInst] findITerm A] $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
    }
}
close $map

# remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        puts "Scan stitch: removing unused tie cell [plain_name $inst]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

report_utilization $stage_dir/utilization.rpt
save_stage stitch
