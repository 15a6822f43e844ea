// Lochinver-HJP bench support

package hjp_tb_pkg;

  import hjp_ref_pkg::*;

  typedef logic [1535:0] beat_data_t;
  typedef logic [3:0]    beat_mask_t;

  localparam int LINK_CREDITS  = 64;

  // error count and verdict
  int    error_count = 0;
  string bench_name  = "bench";

  function automatic void bench_error(string text);
    error_count++;
    $display("ERROR %s", text);
  endfunction

  function automatic void bench_note(string text);
    $display("%s %s", bench_name, text);
  endfunction

  // Print the verdict as the last line and end the run.
  task automatic bench_finish();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  typedef struct {
    beat_data_t data;
    beat_mask_t mask;
  } beat_t;

  // Beats waiting at a sender
  class hjp_beat_queue;

    beat_t beats [$];

    function void push(beat_data_t data, beat_mask_t mask);
      beat_t beat;
      beat.data = data;
      beat.mask = mask;
      beats.push_back(beat);
    endfunction

    function beat_t pop();
      return beats.pop_front();
    endfunction

    function int size();
      return beats.size();
    endfunction

    function void clear();
      beats.delete();
    endfunction

  endclass

  function automatic bit mask_packed_low(beat_mask_t mask);
    return mask == 4'b0001 || mask == 4'b0011 || mask == 4'b0111 || mask == 4'b1111;
  endfunction

  // Order-free scoreboard keyed by the row header. Each expected row has one
  // or two outcomes (survive with a value, or drop). A row with two outcomes
  // belongs to a beat that may see either of two tables or configurations,
  // and every row of one beat must take the same side.
  class hjp_scoreboard;

    typedef struct {
      bit     survive [2];
      row_t   value   [2];
      int     outcomes;
      int     beat;
      bit     seen;
      bit     settled;
      longint sent_cycle;
      longint out_cycle;
      int     side;
    } entry_t;

    entry_t entries     [logic [31:0]];
    int     beat_side   [int];
    longint beat_sent   [int];
    longint beat_out    [int];
    longint rows_expected = 0;
    longint rows_seen     = 0;
    longint rows_dropped  = 0;
    longint max_latency   = 0;
    int     side_count [2] = '{0, 0};

    function void expect_row(row_t row_in, bit survive, row_t row_out, int beat);
      expect_either(row_in, survive, row_out, survive, row_out, beat);
    endfunction

    function void expect_either(row_t row_in, bit survive0, row_t row_out0,
                                bit survive1, row_t row_out1, int beat);
      entry_t entry;
      logic [31:0] header;
      header = row_in[31:0];
      if (entries.exists(header)) begin
        bench_error($sformatf("scoreboard: header %08h used twice", header));
        return;
      end
      entry.survive[0] = survive0;
      entry.survive[1] = survive1;
      entry.value[0]   = row_out0;
      entry.value[1]   = row_out1;
      entry.outcomes   = (survive0 == survive1 && (!survive0 || row_out0 == row_out1)) ? 1 : 2;
      entry.beat       = beat;
      entry.seen       = 0;
      entry.settled    = 0;
      entry.sent_cycle = -1;
      entry.out_cycle  = -1;
      entry.side       = -1;
      entries[header]  = entry;
      rows_expected++;
    endfunction

    // Replace one outcome of a row already expected, as when a setting or a
    // load changes while the row is in flight.
    function void set_outcome(logic [31:0] header, int side, bit survive, row_t value);
      if (!entries.exists(header)) begin
        bench_error($sformatf("scoreboard: set_outcome for unknown row %08h", header));
        return;
      end
      entries[header].survive[side] = survive;
      entries[header].value[side]   = value;
      entries[header].outcomes = (entries[header].survive[0] == entries[header].survive[1]
                                  && (!entries[header].survive[0]
                                      || entries[header].value[0] === entries[header].value[1])) ? 1 : 2;
    endfunction

    function void mark_sent(logic [31:0] header, longint cycle);
      if (entries.exists(header)) begin
        entries[header].sent_cycle = cycle;
        if (!beat_sent.exists(entries[header].beat))
          beat_sent[entries[header].beat] = cycle;
      end
    endfunction

    function longint out_cycle(logic [31:0] header);
      return entries.exists(header) ? entries[header].out_cycle : -1;
    endfunction

    function bit seen(logic [31:0] header);
      return entries.exists(header) && entries[header].seen;
    endfunction

    // Return the side a beat took: 0 old, 1 new, -1 not known.
    function int side_of(int beat);
      return beat_side.exists(beat) ? beat_side[beat] : -1;
    endfunction

    function longint sent_of(int beat);
      return beat_sent.exists(beat) ? beat_sent[beat] : -1;
    endfunction

    function longint first_out_of(int beat);
      return beat_out.exists(beat) ? beat_out[beat] : -1;
    endfunction

    function bit known(logic [31:0] header);
      return entries.exists(header);
    endfunction

    function longint sent_cycle(logic [31:0] header);
      return entries.exists(header) ? entries[header].sent_cycle : -1;
    endfunction

    // Record the side a row took and hold every row of its beat to it.
    function void take_side(logic [31:0] header, int side);
      int beat;
      entries[header].side = side;
      if (entries[header].outcomes < 2)
        return;
      side_count[side]++;
      beat = entries[header].beat;
      if (beat < 0)
        return;
      if (!beat_side.exists(beat)) begin
        beat_side[beat] = side;
      end else if (beat_side[beat] != side) begin
        bench_error($sformatf("scoreboard: beat %0d mixes both tables or settings (row %08h)", beat, header));
      end
    endfunction

    function void check_row(row_t row, longint cycle);
      logic [31:0] header;
      int matched;
      header = row[31:0];
      if (!entries.exists(header)) begin
        bench_error($sformatf("scoreboard: unexpected row %08h at cycle %0d", header, cycle));
        return;
      end
      if (entries[header].seen) begin
        bench_error($sformatf("scoreboard: row %08h seen twice, again at cycle %0d", header, cycle));
        return;
      end
      if (entries[header].settled) begin
        bench_error($sformatf("scoreboard: row %08h came at cycle %0d after the partition had drained", header, cycle));
        return;
      end
      entries[header].seen      = 1;
      entries[header].out_cycle = cycle;
      if (!beat_out.exists(entries[header].beat))
        beat_out[entries[header].beat] = cycle;
      rows_seen++;
      if (entries[header].sent_cycle >= 0 && cycle - entries[header].sent_cycle > max_latency)
        max_latency = cycle - entries[header].sent_cycle;
      matched = -1;
      for (int side = 1; side >= 0; side--)
        if (entries[header].survive[side] && entries[header].value[side] === row)
          matched = side;
      if (matched < 0) begin
        if (!entries[header].survive[0] && !entries[header].survive[1]) begin
          bench_error($sformatf("scoreboard: row %08h should have dropped, came at cycle %0d", header, cycle));
        end else begin
          bench_error($sformatf("scoreboard: row %08h at cycle %0d has wrong bits", header, cycle));
          for (int side = 0; side < 2; side++)
            if (entries[header].survive[side])
              $display("  expected %0d: %h", side, entries[header].value[side]);
          $display("  received  : %h", row);
        end
        return;
      end
      if (entries[header].outcomes == 2 && entries[header].survive[0] && entries[header].survive[1]
          && entries[header].value[0] === entries[header].value[1])
        return;
      take_side(header, matched);
    endfunction

    // Give up the rows still owed, as after a reset.
    function void forget_pending();
      logic [31:0] header;
      if (entries.first(header)) begin
        do begin
          if (!entries[header].seen) begin
            entries[header].survive[0] = 0;
            entries[header].survive[1] = 0;
            entries[header].outcomes   = 1;
          end
        end while (entries.next(header));
      end
    endfunction

    // Count the rows still owed.
    function int pending();
      logic [31:0] header;
      int count;
      count = 0;
      if (entries.first(header)) begin
        do begin
          if (!entries[header].seen && (entries[header].survive[0] && entries[header].survive[1]))
            count++;
        end while (entries.next(header));
      end
      return count;
    endfunction

    // Once nothing is in flight, give every row that has not come and has a
    // drop outcome the side of that outcome, so beat sides can be checked.
    function void settle();
      logic [31:0] header;
      if (entries.first(header)) begin
        do begin
          if (!entries[header].seen && !entries[header].settled && entries[header].outcomes == 2) begin
            if (!entries[header].survive[0]) begin
              entries[header].settled = 1;
              take_side(header, 0);
            end else if (!entries[header].survive[1]) begin
              entries[header].settled = 1;
              take_side(header, 1);
            end
          end
        end while (entries.next(header));
      end
    endfunction

    // Settle the rows that never came: each must have had a drop outcome.
    function void finish();
      logic [31:0] header;
      int missing;
      missing = 0;
      if (entries.first(header)) begin
        do begin
          if (!entries[header].seen) begin
            if (!entries[header].survive[0]) begin
              rows_dropped++;
              if (entries[header].survive[1] && !entries[header].settled)
                take_side(header, 0);
            end else if (!entries[header].survive[1]) begin
              rows_dropped++;
              if (!entries[header].settled)
                take_side(header, 1);
            end else begin
              missing++;
              if (missing <= 8)
                bench_error($sformatf("scoreboard: row %08h never came", header));
            end
          end
        end while (entries.next(header));
      end
      if (missing > 8)
        bench_error($sformatf("scoreboard: %0d rows never came", missing));
    endfunction

    // Print the totals.
    function void summary();
      bench_note($sformatf("scoreboard: %0d rows expected, %0d seen, %0d dropped, longest latency %0d, sides %0d/%0d",
                           rows_expected, rows_seen, rows_dropped, max_latency, side_count[0], side_count[1]));
    endfunction

  endclass

endpackage
