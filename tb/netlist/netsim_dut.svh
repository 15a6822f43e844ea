// Netlist under test

// Every port is a signal of the same name, so the instance connects by name.
// NETSIM_TOP selects the top, otherwise the partition.

logic core_clk = 1'b0;
logic core_rst_n;

logic [1535:0] rin_data = '0;
logic [3:0]    rin_mask = '0;
logic          rin_valid = 1'b0;
logic          rin_credit;
logic [1535:0] rout_data;
logic [3:0]    rout_mask;
logic          rout_valid;
logic          rout_credit = 1'b0;
logic [127:0]  tl_data = '0;
logic          tl_valid = 1'b0;
logic          tl_ready;

logic bist_en = 1'b0;
logic bist_start = 1'b0;
logic bist_done;
logic bist_fail;
logic scan_en = 1'b0;
logic test_mode = 1'b0;

`ifdef NETSIM_TOP

localparam string LEVEL = "hjp_top";
localparam int CHAINS = 84;
localparam int MACROS = 88;

logic        apb_pclk = 1'b0;
logic        apb_presetn;
logic [11:0] apb_paddr = '0;
logic        apb_psel = 1'b0;
logic        apb_penable = 1'b0;
logic        apb_pwrite = 1'b0;
logic [31:0] apb_pwdata = '0;
logic [3:0]  apb_pstrb = '0;
logic [2:0]  apb_pprot = '0;
logic        apb_pready;
logic [31:0] apb_prdata;
logic        apb_pslverr;
logic        rout_link_up;

logic [CHAINS-1:0] scan_in = '0;
logic [CHAINS-1:0] scan_out;

hjp_top dut (.*);

`else

localparam string LEVEL = "hjp_partition";
localparam int CHAINS = 18;
localparam int MACROS = 22;

logic [1:0]  cfg_key_sel = '0;
logic [1:0]  cfg_slot_sel = '0;
logic [31:0] cfg_hash_mult = 32'h9E3779B1;
logic [11:0] cfg_age_limit = 12'd256;
logic [7:0]  cfg_flush_cycles = 8'd8;
logic        sts_idle;
logic        sts_ready;
logic [MACROS-1:0] sts_bist_map;

logic [CHAINS-1:0] scan_in = '0;
logic [CHAINS-1:0] scan_out;

hjp_partition dut (.*);

`endif
