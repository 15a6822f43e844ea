// Table-load controller

module hjp_load_ctrl
  import hjp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Table-load port
  input  logic [WORD_W-1:0]     tl_data,
  input  logic                  tl_valid,
  output logic                  tl_ready,

  // Probe pipeline
  input  logic                  drained,
  output logic                  window_open,

  // Writes to the banks
  output logic [BANKS-1:0]      load_enable,
  output logic                  load_write,
  output logic [BUCKET_W-1:0]   load_address,
  output logic [WORD_W-1:0]     load_data,
  output logic                  load_busy,

  // Status
  output logic                  ready,
  output logic                  clear_done,
  output logic                  idle
);

  typedef enum logic [1:0] {
    S_CLEAR,
    S_IDLE,
    S_DRAIN,
    S_WRITE
  } state_t;

  state_t state;
  state_t state_next;

  // Port registers
  logic              taken;
  logic [WORD_W-1:0] taken_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= tl_valid && tl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tl_valid && tl_ready) begin
      taken_data <= tl_data;
    end
  end

  // Two-word buffer behind the port register. tl_ready is registered, so a
  // word can still arrive in the two cycles after the controller stops.
  logic [1:0]        occupancy;
  logic [1:0]        occupancy_next;
  logic [WORD_W-1:0] entry0;
  logic [WORD_W-1:0] entry1;
  logic              word_valid;
  logic [WORD_W-1:0] word;
  logic              consume;
  logic              pop;
  logic              push;

  assign word_valid = (occupancy != 2'd0) || taken;
  assign word = (occupancy != 2'd0) ? entry0 : taken_data;
  assign consume = word_valid && ready && ((state == S_IDLE) || (state == S_WRITE));
  assign pop = consume && (occupancy != 2'd0);
  assign push = taken && !(consume && (occupancy == 2'd0));
  assign occupancy_next = occupancy + 2'(push) - 2'(pop);

  // A word still on its way in, which between frames is the next header
  logic word_pending;

  assign word_pending = (occupancy_next != 2'd0) || (tl_valid && tl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= (occupancy == 2'd2) ? entry1 : taken_data;
    end else if (push && (occupancy == 2'd0)) begin
      entry0 <= taken_data;
    end
    if (push && (occupancy_next == 2'd2)) begin
      entry1 <= taken_data;
    end
  end

  // Header fields
  logic [1:0]            header_op;
  logic [BANK_W-1:0]     header_bank;
  logic [BUCKET_W-1:0]   header_bucket;
  logic [TL_COUNT_W-1:0] header_count;

  assign header_op = word[TL_OP_LSB +: 2];
  assign header_bank = word[TL_BANK_LSB +: BANK_W];
  assign header_bucket = word[TL_BUCKET_LSB +: BUCKET_W];
  assign header_count = word[TL_COUNT_LSB +: TL_COUNT_W];

  // Frame state
  logic                  clear_op;
  logic [BANK_W-1:0]     bank;
  logic [BUCKET_W-1:0]   address;
  logic [TL_COUNT_W-1:0] remaining;
  logic [TL_COUNT_W-1:0] remaining_next;
  logic                  write_word;
  logic                  clear_word;

  assign write_word = (state == S_WRITE) && consume;
  assign clear_word = (state == S_CLEAR);

  always_comb begin
    state_next = state;
    case (state)
      S_CLEAR: begin
        if (address == 8'hFF) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (consume && header_op == TL_OP_CLEAR) begin
          state_next = drained ? S_CLEAR : S_DRAIN;
        end else if (consume && header_op == TL_OP_WRITE && header_count != '0) begin
          state_next = drained ? S_WRITE : S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (drained) begin
          state_next = clear_op ? S_CLEAR : S_WRITE;
        end
      end
      S_WRITE: begin
        if (write_word && remaining == TL_COUNT_W'(1)) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_CLEAR;
      clear_op    <= 1'b0;
      bank        <= '0;
      address     <= '0;
      remaining   <= '0;
      ready       <= 1'b0;
      window_open <= 1'b0;
    end else begin
      state       <= state_next;
      window_open <= (state_next == S_IDLE) && !word_pending;
      remaining <= remaining_next;
      if (state == S_IDLE && consume) begin
        clear_op  <= (header_op == TL_OP_CLEAR);
        bank      <= header_bank;
        address   <= (header_op == TL_OP_CLEAR) ? '0 : header_bucket;
      end else if (write_word) begin
        address   <= address + 8'd1;
      end else if (clear_word) begin
        address   <= address + 8'd1;
      end
      if (clear_word && address == 8'hFF) begin
        ready <= 1'b1;
      end
    end
  end

  always_comb begin
    if (state == S_IDLE && consume) begin
      remaining_next = header_count;
    end else if (write_word) begin
      remaining_next = remaining - TL_COUNT_W'(1);
    end else begin
      remaining_next = remaining;
    end
  end

  assign clear_done = clear_word && (address == 8'hFF) && !ready;

  // Operation for the bank load registers
  for (genvar b = 0; b < BANKS; b++) begin : g_enable
    assign load_enable[b] = clear_word || (write_word && bank == BANK_W'(b));
  end

  assign load_write = clear_word || write_word;
  assign load_address = address;
  assign load_data = clear_word ? '0 : word;
  assign load_busy = (state == S_CLEAR) || (state == S_WRITE);

  // Ready for the next word only with room for the one already on its way.
  // A buffered word in a write is certain to leave in the next cycle, which
  // frees one entry, so a frame streams on after the drain without a gap.
  // Between frames the next word is a header, so only one word at a time is
  // taken there, and no data word of the next frame slips in ahead of its
  // drain. Within a frame, words beyond its count are not taken early.
  logic       accepting;
  logic       sure_pop;
  logic       frame_room;
  logic [9:0] words_held;

  assign words_held = 10'(occupancy_next) + 10'(tl_valid && tl_ready);
  assign frame_room = (10'(remaining_next) > words_held);
  assign accepting = ready && ((state_next == S_WRITE && frame_room) || (state_next == S_IDLE && !word_pending));
  assign sure_pop = (state_next == S_WRITE) && (occupancy_next != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_ready <= 1'b0;
    end else begin
      tl_ready <= accepting && ((3'(occupancy_next) + 3'(tl_ready)) <= (3'd1 + 3'(sure_pop)));
    end
  end

  assign idle = (state == S_IDLE) && (occupancy == 2'd0) && !taken && !(tl_valid && tl_ready);

`ifndef SYNTHESIS
  // The checks judge the state only once the reset has acted: from a random
  // start the reset input reaches the partition an edge late, and that edge
  // takes random state.
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // The ready rule leaves room for every word that the port takes
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) occupancy != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && occupancy == 2'd2 && !pop));
`endif

endmodule
