// Memory BIST controller

module hjp_bist_ctrl
  import hjp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 bist_en,
  input  logic                                 bist_start,
  input  logic                                 start_write,
  output logic                                 bist_done,
  output logic                                 bist_fail,

  output logic [PARTITIONS-1:0]                part_bist_en,
  output logic [PARTITIONS-1:0]                part_bist_start,
  input  logic [PARTITIONS-1:0]                part_bist_done,
  input  logic [PARTITIONS-1:0]                part_bist_fail,
  input  logic [PARTITIONS-1:0][PART_MACROS-1:0] part_bist_map,

  output logic                                 running,
  output logic [6:0]                           first_fail,
  output logic [TOP_MACROS-1:0]                map
);

  localparam logic [6:0] NO_FAIL = 7'd127;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_CAPTURE,
    BIST_ENCODE
  } bist_state_t;

  bist_state_t                   state;
  logic                          enable_q;
  logic                          enable_stage;
  logic                          start_q;
  logic                          start_request;
  logic                          start_issue;
  logic [PARTITIONS-1:0]         done_q;
  logic [PARTITIONS-1:0]         fail_q;
  logic [TOP_MACROS-1:0]         map_q;
  logic [PARTITIONS-1:0]         done_seen_low;
  logic                          all_done;
  logic                          fail_capture;
  logic [PARTITIONS-1:0]         part_any;
  logic [PARTITIONS-1:0][4:0]    part_first;
  logic [6:0]                    first_next;

  // BIST mode is static, so its copies need no reset
  always_ff @(posedge clk) begin
    enable_q     <= bist_en;
    enable_stage <= enable_q;
    part_bist_en <= {PARTITIONS{enable_stage}};
  end

  // register the partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      done_q  <= '0;
      fail_q  <= '0;
      map_q   <= '0;
    end else begin
      start_q <= bist_start;
      done_q  <= part_bist_done;
      fail_q  <= part_bist_fail;
      map_q   <= part_bist_map;
    end
  end

  assign start_request = (start_q | start_write) & enable_q & (state == BIST_IDLE);

  // Send the start through one shared and one register for each partition,
  // the same depth for all four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_issue     <= 1'b0;
      part_bist_start <= '0;
    end else begin
      start_issue     <= start_request;
      part_bist_start <= {PARTITIONS{start_issue}};
    end
  end

  // A partition's done stays high from its previous run until it sees the new
  // start, so take it as final only after it has been seen low.
  assign all_done = &(done_seen_low & done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= BIST_IDLE;
      done_seen_low <= '0;
      fail_capture  <= 1'b0;
      running       <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      first_fail    <= NO_FAIL;
      map           <= '0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start_request) begin
            state         <= BIST_RUN;
            done_seen_low <= '0;
            running       <= 1'b1;
            bist_done     <= 1'b0;
            bist_fail     <= 1'b0;
            first_fail    <= NO_FAIL;
            map           <= '0;
          end
        end
        BIST_RUN: begin
          done_seen_low <= done_seen_low | ~done_q;
          if (all_done) begin
            state        <= BIST_CAPTURE;
            map          <= map_q;
            fail_capture <= |fail_q;
          end
        end
        BIST_CAPTURE: begin
          state <= BIST_ENCODE;
        end
        default: begin
          state      <= BIST_IDLE;
          running    <= 1'b0;
          bist_done  <= 1'b1;
          bist_fail  <= fail_capture;
          first_fail <= first_next;
        end
      endcase
    end
  end

  // find the first failing macro, within each partition first
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_any[p]   <= |map[p*PART_MACROS +: PART_MACROS];
      part_first[p] <= '0;
      for (int m = PART_MACROS - 1; m >= 0; m--) begin
        if (map[p*PART_MACROS + m]) begin
          part_first[p] <= 5'(m);
        end
      end
    end
  end

  always_comb begin
    first_next = NO_FAIL;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (part_any[p]) begin
        first_next = 7'(p * PART_MACROS) + {2'b00, part_first[p]};
      end
    end
  end

endmodule
