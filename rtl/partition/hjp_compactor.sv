// Compactor P9 and rows-out register P10

module hjp_compactor
  import hjp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Survivors at P9
  input  logic              p9_valid,
  input  logic [2:0]        p9_count,
  input  logic [BEAT_W-1:0] p9_data,

  // Control
  input  logic              pipe_empty,
  input  logic [7:0]        flush_cycles,

  // Reservation returned to the credit counter
  output logic              refund,
  output logic [1:0]        hold_count,

  // P10 register
  output logic [BEAT_W-1:0] rout_data,
  output logic [ROWS-1:0]   rout_mask,
  output logic              rout_valid
);

  // Survivor counts
  logic [2:0] total;
  logic       full;
  logic       holding;
  logic       due;
  logic       flush;
  logic       emit;
  logic [2:0] hold_next;
  logic [7:0] wait_cycles;

  assign total = 3'(hold_count) + p9_count;
  assign full = total[2];
  assign holding = (hold_count != 2'd0);
  // A FLUSH_CYCLES of 0 lets survivors leave in the cycle they arrive, before
  // any are held.
  assign due = (flush_cycles == 8'd0) || (holding && (wait_cycles >= flush_cycles));
  assign flush = !full && (total != 3'd0) && (pipe_empty || due);
  assign emit = full || flush;

  always_comb begin
    if (full) begin
      hold_next = total - 3'd4;
    end else if (flush) begin
      hold_next = 3'd0;
    end else begin
      hold_next = total;
    end
  end

  // Settle the reservations. The compactor keeps one while it holds rows and
  // spends one for each beat out. A beat without survivors returns its own,
  // and with rows held the incoming beat returns one unless it completes a
  // beat and leaves a rest behind.
  assign refund = p9_valid && (holding ? (total <= 3'd4) : (p9_count == 3'd0));

  // Count the wait of the oldest held survivor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count  <= 2'd0;
      wait_cycles <= 8'd0;
    end else begin
      hold_count <= hold_next[1:0];
      if (hold_next == 3'd0) begin
        wait_cycles <= 8'd0;
      end else if (full || !holding) begin
        wait_cycles <= 8'd1;
      end else if (wait_cycles != 8'hFF) begin
        wait_cycles <= wait_cycles + 8'd1;
      end
    end
  end

  // Rows of the incoming beat, rotated by the held count. A row that fills
  // the output after h held rows and a row that stays after a full beat both
  // come from input row (j - h) mod 4.
  logic [ROWS-1:0][ROW_W-1:0] incoming;
  logic [ROWS-1:0][ROW_W-1:0] rotated;
  logic [2:0][ROW_W-1:0]      held;

  assign incoming = p9_data;

  for (genvar j = 0; j < ROWS; j++) begin : g_rotate
    always_comb begin
      rotated[j] = incoming[j];
      for (int h = 1; h < ROWS; h++) begin
        if (hold_count == 2'(h)) begin
          rotated[j] = incoming[(j - h + ROWS) % ROWS];
        end
      end
    end
  end

  // Held rows
  for (genvar j = 0; j < 3; j++) begin : g_hold
    logic load;

    always_comb begin
      if (full) begin
        load = (3'(j) < hold_next);
      end else begin
        load = !flush && (3'(j) >= 3'(hold_count)) && (3'(j) < total);
      end
    end

    hjp_row_reg #(
      .WIDTH (ROW_W)
    ) u_row_hold (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .d         (rotated[j]),
      .q         (held[j])
    );
  end

  // Beat out
  logic [ROWS-1:0][ROW_W-1:0] out_rows;
  logic [ROWS-1:0]            out_mask;

  for (genvar i = 0; i < ROWS; i++) begin : g_out
    if (i < 3) begin : g_mixed
      assign out_rows[i] = (2'(i) < hold_count) ? held[i] : rotated[i];
    end else begin : g_incoming
      assign out_rows[i] = rotated[i];
    end
    assign out_mask[i] = full || (3'(i) < total);
  end

  hjp_row_reg #(
    .WIDTH (BEAT_W)
  ) u_row_p10 (
    .clk       (clk),
    .enable    (emit),
    .test_mode (test_mode),
    .d         (out_rows),
    .q         (rout_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rout_valid <= 1'b0;
      rout_mask  <= '0;
    end else begin
      rout_valid <= emit;
      rout_mask  <= emit ? out_mask : '0;
    end
  end

endmodule
