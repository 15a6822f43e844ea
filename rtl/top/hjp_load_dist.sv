// Table-load distributor

module hjp_load_dist
  import hjp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [WORD_W-1:0]                 tl_data,
  input  logic                              tl_valid,
  output logic                              tl_ready,

  input  logic [PARTITIONS-1:0]             part_clear_done,
  output logic [PARTITIONS-1:0][WORD_W-1:0] part_tl_data,
  output logic [PARTITIONS-1:0]             part_tl_valid,
  input  logic [PARTITIONS-1:0]             part_tl_ready,

  output logic                              empty
);

  localparam logic [2:0] TARGET_ALL = 3'd4;

  logic                  all_clear_done;
  logic [WORD_W-1:0]     word;
  logic                  word_valid;
  logic                  word_ready;

  logic [1:0]            header_op;
  logic [2:0]            header_target;
  logic [TL_COUNT_W-1:0] header_count;
  logic                  header_forward;
  logic [PARTITIONS-1:0] header_mask;
  logic [PARTITIONS-1:0] header_dest;
  logic [TL_COUNT_W-1:0] header_words;

  logic                  in_frame;
  logic [TL_COUNT_W-1:0] words_left;
  logic [PARTITIONS-1:0] frame_mask;
  logic [PARTITIONS-1:0] dest;
  logic                  take;

  logic [PARTITIONS-1:0] near_valid;
  logic [PARTITIONS-1:0] near_ready;
  logic [PARTITIONS-1:0][WORD_W-1:0] mid_data;
  logic [PARTITIONS-1:0] mid_valid;
  logic [PARTITIONS-1:0] mid_ready;

  // hold tl_ready low until every partition has cleared its tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_clear_done <= 1'b0;
    end else begin
      all_clear_done <= &part_clear_done;
    end
  end

  // Track the frames at the port
  // A clear keeps the port closed from the cycle after its header is taken
  // until every partition that it names has finished it. When the last word
  // of a frame is taken, no clear is then waiting or running ahead of it, so
  // its words land well within the rule of 300 cycles. Headers are told from
  // data words here, one stage ahead of the decode, because up_ready is
  // registered.
  logic                  port_take;
  logic                  port_in_frame;
  logic [TL_COUNT_W-1:0] port_words_left;
  logic                  port_clear_in;
  logic                  port_clear;
  logic [PARTITIONS-1:0] lane_clear_queued;
  logic [PARTITIONS-1:0] lane_clear_running;
  logic                  clear_block;
  logic                  header_clear;

  assign port_take     = tl_valid & tl_ready;
  assign port_clear_in = ~port_in_frame & (tl_data[TL_OP_LSB +: 2] == TL_OP_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_frame   <= 1'b0;
      port_words_left <= '0;
    end else if (port_take) begin
      if (!port_in_frame) begin
        port_in_frame   <= (tl_data[TL_OP_LSB +: 2] == TL_OP_WRITE) && (tl_data[TL_COUNT_LSB +: TL_COUNT_W] != '0);
        port_words_left <= tl_data[TL_COUNT_LSB +: TL_COUNT_W];
      end else begin
        port_in_frame   <= (port_words_left != TL_COUNT_W'(1));
        port_words_left <= port_words_left - TL_COUNT_W'(1);
      end
    end
  end

  // Follow each clear to the partitions and through their clear
  // A partition holds tl_ready low from the cycle after it takes a clear until
  // the clear ends, and nothing enters a lane behind a clear, so an empty lane
  // shows the clear taken and a high tl_ready after that shows it done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_clear         <= 1'b0;
      lane_clear_queued  <= '0;
      lane_clear_running <= '0;
    end else begin
      if (port_take && port_clear_in) begin
        port_clear <= 1'b1;
      end else if (header_clear) begin
        port_clear <= 1'b0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (header_clear && header_dest[p]) begin
          lane_clear_queued[p] <= 1'b1;
        end else if (lane_clear_queued[p] && !mid_valid[p] && !part_tl_valid[p]) begin
          lane_clear_queued[p]  <= 1'b0;
          lane_clear_running[p] <= 1'b1;
        end else if (lane_clear_running[p] && part_tl_ready[p]) begin
          lane_clear_running[p] <= 1'b0;
        end
      end
    end
  end

  assign clear_block = port_clear | (|lane_clear_queued) | (|lane_clear_running) | (port_take & port_clear_in);

  // register the port
  hjp_skid_buffer #(
    .WIDTH (WORD_W)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .accept     (all_clear_done & ~clear_block),
    .up_data    (tl_data),
    .up_valid   (tl_valid),
    .up_ready   (tl_ready),
    .down_data  (word),
    .down_valid (word_valid),
    .down_ready (word_ready)
  );

  // decode the header
  assign header_op      = word[TL_OP_LSB +: 2];
  assign header_target  = word[TL_TARGET_LSB +: 3];
  assign header_count   = word[TL_COUNT_LSB +: TL_COUNT_W];
  assign header_forward = (header_op == TL_OP_WRITE) | (header_op == TL_OP_CLEAR);

  always_comb begin
    header_mask = '0;
    if (header_target == TARGET_ALL) begin
      header_mask = '1;
    end else if (header_target < TARGET_ALL) begin
      header_mask[header_target[1:0]] = 1'b1;
    end
  end

  assign header_dest  = header_forward ? header_mask : '0;
  assign header_words = (header_op == TL_OP_WRITE) ? header_count : '0;

  // Take a word only when all four near stages have room, also for a frame
  // to fewer partitions. This keeps the header decode off the enables of the
  // register the port, and costs little because the stream is in order anyway.
  assign dest       = in_frame ? frame_mask : header_dest;
  assign word_ready = &near_ready;
  assign take       = word_valid & word_ready;
  assign near_valid = {PARTITIONS{take}} & dest;
  assign header_clear = take & ~in_frame & (header_op == TL_OP_CLEAR);

  // track the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      words_left <= '0;
      frame_mask <= '0;
    end else if (take) begin
      if (!in_frame) begin
        in_frame   <= (header_words != '0);
        words_left <= header_words;
        frame_mask <= header_mask;
      end else begin
        in_frame   <= (words_left != TL_COUNT_W'(1));
        words_left <= words_left - TL_COUNT_W'(1);
      end
    end
  end

  // pass two stages to each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part

    hjp_skid_buffer #(
      .WIDTH (WORD_W)
    ) u_near (
      .clk        (clk),
      .rst_n      (rst_n),
      .accept     (1'b1),
      .up_data    (word),
      .up_valid   (near_valid[p]),
      .up_ready   (near_ready[p]),
      .down_data  (mid_data[p]),
      .down_valid (mid_valid[p]),
      .down_ready (mid_ready[p])
    );

    hjp_skid_buffer #(
      .WIDTH (WORD_W)
    ) u_far (
      .clk        (clk),
      .rst_n      (rst_n),
      .accept     (1'b1),
      .up_data    (mid_data[p]),
      .up_valid   (mid_valid[p]),
      .up_ready   (mid_ready[p]),
      .down_data  (part_tl_data[p]),
      .down_valid (part_tl_valid[p]),
      .down_ready (part_tl_ready[p])
    );

  end

  // a main register is never empty while its skid register is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~in_frame & ~word_valid & ~|mid_valid & ~|part_tl_valid;
    end
  end

`ifndef SYNTHESIS
  // The checks judge the state only once the reset has acted.
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // The port and the decode tell the same words for clear headers
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) header_clear |-> port_clear);
  // A word is taken only while no clear waits or runs
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) port_take |-> !(port_clear || (|lane_clear_queued) || (|lane_clear_running)));
`endif

endmodule
