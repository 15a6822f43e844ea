# Bad floorplan for the floorplan check
# Writes a copy of a placed design with one pin moved off the spine edge, one bank
# turned so that its pins face away from its partner, and one scan chain cut open.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/kit.tcl
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# move tl_ready to the north edge
set bterm [$block findBTerm tl_ready]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Bad case: tl_ready moved to the north edge"

# turn bank 3 to face away from its partner
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_bank\[3\].u_bank.u_sram.u_macro"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
        puts "Bad case: bank 3 turned to [$inst getOrient]"
    }
}

# cut chain 5 open at its tenth flip-flop
set map [open $::env(GOOD_CHAINS)]
gets $map
while {[gets $map line] >= 0} {
    lassign [split $line \t] chain position name
    if {$chain == 5 && $position == 10} break
}
close $map
set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
if {$inst eq "NULL"} {
    set inst [$block findInst $name]
}
[$inst findITerm SI] disconnect
puts "Bad case: scan input of $name disconnected"

write_def $::env(BAD_DEF)
