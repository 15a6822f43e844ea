# Wire extraction as sign-off reads it

source $::env(FLOW_DIR)/kit.tcl

# read the routed layout
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# give the cuts the kit's via resistances
# The technology LEF has none, and the kit's RC script gives them only to the
# wire estimates (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
# 6.3 on V8 and V9).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(SPEF)
