// Core reset control

module hjp_reset_ctrl
  import hjp_pkg::*;
#(
  parameter int STATIONS   = 8,
  parameter int LINK_DELAY = 2
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  apb_request,

  output logic [PARTITIONS-1:0] part_rst_n,
  output logic [STATIONS-1:0]   station_rst_n,
  output logic                  dist_rst_n,
  output logic                  regfile_rst_n,
  output logic                  bist_rst_n,
  output logic                  rout_link_up
);

  localparam int LEAVES = PARTITIONS + STATIONS + 4;
  localparam int LINK   = LEAVES - 1;

  logic                  sync_rst_n;
  logic                  release_n;
  logic                  trunk_n;
  logic [LEAVES-1:0]     leaf_n;
  logic [LINK_DELAY-1:0] link_pipe;

  hjp_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sync_rst_n)
  );

  // Hold the core in reset until the APB request has been seen low. A request
  // raised before the reset could otherwise take effect after it.
  always_ff @(posedge core_clk) begin
    if (!sync_rst_n) begin
      release_n <= 1'b0;
    end else if (!apb_request) begin
      release_n <= 1'b1;
    end
  end

  // The synchronizer clears the trunk and every leaf at its first edge, so
  // the whole core enters reset one edge after it. The release still comes
  // through the stages, so every partition and station leaves reset in the
  // same cycle. Each unit takes a leaf register alone, which keeps the
  // synchronizer off single-cycle paths into the units.
  always_ff @(posedge core_clk) begin
    if (!sync_rst_n) begin
      trunk_n <= 1'b0;
      leaf_n  <= '0;
    end else begin
      trunk_n <= release_n;
      leaf_n  <= {LEAVES{trunk_n}};
    end
  end

  assign part_rst_n    = leaf_n[PARTITIONS-1:0];
  assign station_rst_n = leaf_n[PARTITIONS +: STATIONS];
  assign dist_rst_n    = leaf_n[PARTITIONS + STATIONS];
  assign regfile_rst_n = leaf_n[PARTITIONS + STATIONS + 1];
  assign bist_rst_n    = leaf_n[PARTITIONS + STATIONS + 2];

  // Raise the link only after the rows-out credit path is out of reset,
  // including the input register and counter inside partition 3.
  always_ff @(posedge core_clk) begin
    if (!leaf_n[LINK]) begin
      link_pipe <= '0;
    end else begin
      link_pipe <= {link_pipe[LINK_DELAY-2:0], 1'b1};
    end
  end

  assign rout_link_up = link_pipe[LINK_DELAY-1];

endmodule
