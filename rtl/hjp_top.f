rtl/common/hjp_sync.sv
rtl/common/hjp_reset_sync.sv
rtl/top/hjp_station.sv
rtl/top/hjp_skid_buffer.sv
rtl/top/hjp_load_dist.sv
rtl/top/hjp_reset_ctrl.sv
rtl/top/hjp_regfile.sv
rtl/top/hjp_apb_bridge.sv
rtl/top/hjp_bist_ctrl.sv
rtl/top/hjp_top.sv
