# Floorplan

source $::env(FLOW_DIR)/common.tcl
load_design $::env(NETLIST)
load_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
report_cells $stage_dir/synth_cells.rpt

# size the core from the synthesized area
# Flip-flops count at the area of their scan twins, which replace them in the next stage.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain_prefix scan_prefix} $kit(scan_twins) {
        if {[string match ${plain_prefix}_* $name]} {
            set master [[ord::get_db] findMaster [string map [list $plain_prefix $scan_prefix] $name]]
            break
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {($cells * (1 + $floorplan(growth)) + $macros) / $floorplan(utilization)}]
set site ""
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL" || $site eq ""} {
        set site [$lib findSite $kit(site)]
    }
}
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

# fit the core to the level's macros
source $::env(FLOW_DIR)/$floorplan(macro_script)
lassign [size_core $core_area $site_width $row_height] core_width core_height
puts [format "Floorplan: cells %.1f um2 with scan flops, %.0f%% more for the tree and repairs, macros %.1f um2, core %.2f x %.2f um" \
    $cells [expr {100 * $floorplan(growth)}] $macros $core_width $core_height]

# make die, rows and tracks
set margin $floorplan(core_margin)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit(tracks)

# place macros
place_macros $core_x0 $core_y0 $core_x1 $core_y1

# block the keep-outs for cells and routing
foreach keepout $floorplan(keepouts) {
    create_blockage -region $keepout
    lassign [lmap value $keepout {expr {round($value * $unit)}}] x0 y0 x1 y1
    foreach layer_name $floorplan(keepout_layers) {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    }
}

# place pins
source $::env(FLOW_DIR)/pins.tcl

# keep the port registers beside their pins
# A register joins the strip when a named port reaches its data pin, or its output
# reaches such a port, through at most two cells. A port that reaches more than a few
# registers is left out, so that the strip holds only the boundary registers.
proc port_registers {bterm} {
    set found {}
    set nets [list [list [$bterm getNet] 0]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend found $inst
            } elseif {$depth < 2} {
                foreach next [$inst getITerms] {
                    if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
                        lappend nets [list [$next getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    lsort -unique $found
}
if {$floorplan(port_strip) > 0} {
    set strip_region [odb::dbRegion_create $block port_registers]
    set strip_x0 [expr {round(($core_x1 - $floorplan(port_strip)) * $unit)}]
    odb::dbBox_create $strip_region $strip_x0 [expr {round($core_y0 * $unit)}] \
        [expr {round($core_x1 * $unit)}] [expr {round($core_y1 * $unit)}]
    $strip_region setRegionType INCLUSIVE
    set strip_group [odb::dbGroup_create $strip_region port_registers]
    set members {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set kept 0
        foreach pattern $floorplan(port_strip_ports) {
            if {[string match $pattern [$bterm getName]]} {
                set kept 1
            }
        }
        if {!$kept} continue
        set registers [port_registers $bterm]
        if {[llength $registers] > 0 && [llength $registers] <= $floorplan(port_strip_fanout)} {
            lappend members {*}$registers
        }
    }
    foreach inst [lsort -unique $members] {
        $strip_group addInst $inst
    }
    puts "Floorplan: [llength [lsort -unique $members]] port registers kept within $floorplan(port_strip) um of the spine edge"
}

# insert taps
tapcell -distance $taps(distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $taps(macro_halo) -halo_width_y $taps(macro_halo)

report_utilization $stage_dir/utilization.rpt
save_stage floorplan
