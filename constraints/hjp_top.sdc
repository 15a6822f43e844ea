# hjp_top constraints

# Mode from the environment, func by default
# The layout flow runs in mode flow at the core period, with scan_en,
# test_mode and bist_en free, so that its repairs see the paths of all three
# modes at once, the shift paths' hold among them.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "hjp_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 714
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 21 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_pclk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10%. At this level they are
# inside the partitions' views, and only a flat run sees them.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Test and BIST controls by mode
# scan_en and test_mode are static outside shift, and bist_en is static
# and changes only under core reset.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports bist_en]
} elseif {$mode ne "flow"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis [expr {$mode eq "bist" ? 1 : 0}] [get_ports bist_en]
}
# The partitions' copies of the mode come from the BIST controller's registers, which the
# constants above do not pass. Each copy changes only while its partition is held in
# reset, which the bench asserts (hjp_top_bist_static), so the paths into the partitions'
# bist_en pins are not timed.
set_false_path -to [get_pins {u_part*/bist_en}]

# Drivers and loads
# The receivers' registers are characterized up to 320 ps of slew, so the
# outputs keep to that too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [all_outputs]

# Port budgets count from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# The integrator times the subsystem's ports against the mean arrival at all
# of its registers, and nine registers in ten are the partitions', which this
# level sees only as timing views. The flow clocks the partitions' registers
# near the top's own, but the reference register of flat timing still comes
# a few ps early, since a partition's registers spread wider between early
# and late arrival: on r22c and r23b it came 12.2 ps before this level's at
# FF, 7.9 ps of it from the partitions' registers coming early. The flow
# therefore gives the core clock's inputs 12 ps less of least delay, so that
# hold repair pads them for the flat design's reference too. Sign-off's modes
# keep the budget of 0.
if {$mode eq "flow"} {
    set core_in_min -12
} else {
    set core_in_min 0
}

# Rows in and table load, north edge
set north_in [get_ports {rin_data[*] rin_mask[*] rin_valid tl_data[*] tl_valid}]
set north_out [get_ports {rin_credit tl_ready}]
set_input_delay {*}$core_outside -max 320 $north_in
set_input_delay {*}$core_outside -min $core_in_min $north_in
set_output_delay {*}$core_outside -max 285 $north_out
set_output_delay {*}$core_outside -min 0 $north_out

# Rows out, south edge
set south_in [get_ports rout_credit]
set south_out [get_ports {rout_data[*] rout_mask[*] rout_valid rout_link_up}]
set_input_delay {*}$core_outside -max 320 $south_in
set_input_delay {*}$core_outside -min $core_in_min $south_in
set_output_delay {*}$core_outside -max 285 $south_out
set_output_delay {*}$core_outside -min 0 $south_out

# APB, west edge
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# BIST, west edge
# bist_start and the two flags belong to the engine's test controller on
# core_clk, so they take the budgets of the row ports. In shift the tester
# drives them at 100 MHz and 2 ns leaves it a fifth of the period.
if {$mode eq "shift"} {
    set test_in_max 2000
    set test_out_max 2000
} else {
    set test_in_max 320
    set test_out_max 285
}
set_input_delay {*}$core_outside -max $test_in_max [get_ports bist_start]
set_input_delay {*}$core_outside -min $core_in_min [get_ports bist_start]
set_output_delay {*}$core_outside -max $test_out_max [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]

# Scan, west edge
# The last chain shifts on apb_pclk and all others on core_clk. In shift the
# tester gets 2 ns of the 10 ns period each way, and scan_en and test_mode
# settle within the same 2 ns. Outside shift the tester holds the scan pins
# still, so they take no budget of their own.
if {$mode eq "shift"} {
    set scan_budget 2000
} else {
    set scan_budget 0
}
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min $core_in_min $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $scan_budget $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min $core_in_min [get_ports {scan_en test_mode}]

# In the flow scan_en and test_mode are free but only ever switch for shift,
# so their paths are bounded by the shift period less the tester's 2 ns
# instead of the core period. Their hold checks stay.
if {$mode eq "flow"} {
    set_max_delay 8000 -from [get_ports {scan_en test_mode}]
}

# Outside shift the scan pins carry no data, and their paths cross the die
# from the chains' ends to the south-west corner. Bound them by the shift
# period instead of the core period; their hold checks stay.
if {$mode ne "shift"} {
    set_max_delay 10000 -from [get_ports {scan_in[*]}]
    set_max_delay 10000 -to [get_ports {scan_out[*]}]
}

# Resets
# Both resets assert asynchronously and are released through two-stage
# synchronizers, and the APB bridge samples the core reset through one, so
# their paths to the synchronizers are bounded instead of timed against a
# clock. The core reset's synchronizer stands in the middle
# of the spine, near every partition, and 2 ns covers the wire to it from
# the west pins. In shift, test_mode hands the port resets straight to the
# registers, and the tester times them like the scan inputs.
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min $core_in_min [get_ports core_rst_n]
    set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports {core_rst_n apb_presetn}]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {core_rst_n apb_presetn}]
} elseif {$mode eq "flow"} {
    # The flow repairs the resets' hold and removal as shift times them,
    # and keeps the other modes' bound on their late paths.
    set_input_delay {*}$core_outside -min $core_in_min [get_ports core_rst_n]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {core_rst_n apb_presetn}]
    set_max_delay -ignore_clock_latency 2000 -from [get_ports {core_rst_n apb_presetn}] \
        -to [get_pins {*_rst_sync.*/RESETN u_apb_bridge.u_core_sync.meta$*/D}]
} else {
    set reset_ports [get_ports {core_rst_n apb_presetn}]
    set reset_syncs [get_pins {*_rst_sync.*/RESETN u_apb_bridge.u_core_sync.meta$*/D}]
    set_max_delay -ignore_clock_latency 2000 -from $reset_ports -to $reset_syncs
    set_false_path -hold -from $reset_ports -to $reset_syncs
}

# Crossings between core_clk and apb_pclk
# The request, the acknowledge and the bridge's view of the core reset reach
# the other domain through two-stage synchronizers, so only their first
# stage is bounded, by one core period.
# The core reset's synchronizer in the bridge takes its bound with the
# resets above, since its input is a port.
set sync_inputs [get_pins {u_regfile.u_request_sync.meta$*/D u_apb_bridge.u_ack_sync.meta$*/D}]
set_max_delay -ignore_clock_latency 714 -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The bridge holds address, data, direction and strobes from before the
# request until after the acknowledge, and the core loads its response only
# when it performs an access, so it holds from before the acknowledge until
# the next request. The handshake takes two synchronizer stages
# on each side, so one core period bounds these paths with a cycle to spare.
set apb_held [get_cells {u_apb_bridge.bridge_*}]
set core_held [get_cells {u_regfile.core_rdata* u_regfile.core_error*}]
set_max_delay -ignore_clock_latency 714 -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 714 -from $core_held -to [get_clocks apb_pclk]
set_false_path -hold -from $core_held -to [get_clocks apb_pclk]
