# Hash-probe partition constraints
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "hjp_partition.sdc: unknown mode '$mode', expected func, shift, bist or flow"
}

# core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 714
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so the macros take 10% either way
# to cover the slow and fast corners that they lack.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# test and BIST controls
# The tester holds scan_en and test_mode static in each mode, and bist_en is static
# while the core runs, so each mode is timed with its own values.
if {$mode eq "shift"} {
    # Time the chains shifting, with every clock gate held open by test_mode.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Time the functional and BIST paths, with no shift and no test bypass.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "bist"} {
    # Give the macro inputs to the March C- engine.
    set_case_analysis 1 [get_ports bist_en]
} elseif {$mode eq "func"} {
    # Give the macro inputs to the probe and table-load paths.
    set_case_analysis 0 [get_ports bist_en]
}
# The layout flow reads the mode flow, which is func with bist_en left free, so that its
# repairs see the BIST legs into the macros as well as the functional ones. Timing the
# whole scan_en tree at the functional period would cost far more than it gains, and the
# shift links are held by the same hold checks in every mode.
if {$mode eq "flow" && !([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS))} {
    # Paths that start at bist_en itself are left to the sign-off modes, which hold it
    # constant. Timed at the functional period, its fan-out into every bank's data select
    # took the repair's buffers ahead of real paths (runs/r13).
    set_false_path -from [get_ports bist_en]
}

# drivers and loads at the ports
# The neighbours are the top's stations and registers beside the spine edge. Views for the
# top are written without drivers, because their timing model would count the driver
# into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# Every port is registered next to the spine edge on both sides, so each side of a
# boundary path is one register, a buffer and a short wire. The least input delays are
# the earliest arrivals that the top's routed layout gives at FF in both orientations,
# less 5 ps, and the least output delay on the row data is the hold that the top's
# capturing registers ask of it. Where the top's latest arrival at SS stays well inside
# 250 ps, the largest delay is that arrival plus about 10 ps, rounded up to 10 ps (the
# plan, section Port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_in 250
set budget_out 250

# rows in
set_input_delay {*}$outside -max $budget_in [get_ports {rin_data[*] rin_mask[*]}]
set_input_delay {*}$outside -max 230 [get_ports rin_valid]
set_input_delay {*}$outside -min 15 [get_ports {rin_data[*] rin_mask[*]}]
set_input_delay {*}$outside -min 30 [get_ports rin_valid]
set_output_delay {*}$outside -max $budget_out [get_ports rin_credit]
set_output_delay {*}$outside -min 0 [get_ports rin_credit]

# rows out
set rows_out [get_ports {rout_data[*] rout_mask[*] rout_valid}]
set_output_delay {*}$outside -max $budget_out $rows_out
set_output_delay {*}$outside -min 0 [get_ports {rout_mask[*] rout_valid}]
set_output_delay {*}$outside -min -25 [get_ports {rout_data[*]}]
set_input_delay {*}$outside -max 240 [get_ports rout_credit]
set_input_delay {*}$outside -min 25 [get_ports rout_credit]

# table load
set_input_delay {*}$outside -max $budget_in [get_ports {tl_data[*]}]
set_input_delay {*}$outside -max 210 [get_ports tl_valid]
set_input_delay {*}$outside -min 10 [get_ports {tl_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports tl_valid]
set_output_delay {*}$outside -max $budget_out [get_ports tl_ready]
set_output_delay {*}$outside -min 0 [get_ports tl_ready]

# reset, configuration and status
set control_in [get_ports {core_rst_n cfg_key_sel[*] cfg_slot_sel[*] cfg_hash_mult[*] cfg_age_limit[*] cfg_flush_cycles[*]}]
set_input_delay {*}$outside -max $budget_in [get_ports {cfg_key_sel[*] cfg_slot_sel[*] cfg_hash_mult[*] cfg_age_limit[*] cfg_flush_cycles[*]}]
set_input_delay {*}$outside -max 200 [get_ports core_rst_n]
set_input_delay {*}$outside -min 10 $control_in
set status_out [get_ports {sts_idle sts_ready sts_bist_map[*]}]
set_output_delay {*}$outside -max $budget_out $status_out
set_output_delay {*}$outside -min 0 $status_out

# BIST
set_input_delay {*}$outside -max 200 [get_ports bist_en]
set_input_delay {*}$outside -max $budget_in [get_ports bist_start]
set_input_delay {*}$outside -min 10 [get_ports bist_en]
set_input_delay {*}$outside -min 35 [get_ports bist_start]
set bist_out [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -max $budget_out $bist_out
set_output_delay {*}$outside -min 0 $bist_out

# scan
# In shift mode the chain ends run unregistered through the top to its scan pins, so
# each side of the partition boundary gets half of the 10 ns period.
if {$mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget $budget_in
}
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
