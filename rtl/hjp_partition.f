rtl/common/hjp_pkg.sv
rtl/common/hjp_clock_gate.sv
rtl/common/hjp_sram_256x128.sv
rtl/common/hjp_sram_64x256.sv
rtl/partition/hjp_row_reg.sv
rtl/partition/hjp_csa.sv
rtl/partition/hjp_hash_lane.sv
rtl/partition/hjp_probe.sv
rtl/partition/hjp_issue.sv
rtl/partition/hjp_row_pool.sv
rtl/partition/hjp_bank.sv
rtl/partition/hjp_gather.sv
rtl/partition/hjp_append.sv
rtl/partition/hjp_compactor.sv
rtl/partition/hjp_credit.sv
rtl/partition/hjp_load_ctrl.sv
rtl/partition/hjp_march.sv
rtl/partition/hjp_partition.sv
