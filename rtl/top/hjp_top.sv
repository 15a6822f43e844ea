// Lochinver-HJP top

module hjp_top
  import hjp_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                apb_pclk,
  input  logic                apb_presetn,

  input  logic [BEAT_W-1:0]   rin_data,
  input  logic [ROWS-1:0]     rin_mask,
  input  logic                rin_valid,
  output logic                rin_credit,

  input  logic [WORD_W-1:0]   tl_data,
  input  logic                tl_valid,
  output logic                tl_ready,

  output logic [BEAT_W-1:0]   rout_data,
  output logic [ROWS-1:0]     rout_mask,
  output logic                rout_valid,
  input  logic                rout_credit,
  output logic                rout_link_up,

  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  input  logic [2:0]          apb_pprot,
  output logic                apb_pready,
  output logic [31:0]         apb_prdata,
  output logic                apb_pslverr,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [83:0]         scan_in,
  output logic [83:0]         scan_out,

  input  logic                bist_en,
  input  logic                bist_start,
  output logic                bist_done,
  output logic                bist_fail
);

  localparam int STATIONS     = 8;
  localparam int TOP_SCAN_LSB = PARTITIONS * PART_CHAINS;

  // station order along the row bus
  localparam int ST_RIN_PORT  = 0;
  localparam int ST_IN        = 1;
  localparam int ST_01        = 2;
  localparam int ST_12A       = 3;
  localparam int ST_12B       = 4;
  localparam int ST_23        = 5;
  localparam int ST_OUT       = 6;
  localparam int ST_ROUT_PORT = 7;

  // resets
  logic [PARTITIONS-1:0]                  part_rst_n;
  logic [STATIONS-1:0]                    station_rst_n;
  logic                                   dist_rst_n;
  logic                                   regfile_rst_n;
  logic                                   bist_rst_n;
  logic                                   request_sync;
  logic                                   link_up;
  logic                                   north_rst_n;
  logic                                   south_rst_n;

  // stations
  logic [STATIONS-1:0][BEAT_W-1:0]        st_up_data;
  logic [STATIONS-1:0][ROWS-1:0]          st_up_mask;
  logic [STATIONS-1:0]                    st_up_valid;
  logic [STATIONS-1:0]                    st_up_credit;
  logic [STATIONS-1:0][BEAT_W-1:0]        st_down_data;
  logic [STATIONS-1:0][ROWS-1:0]          st_down_mask;
  logic [STATIONS-1:0]                    st_down_valid;
  logic [STATIONS-1:0]                    st_down_credit;
  logic                                   stations_busy;

  // partitions
  logic [PARTITIONS-1:0][BEAT_W-1:0]      part_rin_data;
  logic [PARTITIONS-1:0][ROWS-1:0]        part_rin_mask;
  logic [PARTITIONS-1:0]                  part_rin_valid;
  logic [PARTITIONS-1:0]                  part_rin_credit;
  logic [PARTITIONS-1:0][BEAT_W-1:0]      part_rout_data;
  logic [PARTITIONS-1:0][ROWS-1:0]        part_rout_mask;
  logic [PARTITIONS-1:0]                  part_rout_valid;
  logic [PARTITIONS-1:0]                  part_rout_credit;
  logic [PARTITIONS-1:0][WORD_W-1:0]      part_tl_data;
  logic [PARTITIONS-1:0]                  part_tl_valid;
  logic [PARTITIONS-1:0]                  part_tl_ready;
  logic [PARTITIONS-1:0][1:0]             part_key_sel;
  logic [PARTITIONS-1:0][1:0]             part_slot_sel;
  logic [PARTITIONS-1:0][31:0]            part_hash_mult;
  logic [PARTITIONS-1:0][11:0]            part_age_limit;
  logic [PARTITIONS-1:0][7:0]             part_flush_cycles;
  logic [PARTITIONS-1:0]                  part_idle;
  logic [PARTITIONS-1:0]                  part_ready;
  logic [PARTITIONS-1:0][PART_MACROS-1:0] part_bist_map;
  logic [PARTITIONS-1:0]                  part_bist_en;
  logic [PARTITIONS-1:0]                  part_bist_start;
  logic [PARTITIONS-1:0]                  part_bist_done;
  logic [PARTITIONS-1:0]                  part_bist_fail;

  // load distributor
  logic                                   dist_tl_ready;
  logic                                   dist_empty;

  // register access
  logic                                   apb_request;
  logic [9:0]                             bridge_addr;
  logic [31:0]                            bridge_wdata;
  logic                                   bridge_write;
  logic [3:0]                             bridge_strb;
  logic                                   core_ack;
  logic [31:0]                            core_rdata;
  logic                                   core_error;

  // BIST
  logic                                   bist_start_write;
  logic                                   bist_running;
  logic [6:0]                             bist_first;
  logic [TOP_MACROS-1:0]                  bist_map;

  // Leave unread the APB protection and low address bits and the top's
  // chains, stitched after synthesis.
  logic                                   unused_inputs;

  assign unused_inputs = ^{apb_pprot, apb_paddr[1:0], scan_in[TOP_SCAN_LSB +: TOP_CHAINS]};

  // core reset
  hjp_reset_ctrl #(
    .STATIONS (STATIONS)
  ) u_reset_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .apb_request   (request_sync),
    .part_rst_n    (part_rst_n),
    .station_rst_n (station_rst_n),
    .dist_rst_n    (dist_rst_n),
    .regfile_rst_n (regfile_rst_n),
    .bist_rst_n    (bist_rst_n),
    .rout_link_up  (link_up)
  );

  // Synchronize the core reset again beside the north and south pins. The
  // port outputs must fall as soon as core_rst_n falls, one edge ahead of
  // the reset tree, and local copies keep those gates short.
  hjp_reset_sync u_north_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (north_rst_n)
  );

  hjp_reset_sync u_south_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (south_rst_n)
  );

  assign tl_ready     = dist_tl_ready & north_rst_n;
  assign rout_link_up = link_up & south_rst_n;

  // connect the row bus, north to south
  assign st_up_data[ST_RIN_PORT]  = rin_data;
  assign st_up_mask[ST_RIN_PORT]  = rin_mask;
  assign st_up_valid[ST_RIN_PORT] = rin_valid;
  assign rin_credit               = st_up_credit[ST_RIN_PORT] & north_rst_n;

  assign st_up_data[ST_IN]           = st_down_data[ST_RIN_PORT];
  assign st_up_mask[ST_IN]           = st_down_mask[ST_RIN_PORT];
  assign st_up_valid[ST_IN]          = st_down_valid[ST_RIN_PORT];
  assign st_down_credit[ST_RIN_PORT] = st_up_credit[ST_IN];

  assign part_rin_data[0]      = st_down_data[ST_IN];
  assign part_rin_mask[0]      = st_down_mask[ST_IN];
  assign part_rin_valid[0]     = st_down_valid[ST_IN];
  assign st_down_credit[ST_IN] = part_rin_credit[0];

  assign st_up_data[ST_01]   = part_rout_data[0];
  assign st_up_mask[ST_01]   = part_rout_mask[0];
  assign st_up_valid[ST_01]  = part_rout_valid[0];
  assign part_rout_credit[0] = st_up_credit[ST_01];

  assign part_rin_data[1]      = st_down_data[ST_01];
  assign part_rin_mask[1]      = st_down_mask[ST_01];
  assign part_rin_valid[1]     = st_down_valid[ST_01];
  assign st_down_credit[ST_01] = part_rin_credit[1];

  assign st_up_data[ST_12A]  = part_rout_data[1];
  assign st_up_mask[ST_12A]  = part_rout_mask[1];
  assign st_up_valid[ST_12A] = part_rout_valid[1];
  assign part_rout_credit[1] = st_up_credit[ST_12A];

  assign st_up_data[ST_12B]     = st_down_data[ST_12A];
  assign st_up_mask[ST_12B]     = st_down_mask[ST_12A];
  assign st_up_valid[ST_12B]    = st_down_valid[ST_12A];
  assign st_down_credit[ST_12A] = st_up_credit[ST_12B];

  assign part_rin_data[2]       = st_down_data[ST_12B];
  assign part_rin_mask[2]       = st_down_mask[ST_12B];
  assign part_rin_valid[2]      = st_down_valid[ST_12B];
  assign st_down_credit[ST_12B] = part_rin_credit[2];

  assign st_up_data[ST_23]   = part_rout_data[2];
  assign st_up_mask[ST_23]   = part_rout_mask[2];
  assign st_up_valid[ST_23]  = part_rout_valid[2];
  assign part_rout_credit[2] = st_up_credit[ST_23];

  assign part_rin_data[3]      = st_down_data[ST_23];
  assign part_rin_mask[3]      = st_down_mask[ST_23];
  assign part_rin_valid[3]     = st_down_valid[ST_23];
  assign st_down_credit[ST_23] = part_rin_credit[3];

  assign st_up_data[ST_OUT]  = part_rout_data[3];
  assign st_up_mask[ST_OUT]  = part_rout_mask[3];
  assign st_up_valid[ST_OUT] = part_rout_valid[3];
  assign part_rout_credit[3] = st_up_credit[ST_OUT];

  assign st_up_data[ST_ROUT_PORT]  = st_down_data[ST_OUT];
  assign st_up_mask[ST_ROUT_PORT]  = st_down_mask[ST_OUT];
  assign st_up_valid[ST_ROUT_PORT] = st_down_valid[ST_OUT];
  assign st_down_credit[ST_OUT]    = st_up_credit[ST_ROUT_PORT];

  assign rout_data  = st_down_data[ST_ROUT_PORT];
  assign rout_mask  = st_down_mask[ST_ROUT_PORT] & {ROWS{south_rst_n}};
  assign rout_valid = st_down_valid[ST_ROUT_PORT] & south_rst_n;

  // ignore credits offered before the link is up
  assign st_down_credit[ST_ROUT_PORT] = rout_credit & rout_link_up;

  assign stations_busy = |st_down_valid;

  hjp_station u_rin_port (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_RIN_PORT]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_RIN_PORT]),
    .up_mask     (st_up_mask[ST_RIN_PORT]),
    .up_valid    (st_up_valid[ST_RIN_PORT]),
    .up_credit   (st_up_credit[ST_RIN_PORT]),
    .down_data   (st_down_data[ST_RIN_PORT]),
    .down_mask   (st_down_mask[ST_RIN_PORT]),
    .down_valid  (st_down_valid[ST_RIN_PORT]),
    .down_credit (st_down_credit[ST_RIN_PORT])
  );

  hjp_station u_station_in (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_IN]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_IN]),
    .up_mask     (st_up_mask[ST_IN]),
    .up_valid    (st_up_valid[ST_IN]),
    .up_credit   (st_up_credit[ST_IN]),
    .down_data   (st_down_data[ST_IN]),
    .down_mask   (st_down_mask[ST_IN]),
    .down_valid  (st_down_valid[ST_IN]),
    .down_credit (st_down_credit[ST_IN])
  );

  hjp_station u_station_01 (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_01]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_01]),
    .up_mask     (st_up_mask[ST_01]),
    .up_valid    (st_up_valid[ST_01]),
    .up_credit   (st_up_credit[ST_01]),
    .down_data   (st_down_data[ST_01]),
    .down_mask   (st_down_mask[ST_01]),
    .down_valid  (st_down_valid[ST_01]),
    .down_credit (st_down_credit[ST_01])
  );

  hjp_station u_station_12a (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_12A]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_12A]),
    .up_mask     (st_up_mask[ST_12A]),
    .up_valid    (st_up_valid[ST_12A]),
    .up_credit   (st_up_credit[ST_12A]),
    .down_data   (st_down_data[ST_12A]),
    .down_mask   (st_down_mask[ST_12A]),
    .down_valid  (st_down_valid[ST_12A]),
    .down_credit (st_down_credit[ST_12A])
  );

  hjp_station u_station_12b (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_12B]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_12B]),
    .up_mask     (st_up_mask[ST_12B]),
    .up_valid    (st_up_valid[ST_12B]),
    .up_credit   (st_up_credit[ST_12B]),
    .down_data   (st_down_data[ST_12B]),
    .down_mask   (st_down_mask[ST_12B]),
    .down_valid  (st_down_valid[ST_12B]),
    .down_credit (st_down_credit[ST_12B])
  );

  hjp_station u_station_23 (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_23]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_23]),
    .up_mask     (st_up_mask[ST_23]),
    .up_valid    (st_up_valid[ST_23]),
    .up_credit   (st_up_credit[ST_23]),
    .down_data   (st_down_data[ST_23]),
    .down_mask   (st_down_mask[ST_23]),
    .down_valid  (st_down_valid[ST_23]),
    .down_credit (st_down_credit[ST_23])
  );

  hjp_station u_station_out (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_OUT]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_OUT]),
    .up_mask     (st_up_mask[ST_OUT]),
    .up_valid    (st_up_valid[ST_OUT]),
    .up_credit   (st_up_credit[ST_OUT]),
    .down_data   (st_down_data[ST_OUT]),
    .down_mask   (st_down_mask[ST_OUT]),
    .down_valid  (st_down_valid[ST_OUT]),
    .down_credit (st_down_credit[ST_OUT])
  );

  hjp_station u_rout_port (
    .clk         (core_clk),
    .rst_n       (station_rst_n[ST_ROUT_PORT]),
    .test_mode   (test_mode),
    .up_data     (st_up_data[ST_ROUT_PORT]),
    .up_mask     (st_up_mask[ST_ROUT_PORT]),
    .up_valid    (st_up_valid[ST_ROUT_PORT]),
    .up_credit   (st_up_credit[ST_ROUT_PORT]),
    .down_data   (st_down_data[ST_ROUT_PORT]),
    .down_mask   (st_down_mask[ST_ROUT_PORT]),
    .down_valid  (st_down_valid[ST_ROUT_PORT]),
    .down_credit (st_down_credit[ST_ROUT_PORT])
  );

  // partitions
  hjp_partition u_part0 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[0]),
    .rin_data         (part_rin_data[0]),
    .rin_mask         (part_rin_mask[0]),
    .rin_valid        (part_rin_valid[0]),
    .rin_credit       (part_rin_credit[0]),
    .rout_data        (part_rout_data[0]),
    .rout_mask        (part_rout_mask[0]),
    .rout_valid       (part_rout_valid[0]),
    .rout_credit      (part_rout_credit[0]),
    .tl_data          (part_tl_data[0]),
    .tl_valid         (part_tl_valid[0]),
    .tl_ready         (part_tl_ready[0]),
    .cfg_key_sel      (part_key_sel[0]),
    .cfg_slot_sel     (part_slot_sel[0]),
    .cfg_hash_mult    (part_hash_mult[0]),
    .cfg_age_limit    (part_age_limit[0]),
    .cfg_flush_cycles (part_flush_cycles[0]),
    .sts_idle         (part_idle[0]),
    .sts_ready        (part_ready[0]),
    .sts_bist_map     (part_bist_map[0]),
    .bist_en          (part_bist_en[0]),
    .bist_start       (part_bist_start[0]),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  hjp_partition u_part1 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[1]),
    .rin_data         (part_rin_data[1]),
    .rin_mask         (part_rin_mask[1]),
    .rin_valid        (part_rin_valid[1]),
    .rin_credit       (part_rin_credit[1]),
    .rout_data        (part_rout_data[1]),
    .rout_mask        (part_rout_mask[1]),
    .rout_valid       (part_rout_valid[1]),
    .rout_credit      (part_rout_credit[1]),
    .tl_data          (part_tl_data[1]),
    .tl_valid         (part_tl_valid[1]),
    .tl_ready         (part_tl_ready[1]),
    .cfg_key_sel      (part_key_sel[1]),
    .cfg_slot_sel     (part_slot_sel[1]),
    .cfg_hash_mult    (part_hash_mult[1]),
    .cfg_age_limit    (part_age_limit[1]),
    .cfg_flush_cycles (part_flush_cycles[1]),
    .sts_idle         (part_idle[1]),
    .sts_ready        (part_ready[1]),
    .sts_bist_map     (part_bist_map[1]),
    .bist_en          (part_bist_en[1]),
    .bist_start       (part_bist_start[1]),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  hjp_partition u_part2 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[2]),
    .rin_data         (part_rin_data[2]),
    .rin_mask         (part_rin_mask[2]),
    .rin_valid        (part_rin_valid[2]),
    .rin_credit       (part_rin_credit[2]),
    .rout_data        (part_rout_data[2]),
    .rout_mask        (part_rout_mask[2]),
    .rout_valid       (part_rout_valid[2]),
    .rout_credit      (part_rout_credit[2]),
    .tl_data          (part_tl_data[2]),
    .tl_valid         (part_tl_valid[2]),
    .tl_ready         (part_tl_ready[2]),
    .cfg_key_sel      (part_key_sel[2]),
    .cfg_slot_sel     (part_slot_sel[2]),
    .cfg_hash_mult    (part_hash_mult[2]),
    .cfg_age_limit    (part_age_limit[2]),
    .cfg_flush_cycles (part_flush_cycles[2]),
    .sts_idle         (part_idle[2]),
    .sts_ready        (part_ready[2]),
    .sts_bist_map     (part_bist_map[2]),
    .bist_en          (part_bist_en[2]),
    .bist_start       (part_bist_start[2]),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  hjp_partition u_part3 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[3]),
    .rin_data         (part_rin_data[3]),
    .rin_mask         (part_rin_mask[3]),
    .rin_valid        (part_rin_valid[3]),
    .rin_credit       (part_rin_credit[3]),
    .rout_data        (part_rout_data[3]),
    .rout_mask        (part_rout_mask[3]),
    .rout_valid       (part_rout_valid[3]),
    .rout_credit      (part_rout_credit[3]),
    .tl_data          (part_tl_data[3]),
    .tl_valid         (part_tl_valid[3]),
    .tl_ready         (part_tl_ready[3]),
    .cfg_key_sel      (part_key_sel[3]),
    .cfg_slot_sel     (part_slot_sel[3]),
    .cfg_hash_mult    (part_hash_mult[3]),
    .cfg_age_limit    (part_age_limit[3]),
    .cfg_flush_cycles (part_flush_cycles[3]),
    .sts_idle         (part_idle[3]),
    .sts_ready        (part_ready[3]),
    .sts_bist_map     (part_bist_map[3]),
    .bist_en          (part_bist_en[3]),
    .bist_start       (part_bist_start[3]),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out         (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // tie the top's chains until they are stitched
  assign scan_out[TOP_SCAN_LSB +: TOP_CHAINS] = '0;

  // table load
  hjp_load_dist u_load_dist (
    .clk             (core_clk),
    .rst_n           (dist_rst_n),
    .tl_data         (tl_data),
    .tl_valid        (tl_valid),
    .tl_ready        (dist_tl_ready),
    .part_clear_done (part_ready),
    .part_tl_data    (part_tl_data),
    .part_tl_valid   (part_tl_valid),
    .part_tl_ready   (part_tl_ready),
    .empty           (dist_empty)
  );

  // register access
  hjp_apb_bridge u_apb_bridge (
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .apb_paddr    (apb_paddr[11:2]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .apb_request  (apb_request),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_write (bridge_write),
    .bridge_strb  (bridge_strb),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  hjp_regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (regfile_rst_n),
    .apb_request      (apb_request),
    .request_sync     (request_sync),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_write     (bridge_write),
    .bridge_strb      (bridge_strb),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .part_idle        (part_idle),
    .part_ready       (part_ready),
    .stations_busy    (stations_busy),
    .dist_empty       (dist_empty),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running),
    .bist_first       (bist_first),
    .bist_map         (bist_map),
    .bist_start_write (bist_start_write),
    .cfg_key_sel      (part_key_sel),
    .cfg_slot_sel     (part_slot_sel),
    .cfg_hash_mult    (part_hash_mult),
    .cfg_age_limit    (part_age_limit),
    .cfg_flush_cycles (part_flush_cycles)
  );

  // memory BIST
  hjp_bist_ctrl u_bist_ctrl (
    .clk             (core_clk),
    .rst_n           (bist_rst_n),
    .bist_en         (bist_en),
    .bist_start      (bist_start),
    .start_write     (bist_start_write),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .part_bist_en    (part_bist_en),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .part_bist_map   (part_bist_map),
    .running         (bist_running),
    .first_fail      (bist_first),
    .map             (bist_map)
  );

endmodule
