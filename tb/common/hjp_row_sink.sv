// Row-link receiver

module hjp_row_sink (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1535:0] data,
  input  logic [3:0]    mask,
  input  logic          valid,
  output logic          credit
);

  import hjp_tb_pkg::*;

  // controls
  int            delay_min  = 1;
  int            delay_max  = 1;
  bit            withhold   = 1'b0;
  bit            pulse_in_reset = 1'b0;
  hjp_scoreboard scoreboard = null;

  // link state, cleared by the link reset
  int     to_send       = 0;
  longint credits_given = 0;
  longint beats         = 0;
  longint rows          = 0;
  longint last_beat     = -1;
  logic [3:0] last_mask = '0;
  longint due [$];

  // bench-wide counters
  longint cycle       = 0;
  int     reset_edges = 0;
  bit     armed       = 1'b0;
  longint beats_total = 0;
  longint mask_count [16];

  initial credit = 1'b0;

  // Queue credits to announce; they go out one a cycle unless withheld.
  function automatic void grant(int count);
    to_send += count;
  endfunction

  // Return the credits this sink has given and not had back as beats.
  function automatic longint outstanding();
    return credits_given - beats;
  endfunction

  // Check every cycle once a reset has acted: a beat only against a credit,
  // its mask packed low, and the mask zero when no beat is present.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1'b1;
      to_send       = 0;
      credits_given = 0;
      beats         = 0;
      rows          = 0;
      due.delete();
      if (reset_edges >= 2 && (valid !== 1'b0 || mask !== 4'b0000))
        bench_error($sformatf("sink: valid %b mask %b during reset at cycle %0d", valid, mask, cycle));
    end else begin
      reset_edges = 0;
      if (armed) begin
        if (valid === 1'b1) begin
          beats++;
          beats_total++;
          last_beat = cycle;
          last_mask = mask;
          mask_count[mask]++;
          if (!mask_packed_low(mask))
            bench_error($sformatf("sink: mask %b not packed low at cycle %0d", mask, cycle));
          if (beats > credits_given)
            bench_error($sformatf("sink: beat %0d without a credit (%0d given) at cycle %0d", beats, credits_given, cycle));
          for (int r = 0; r < 4; r++) begin
            if (mask[r]) begin
              rows++;
              if (scoreboard != null)
                scoreboard.check_row(data[384 * r +: 384], cycle);
            end
          end
          due.push_back(cycle + longint'($urandom_range(delay_max, delay_min)));
        end else if (valid !== 1'b0) begin
          bench_error($sformatf("sink: valid is %b at cycle %0d", valid, cycle));
        end else if (mask !== 4'b0000) begin
          bench_error($sformatf("sink: mask %b without valid at cycle %0d", mask, cycle));
        end
      end
      for (int i = due.size() - 1; i >= 0; i--) begin
        if (due[i] <= cycle) begin
          to_send++;
          due.delete(i);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n && pulse_in_reset) begin
      credit = 1'($urandom());
    end else if (rst_n && !withhold && to_send > 0) begin
      credit = 1'b1;
      to_send--;
      credits_given++;
    end else begin
      credit = 1'b0;
    end
  end

endmodule
