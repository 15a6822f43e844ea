# Scan chain stitching by location

source $::env(FLOW_DIR)/common.tcl
load_design "" $::env(INPUT_DB)
load_constraints
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# place the cells once to learn where the flip-flops lie
global_placement -density $place(density)

# collect the scan flip-flops with their places
set flops {}
set falling {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFL* $name]} {
        lappend falling [plain_name $inst]
    }
    if {![string match SDFH* $name] && ![string match SDFL* $name]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $falling]} {
    error "scan stitch: [llength $falling] falling-edge flip-flops, such as [lrange $falling 0 2], need an order of their own"
}

# size the chains
set total [llength $flops]
set chains $scan(chains)
set longest [expr {($total + $chains - 1) / $chains}]
# Chains over the limit are still stitched, so that placement goes on; the floorplan
# check fails them.
if {$longest > $scan(max_length)} {
    puts "Warning: scan stitch: $total flip-flops need chains of $longest, over the limit of $scan(max_length)"
}
puts "Scan stitch: $total flip-flops in $chains chains of [expr {$total / $chains}] to $longest"

# order each chain as a serpentine through its own strip of the core
# The flip-flops are cut by height into one strip a chain and each strip into an even
# number of lanes, which run west and east in turn, so every chain begins and ends at
# the spine edge, where its scan pins are.
set by_height [lsort -integer -index 2 $flops]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length
    set lane_start 0
    set chain_order {}
    for {set lane 0} {$lane < $scan(lanes)} {incr lane} {
        set lane_length [expr {$length / $scan(lanes) + ($lane < $length % $scan(lanes) ? 1 : 0)}]
        set lane_flops [lrange $strip $lane_start [expr {$lane_start + $lane_length - 1}]]
        incr lane_start $lane_length
        if {$lane % 2 == 0} {
            set lane_flops [lsort -integer -decreasing -index 1 $lane_flops]
        } else {
            set lane_flops [lsort -integer -index 1 $lane_flops]
        }
        lappend chain_order {*}[lmap flop $lane_flops {lindex $flop 0}]
    }
    lappend order $chain_order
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

# Move an input pin onto a net.
proc join_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# stitch the chains
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set map [open $stage_dir/chains.tsv w]
puts $map "chain\tposition\tinstance\tmaster"
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set net [$in_port getNet]
    set position 0
    foreach inst [lindex $order $chain] {
        join_input [$inst findITerm SI] $net
        set net [output_net $inst QN]
        puts $map "$chain\t$position\t[plain_name $inst]\t[[$inst getMaster] getName]"
        incr position
    }

    # drive the scan output through its port buffer
    # Synthesis ties the open outputs low behind a buffer; that buffer now takes the last
    # flip-flop, and a tie cell that drives the port directly gives way to a new buffer.
    set out_net [$out_port getNet]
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
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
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
