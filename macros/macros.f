macros/hjp_sram_fault_pkg.sv
macros/fakeram_256x128.sv
macros/fakeram7_64x256.sv
