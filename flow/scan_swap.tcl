# Scan flip-flop swap

source $::env(FLOW_DIR)/common.tcl
load_design "" $::env(INPUT_DB)
load_constraints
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
# The scan twin has the same D, CLK and QN pins; SE joins scan_en and SI stays open until
# the chains are stitched. A new instance takes the old one's name, nets and group.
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
        set inst_name [$inst getName]
        set group [$inst getGroup]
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
        lappend unswappable "[plain_name $inst] ($name)"
    }
}
if {[llength $unswappable]} {
    error "scan swap: [llength $unswappable] flip-flops have no scan twin, such as [lrange $unswappable 0 4]"
}

# report the swap
set report [open $stage_dir/swap.rpt w]
set total 0
dict for {name count} $swapped {
    puts $report "$name $count"
    incr total $count
}
puts $report "total $total"
close $report
puts "Scan swap: $total flip-flops swapped to scan flip-flops"

report_utilization $stage_dir/utilization.rpt
save_stage swap
