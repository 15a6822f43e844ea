# Scan chains ordered by clock leaf

# Chains are stitched by location before the tree, so neighbouring links can sit on
# different leaves and each such link needs hold padding in shift. Once the tree stands,
# each chain keeps its flip-flops but visits every leaf's flip-flops in one run: the
# leaves follow each other in the order of the old serpentine, and within a leaf the old
# order stays. Only the links between leaves are then exposed to the tree's skew.
# The stitch stage's table (SCAN_CHAINS) gives each chain's flip-flops.

set block [ord::get_db_block]

# read the chains of the stitch stage
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [plain_name $inst] $inst
    }
}
set chain_flops {}
set table [open $::env(SCAN_CHAINS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position name
    if {![dict exists $scan_flops $name]} {
        error "scan restitch: no scan flip-flop $name of chain $chain"
    }
    set inst [dict get $scan_flops $name]
    dict lappend chain_flops $chain $inst
}
close $table

# Clock leaf net of a flip-flop
proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan restitch: [plain_name $inst] has no clock"
    }
    return [$net getName]
}

# Net on an output pin, made where the pin drives nothing
proc restitch_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Input pin of the cell that drives a scan output port
# Repair can reach the port from the last flip-flop through inverter pairs that it
# shares with functional loads, so the chain is joined at the port's own driver. An odd
# number of inversions on the way would change the chain's polarity, and stops the stage.
proc port_driver_input {port} {
    set net [$port getNet]
    set entry ""
    set inversions 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan restitch: [$port getName] is not driven by a cell"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} break
        if {![regexp {^(BUF|INV)} $master]} {
            error "scan restitch: [$port getName] is reached through [plain_name $inst] ($master)"
        }
        set input [$inst findITerm A]
        if {$entry eq ""} {
            set entry $input
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [$input getNet]
    }
    if {$inversions % 2} {
        error "scan restitch: [$port getName] is reached through $inversions inversions"
    }
    return $entry
}

# order and stitch each chain
set map [open $stage_dir/chains.tsv w]
puts $map "chain\tposition\tinstance\tmaster"
set links_before 0
set links_after 0
dict for {chain flops} $chain_flops {
    set first [lindex $flops 0]
    set head [[$first findITerm SI] getNet]
    set tail [port_driver_input [$block findBTerm "scan_out\[$chain\]"]]
    if {$head eq "NULL" || $tail eq ""} {
        error "scan restitch: chain $chain has no path from scan_in or to scan_out"
    }

    # group the flip-flops by leaf in the order of the old chain
    set leaves {}
    set previous ""
    foreach inst $flops {
        set leaf [leaf_net $inst]
        dict lappend leaves $leaf $inst
        if {$previous ne "" && $leaf ne $previous} {
            incr links_before
        }
        set previous $leaf
    }
    set order [concat {*}[dict values $leaves]]
    incr links_after [expr {[dict size $leaves] - 1}]

    # stitch the new order
    set net $head
    set position 0
    foreach inst $order {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [restitch_output_net $inst QN]
        puts $map "$chain\t$position\t[plain_name $inst]\t[[$inst getMaster] getName]"
        incr position
    }
    $tail disconnect
    $tail connect $net
}
close $map

# remove buffers and inverters that the old links left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            $iterm disconnect
            if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && ![llength [$pin_net getITerms]] \
                    && ![llength [$pin_net getBTerms]]} {
                odb::dbNet_destroy $pin_net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
puts "Scan restitch: [dict size $chain_flops] chains, links between leaves $links_before before and\
    $links_after after, $removed unloaded buffers removed"
