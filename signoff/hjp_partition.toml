# Lochinver-HJP hash-probe partition
include = "signoff/hjp_partition.limits.toml"
design = "designs/hjp_partition.json"
# The timing audit of one mode takes about an hour on this partition, so every time-out
# is six times the tool's own.
patience = 6

# The build folder can be named for a trial layout (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/hjp_partition/synth/synth.v"
def = "$build/hjp_partition/final/final.def"
gds = "$build/hjp_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hjp_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hjp_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hjp_partition.sdc"]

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

# Port budgets, derived for both orientations in the plan, section Port budgets. The least
# input delays are the top's earliest arrivals at FF, less 5 ps, and the largest are its
# latest at SS with about 10 ps more, where they stay inside 250 ps. The entry for all
# ports holds the loosest of them, since every named entry may only tighten it.
[[timing.port]]
name = "*"
input_ns = [0.035, 0.200]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rin_data*"
input_ns = [0.015, 0.250]

[[timing.port]]
name = "rin_mask*"
input_ns = [0.015, 0.250]

[[timing.port]]
name = "rin_valid"
input_ns = [0.030, 0.230]

[[timing.port]]
name = "rout_credit"
input_ns = [0.025, 0.240]

[[timing.port]]
name = "tl_data*"
input_ns = [0.010, 0.250]

[[timing.port]]
name = "tl_valid"
input_ns = [0.020, 0.210]

[[timing.port]]
name = "cfg_*"
input_ns = [0.010, 0.250]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.010, 0.200]

[[timing.port]]
name = "bist_en"
input_ns = [0.010, 0.200]

[[timing.port]]
name = "bist_start"
input_ns = [0.035, 0.250]

[[timing.port]]
name = "scan_en"
input_ns = [0.000, 0.250]

[[timing.port]]
name = "test_mode"
input_ns = [0.000, 0.250]

[[timing.port]]
name = "scan_in*"
input_ns = [0.000, 0.250]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "unread_input"
names = ["cfg_hash_mult[0]"]
reason = "HASH_MULT bit 0 reads 1 and the hash always multiplies by an odd value, so the partition never reads that bit"
