# Top scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]
load_design "" $::env(INPUT_DB)
set block [ord::get_db_block]

# find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# map each plain flop master to its scan twin
set twins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach {plain_prefix scan_prefix} $kit(scan_twins) {
            if {[string match ${plain_prefix}_* $name]} {
                set twin [[ord::get_db] findMaster [string map [list $plain_prefix $scan_prefix] $name]]
                if {$twin eq "NULL"} {
                    error "scan swap: no scan twin for $name"
                }
                dict set twins $name $twin
            }
        }
    }
}

# swap every plain flop
# The scan twin has the same D, CLK and QN pins, SE joins scan_en and SI stays
# open until the chains are stitched. The new instance takes the old one's
# name, nets and placement guide.
set swapped {}
set unswappable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        set inst_name [$inst getName]
        set scan_inst [odb::dbInst_create $block [dict get $twins $name] "${inst_name}_scan"]
        odb::dbInst_destroy $inst
        $scan_inst rename $inst_name
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        dict incr swapped $name
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
        lappend unswappable [list $inst [plain_name $inst] $name]
    }
}

# give the reset synchronizers' flops a scan mux
# The kit has no scan flop with an asynchronous set or reset, so an AO22
# ahead of D selects the scan input while scan_en is high. test_mode
# bypasses the synchronizers, so their flops only shift.
set others {}
set muxed {}
foreach item $unswappable {
    lassign $item inst inst_name master_name
    if {[string match DFFASRHQN* $master_name] && [string match *_rst_sync.* $inst_name]} {
        lappend muxed $inst
    } else {
        lappend others "$inst_name ($master_name)"
    }
}
if {[llength $others]} {
    error "scan swap: [llength $others] flip-flops have no scan twin, such as [lrange $others 0 4]"
}
if {[llength $muxed]} {
    set mux_master [[ord::get_db] findMaster $scan(mux_cell)]
    set inverter_master [[ord::get_db] findMaster $scan(inverter_cell)]
    set enable_low [odb::dbNet_create $block scan_en_low]
    set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $enable_low
    foreach inst $muxed {
        set data [$inst findITerm D]
        set mux [odb::dbInst_create $block $mux_master "[$inst getName]_scan_mux"]
        set mux_out [odb::dbNet_create $block "[$inst getName]_scan_d"]
        [$mux findITerm A1] connect $enable_net
        [$mux findITerm B1] connect $enable_low
        if {[$data getNet] ne "NULL"} {
            [$mux findITerm B2] connect [$data getNet]
            $data disconnect
        }
        [$mux findITerm Y] connect $mux_out
        $data connect $mux_out
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $mux
        }
    }
}

# report the swap
set report [open $stage_dir/swap.rpt w]
set total 0
dict for {name count} $swapped {
    puts $report "$name $count"
    incr total $count
}
puts $report "total $total"
puts $report "muxed [llength $muxed]"
close $report
puts "Scan swap: $total flip-flops swapped, [llength $muxed] reset synchronizer flip-flops given a scan mux"

report_utilization $stage_dir/utilization.rpt
save_stage swap
