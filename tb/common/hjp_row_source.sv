// Row-link sender

module hjp_row_source (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          credit,
  output logic [1535:0] data,
  output logic [3:0]    mask,
  output logic          valid
);

  import hjp_tb_pkg::*;

  // controls
  int            gap_percent  = 0;
  int            spacing      = 1;
  bit            enable       = 1'b1;
  bit            noise        = 1'b1;
  bit            send_in_reset = 1'b0;
  logic [31:0]   reset_header = 32'hF000_0000;
  hjp_scoreboard scoreboard   = null;

  // link state, cleared by the link reset
  int     credits       = 0;
  longint credit_pulses = 0;
  longint beats_sent    = 0;
  longint rows_sent     = 0;
  longint last_sent     = -1;

  // bench-wide counters
  longint cycle         = 0;
  int     reset_edges   = 0;
  bit     link_up       = 1'b0;
  longint beats_in_reset = 0;

  hjp_beat_queue pending = new();

  initial begin
    valid = 1'b0;
    mask  = '0;
    data  = '0;
  end

  function automatic void push(beat_data_t beat_data, beat_mask_t beat_mask);
    pending.push(beat_data, beat_mask);
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  function automatic void clear();
    pending.clear();
  endfunction

  task automatic wait_empty();
    while (pending.size() != 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic beat_data_t random_beat();
    beat_data_t value;
    for (int i = 0; i < 48; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // Count credits on the rising edge. A credit while the link is in reset is
  // an error once the reset has acted, and a count above 64 means the
  // receiver returned more than it owns.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_edges++;
      link_up       = 1'b0;
      credits       = 0;
      credit_pulses = 0;
      beats_sent    = 0;
      rows_sent     = 0;
      if (reset_edges >= 2 && credit === 1'b1)
        bench_error($sformatf("source: credit pulse during reset at cycle %0d", cycle));
    end else begin
      reset_edges = 0;
      if (link_up && credit === 1'b1) begin
        credits++;
        credit_pulses++;
        if (credits > LINK_CREDITS)
          bench_error($sformatf("source: %0d credits outstanding at cycle %0d", credits, cycle));
      end
      link_up = 1'b1;
    end
  end

  // Drive on the falling edge; the receiver takes the beat on the next rise.
  always @(negedge clk) begin
    if (!rst_n && send_in_reset) begin
      valid = 1'b1;
      data  = random_beat();
      for (int r = 0; r < 4; r++)
        data[384 * r +: 32] = reset_header + 32'(r);
      reset_header = reset_header + 4;
      mask  = 4'b1111;
      beats_in_reset++;
    end else if (rst_n && link_up && enable && credits > 0 && pending.size() != 0
                 && (last_sent < 0 || cycle + 1 - last_sent >= spacing)
                 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      beat_t beat;
      beat  = pending.pop();
      valid = 1'b1;
      data  = beat.data;
      mask  = beat.mask;
      credits--;
      beats_sent++;
      last_sent = cycle + 1;
      for (int r = 0; r < 4; r++) begin
        if (beat.mask[r]) begin
          rows_sent++;
          if (scoreboard != null)
            scoreboard.mark_sent(beat.data[384 * r +: 32], cycle + 1);
        end
      end
    end else begin
      valid = 1'b0;
      mask  = noise ? 4'($urandom()) : 4'b0000;
      if (noise)
        data = random_beat();
    end
  end

endmodule
