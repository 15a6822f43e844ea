# Lochinver-HJP star-join probe subsystem
include = "signoff/hjp_top.limits.toml"
design = "designs/hjp_top.json"

# The build folder can be named for trial layouts of both levels (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/hjp_top/synth/synth.v"
def = "$build/hjp_top/final/final.def"
gds = "$build/hjp_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hjp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hjp_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hjp_top.sdc"]

[[macro]]
name = "hjp_partition"
lef = "$build/hjp_partition/final/hjp_partition.lef"
gds = "$build/hjp_partition/final/final.gds"
lib = { slow = "$build/hjp_partition/views/hjp_partition_ss.lib", typical = "$build/hjp_partition/views/hjp_partition_tt.lib", fast = "$build/hjp_partition/views/hjp_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/hjp_sram_fault_pkg.sv", "macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/hjp_sram_fault_pkg.sv", "macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[inserted]]
hold = { "*_rst_sync.*_scan_mux/A1" = 0, "*_rst_sync.*_scan_mux/B1" = 1 }
stage = "layout"
reason = "the reset synchronizers' flip-flops have an asynchronous reset and no scan twin, so the flow puts an AO22 ahead of each D that selects the chain while scan_en is high"

[[inserted]]
hold = { "scan_en_inverter/A" = 0 }
stage = "layout"
reason = "the flow adds one inverter of scan_en for the reset synchronizers' scan multiplexers"

# Test and reset pins of the west edge, beside the specification's budgets.
# In shift the tester drives and samples the scan pins, scan_en and test_mode
# at 100 MHz and keeps 2 ns of the 10 ns period each way.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Outside shift the scan pins carry no data and scan_en is held low, so they
# keep no budget; their paths are bounded by the shift period instead.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# test_mode is held high in shift and low in the other modes.
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

# bist_start, bist_done and bist_fail belong to the engine's test controller
# on core_clk and take the row ports' budgets; in shift the tester times them
# like the scan pins. bist_en is static and held by case analysis.
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift test_mode hands both resets straight to the registers, and the
# tester times them like the scan inputs. In the other modes they assert
# asynchronously and are bounded to their synchronizers by set_max_delay.
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "apb_presetn"
modes = ["shift"]
input_ns = [0.0, 2.0]

# In shift the row, table-load and APB ports keep their functional budgets.
[[timing.port]]
name = "rin_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "tl_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "rout_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every input is driven by a BUFx4 and every output drives 10 fF, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB bridge crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_request", "u_regfile.core_ack"]
reason = "the request and the acknowledge of the four-phase handshake each pass a two-stage synchronizer (u_regfile.u_request_sync, u_apb_bridge.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bridge_addr", "u_apb_bridge.bridge_wdata", "u_apb_bridge.bridge_write", "u_apb_bridge.bridge_strb"]
reason = "held from before the request rises until after the acknowledge falls, and captured in the core domain on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata", "u_regfile.core_error"]
reason = "loaded only when the core performs an access, with no reset, so held from before the acknowledge rises until the next request, and captured in the APB domain on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb_bridge.u_core_sync.*"]
modes = ["func", "bist"]
reason = "the APB bridge samples the core reset as data through a two-stage synchronizer (u_apb_bridge.u_core_sync), and only registers of its own domain feed its logic"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-stage reset synchronizers (u_reset_ctrl.u_core_rst_sync, u_apb_bridge.u_apb_rst_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets to the registers directly and times them as scan inputs"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "bist"]
reason = "outside shift scan_en is held low, so no chain samples its scan input, and the tester holds the scan pins still"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the bridge takes word addresses only and grants every protection type"
