// hjp_partition testbench

`timescale 1ns/1ps

module hjp_partition_tb;

  import hjp_ref_pkg::*;
  import hjp_tb_pkg::*;

  localparam int P            = 0;
  localparam int CLEAR_CYCLES = 256;
  localparam int LANES        = 2;
  localparam int LATENCY      = 12;
  localparam int RESET_CYCLES = 56;

  // ports
  logic          core_clk;
  logic          core_rst_n;
  logic [1535:0] rin_data;
  logic [3:0]    rin_mask;
  logic          rin_valid;
  logic          rin_credit;
  logic [1535:0] rout_data;
  logic [3:0]    rout_mask;
  logic          rout_valid;
  logic          rout_credit;
  logic [127:0]  tl_data;
  logic          tl_valid;
  logic          tl_ready;
  logic [1:0]    cfg_key_sel;
  logic [1:0]    cfg_slot_sel;
  logic [31:0]   cfg_hash_mult;
  logic [11:0]   cfg_age_limit;
  logic [7:0]    cfg_flush_cycles;
  logic          sts_idle;
  logic          sts_ready;
  logic [21:0]   sts_bist_map;
  logic          bist_en;
  logic          bist_start;
  logic          bist_done;
  logic          bist_fail;
  logic          scan_en;
  logic          test_mode;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;

  hjp_clock_reset u_clock (
    .clk   (core_clk),
    .rst_n (core_rst_n)
  );

  hjp_row_source u_source (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .credit (rin_credit),
    .data   (rin_data),
    .mask   (rin_mask),
    .valid  (rin_valid)
  );

  hjp_row_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .data   (rout_data),
    .mask   (rout_mask),
    .valid  (rout_valid),
    .credit (rout_credit)
  );

  hjp_tl_driver u_tl (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .data  (tl_data),
    .valid (tl_valid),
    .ready (tl_ready)
  );

  hjp_partition dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rin_data         (rin_data),
    .rin_mask         (rin_mask),
    .rin_valid        (rin_valid),
    .rin_credit       (rin_credit),
    .rout_data        (rout_data),
    .rout_mask        (rout_mask),
    .rout_valid       (rout_valid),
    .rout_credit      (rout_credit),
    .tl_data          (tl_data),
    .tl_valid         (tl_valid),
    .tl_ready         (tl_ready),
    .cfg_key_sel      (cfg_key_sel),
    .cfg_slot_sel     (cfg_slot_sel),
    .cfg_hash_mult    (cfg_hash_mult),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_flush_cycles (cfg_flush_cycles),
    .sts_idle         (sts_idle),
    .sts_ready        (sts_ready),
    .sts_bist_map     (sts_bist_map),
    .bist_en          (bist_en),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run state
  hjp_scoreboard scoreboard;
  string         test_name;
  int            seed;
  longint        watchdog_cycles;
  int            credits_granted = 64;
  bit            bist_used = 1'b0;

  function automatic longint now();
    return u_clock.cycle;
  endfunction

  // Stimulus and expectations. These live in a class so that the simulator
  // compiles them once rather than into every call site.
  class partition_stimulus;

    localparam int P     = 0;
    localparam int LANES = 2;

    hjp_scoreboard scoreboard;
    hjp_beat_queue outbox;
    logic [31:0]   next_header = 32'h0000_0001;
    int            next_beat   = 0;
    logic [31:0]   hit_keys [$];
    logic [31:0]   bank_keys [16][$];
    bit            rows_apart  = 1'b0;

    function beat_data_t random_beat();
      beat_data_t value;
      for (int i = 0; i < 48; i++)
        value[32 * i +: 32] = $urandom();
      return value;
    endfunction

    function logic [31:0] random_word();
      return $urandom();
    endfunction

    function row_t random_row();
      row_t row;
      for (int i = 0; i < 12; i++)
        row[32 * i +: 32] = $urandom();
      return row;
    endfunction

    function logic [31:0] random_nonzero();
      logic [31:0] value;
      do value = $urandom(); while (value == '0);
      return value;
    endfunction

    // Return a key that misses in the current table.
    function logic [31:0] miss_key();
      logic [31:0] key;
      logic [31:0] attribute;
      do key = random_nonzero(); while (ref_lookup(P, key, attribute));
      return key;
    endfunction

    // Return a key that hits, uniform over the loaded keys.
    function logic [31:0] hit_key();
      logic [31:0] key;
      logic [31:0] attribute;
      repeat (64) begin
        key = hit_keys[$urandom_range(hit_keys.size() - 1)];
        if (ref_lookup(P, key, attribute))
          return key;
      end
      bench_error("bench: no hit key left in the table");
      return key;
    endfunction

    function logic [31:0] hit_key_in_bank(int bank);
      logic [31:0] key;
      logic [31:0] attribute;
      repeat (64) begin
        key = bank_keys[bank][$urandom_range(bank_keys[bank].size() - 1)];
        if (ref_lookup(P, key, attribute))
          return key;
      end
      bench_error($sformatf("bench: no hit key left in bank %0d", bank));
      return key;
    endfunction

    // Fill a row whose mask bit is 0 with a header that no row uses and a
    // loaded key in every key field, so that it survives if it is ever probed.
    function row_t decoy_row();
      row_t row;
      row = random_row();
      row[31:0] = 32'hE000_0000 | ($urandom() & 32'h0FFF_FFFF);
      if (hit_keys.size() != 0)
        for (int k = 0; k < 4; k++)
          row[32 + 32 * k +: 32] = hit_keys[$urandom_range(hit_keys.size() - 1)];
      return row;
    endfunction

    // Build a row with a fresh header and the given probe key.
    function row_t make_row(logic [31:0] key);
      row_t row;
      row = random_row();
      row[31:0] = next_header;
      next_header++;
      row[32 + 32 * ref_get_key_sel(P) +: 32] = key;
      return row;
    endfunction

    // Queue one beat whose rows have one expected outcome.
    function void send_beat(row_t rows [4], logic [3:0] mask);
      beat_data_t data;
      data = random_beat();
      for (int r = 0; r < 4; r++) begin
        if (mask[r]) begin
          row_t result;
          bit   survive;
          survive = ref_probe(P, rows[r], result);
          scoreboard.expect_row(rows[r], survive, result, next_beat);
          data[384 * r +: 384] = rows[r];
        end else begin
          data[384 * r +: 384] = decoy_row();
        end
      end
      next_beat++;
      outbox.push(data, mask);
    endfunction

    // Queue one beat with two outcomes per row, computed beforehand.
    function void send_beat_either(row_t rows [4], logic [3:0] mask, bit survive_old [4], row_t old_rows [4],
                                    bit survive_new [4], row_t new_rows [4]);
      beat_data_t data;
      data = random_beat();
      for (int r = 0; r < 4; r++) begin
        if (mask[r]) begin
          scoreboard.expect_either(rows[r], survive_old[r], old_rows[r], survive_new[r], new_rows[r],
                                   rows_apart ? -1 : next_beat);
          data[384 * r +: 384] = rows[r];
        end else begin
          data[384 * r +: 384] = decoy_row();
        end
      end
      next_beat++;
      outbox.push(data, mask);
    endfunction

    // Queue a beat of four rows whose keys all hit, spread uniformly.
    function void send_hit_beat();
      row_t rows [4];
      for (int r = 0; r < 4; r++)
        rows[r] = make_row(hit_key());
      send_beat(rows, 4'b1111);
    endfunction

    // Queue a beat with a random mask and a given chance of a hit per row.
    function void send_random_beat(int hit_percent, int null_percent);
      row_t       rows [4];
      logic [3:0] mask;
      do mask = 4'($urandom()); while (mask == 4'b0000);
      for (int r = 0; r < 4; r++) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < null_percent)
          rows[r] = make_row('0);
        else if (pick < null_percent + hit_percent)
          rows[r] = make_row(hit_key());
        else
          rows[r] = make_row(miss_key());
      end
      send_beat(rows, mask);
    endfunction

    // Apply a stream of one or more frames to the model.
    function void apply_words(word_t words [$]);
      word_t frame [$];
      int    index;
      index = 0;
      while (index < words.size()) begin
        int length;
        length = ref_frame_length(words[index]);
        frame.delete();
        for (int i = 0; i < length && index + i < words.size(); i++)
          frame.push_back(words[index + i]);
        ref_frame(P, frame);
        index += length;
      end
    endfunction

    // Build a frame that writes buckets of one bank with two fresh keys each.
    function void make_fill(int bank, int first, int count, ref word_t words [$]);
      words.push_back(ref_make_header(0, $urandom_range(7), bank, first, count) | (word_t'($urandom()) << 29));
      for (int i = 0; i < count; i++) begin
        logic [31:0] key0;
        logic [31:0] key1;
        int          bucket;
        bucket = (first + i) % 256;
        key0 = ref_key_for(P, bank, bucket, $urandom_range(1000000));
        do key1 = ref_key_for(P, bank, bucket, $urandom_range(1000000)); while (key1 == key0);
        words.push_back(ref_make_bucket(key0, random_word(), key1, random_word()));
        hit_keys.push_back(key0);
        hit_keys.push_back(key1);
        bank_keys[bank].push_back(key0);
        bank_keys[bank].push_back(key1);
      end
    endfunction

    function void forget_keys();
      hit_keys.delete();
      for (int bank = 0; bank < 16; bank++)
        bank_keys[bank].delete();
    endfunction

    // Hold each two-sided beat to its window: a beat sent after the change
    // must see the new side, and a beat whose rows left within nine cycles of
    // the change entered the hash stage before it and must see the old side.
    function void check_sides(int first_beat, int last_beat, longint change_edge, string what);
      int count [2];
      count = '{0, 0};
      scoreboard.settle();
      for (int beat = first_beat; beat < last_beat; beat++) begin
        int side;
        side = scoreboard.side_of(beat);
        if (side < 0)
          continue;
        count[side]++;
        if (side == 0 && scoreboard.sent_of(beat) > change_edge)
          bench_error($sformatf("%s: beat %0d sent at %0d, after the change at %0d, saw the old side",
                                what, beat, scoreboard.sent_of(beat), change_edge));
        if (side == 1 && scoreboard.first_out_of(beat) >= 0 && scoreboard.first_out_of(beat) <= change_edge + 8)
          bench_error($sformatf("%s: beat %0d left at %0d, before the change at %0d could reach it, saw the new side",
                                what, beat, scoreboard.first_out_of(beat), change_edge));
      end
      bench_note($sformatf("%s: %0d beats old, %0d beats new", what, count[0], count[1]));
      if (count[0] + count[1] == 0)
        bench_error($sformatf("%s: no beat showed a side", what));
    endfunction

    // Return a key that misses and lands in the given bank.
    function logic [31:0] miss_key_in_bank(int bank);
      logic [31:0] key;
      logic [31:0] attribute;
      do key = ref_key_for(P, bank, $urandom_range(255), $urandom_range(1000000));
      while (ref_lookup(P, key, attribute));
      return key;
    endfunction

    // Return a random order of the 16 banks.
    function void shuffle_banks(ref int banks [16]);
      for (int i = 0; i < 16; i++)
        banks[i] = i;
      for (int i = 15; i > 0; i--) begin
        int j;
        int t;
        j = $urandom_range(i);
        t = banks[i];
        banks[i] = banks[j];
        banks[j] = t;
      end
    endfunction

    // Return the cycles a beat spends in arbitration: each group of LANES rows
    // takes as many cycles as its most requested bank has live rows, at least one.
    function int arbitration_cycles(int lane_banks [4], logic [3:0] mask);
      int total;
      total = 0;
      for (int group = 0; group < 4 / LANES; group++) begin
        int busiest;
        busiest = 1;
        for (int r = group * LANES; r < (group + 1) * LANES; r++) begin
          int load;
          load = 0;
          for (int q = group * LANES; q < (group + 1) * LANES; q++)
            if (mask[r] && mask[q] && lane_banks[q] == lane_banks[r])
              load++;
          if (load > busiest)
            busiest = load;
        end
        total += busiest;
      end
      return total;
    endfunction

    // Pick four different banks other than bank 0, where a null key would hash.
    function void pick_banks(ref int lane_banks [4]);
      int banks [16];
      int count;
      shuffle_banks(banks);
      count = 0;
      for (int i = 0; i < 16 && count < 4; i++) begin
        if (banks[i] != 0) begin
          lane_banks[count] = banks[i];
          count++;
        end
      end
    endfunction

    // Build rows for a lone beat: the given banks, survivors where asked.
    function void lone_rows(int banks [4], bit hit [4], bit null_key [4], ref row_t rows [4]);
      for (int r = 0; r < 4; r++) begin
        if (null_key[r])
          rows[r] = make_row('0);
        else if (hit[r])
          rows[r] = make_row(hit_key_in_bank(banks[r]));
        else
          rows[r] = make_row(miss_key_in_bank(banks[r]));
      end
    endfunction

  endclass

  partition_stimulus stim;

  // Monitor state

  typedef enum int { POST_RESET, POST_CLEAR, POST_ANNOUNCE, POST_DONE } post_state_t;

  post_state_t post_state   = POST_RESET;
  longint      release_edge = 0;
  int          announce     = 0;
  int          owed         = 0;
  longint      credit_due [$];
  int          reset_edges  = 0;
  bit          armed        = 1'b0;
  longint      idle_low_until = 0;
  longint      rin_edges [$];

  // table-load framing as seen at the port
  int          tl_words_left  = 0;
  bit          tl_clearing    = 1'b0;
  longint      tl_clear_edge  = 0;
  longint      tl_offer_edge  = -1;
  bit          tl_first_data  = 1'b0;
  longint      tl_last_take   = 0;

  // Configuration

  task automatic set_cfg(int key_sel, int slot_sel, logic [31:0] mult);
    @(negedge core_clk);
    cfg_key_sel   = 2'(key_sel);
    cfg_slot_sel  = 2'(slot_sel);
    cfg_hash_mult = mult;
    ref_set_cfg(P, key_sel, slot_sel, mult);
  endtask

  // Table load

  longint tl_worst_header = 0;
  longint tl_worst_first  = 0;

  // Send words through the table-load port and apply them to the model.
  task automatic load(word_t words [$]);
    stim.apply_words(words);
    u_tl.send_frame(words);
  endtask

  // Fill the first and last two buckets of every bank, where a clear
  // that stops one address short or starts one late would leave entries.
  logic [31:0] edge_keys [$];

  task automatic edge_fill();
    word_t words [$];
    int    first;
    first = stim.hit_keys.size();
    for (int bank = 0; bank < 16; bank++)
      stim.make_fill(bank, 254, 4, words);
    edge_keys.delete();
    for (int i = first; i < stim.hit_keys.size(); i++)
      edge_keys.push_back(stim.hit_keys[i]);
    load(words);
  endtask

  // Probe every edge key once.
  task automatic send_edge_keys();
    row_t rows [4];
    for (int i = 0; i < edge_keys.size(); i += 4) begin
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(edge_keys[(i + r) % edge_keys.size()]);
      stim.send_beat(rows, 4'b1111);
    end
  endtask

  // Fill every bank with a run of buckets.
  task automatic fill_table(int buckets);
    word_t words [$];
    for (int bank = 0; bank < 16; bank++)
      stim.make_fill(bank, $urandom_range(255), buckets, words);
    bench_note($sformatf("load %0d words", words.size()));
    load(words);
  endtask

  // Reset and link start

  task automatic reset_dut(int cycles);
    u_source.clear();
    u_source.enable = 1'b1;
    u_sink.withhold = 1'b0;
    u_clock.assert_reset(cycles);
    scoreboard.forget_pending();
    ref_clear(P);
    stim.forget_keys();
  endtask

  // Wait for the post-reset clear and the 64 credits, then grant credits.
  task automatic start_link(int grant);
    longint deadline;
    deadline = now() + CLEAR_CYCLES + 200;
    while (!(post_state == POST_DONE && u_source.credits == LINK_CREDITS) && now() < deadline)
      @(posedge core_clk);
    if (u_source.credits != LINK_CREDITS)
      bench_error($sformatf("start: %0d credits after the post-reset clear", u_source.credits));
    credits_granted = grant;
    u_sink.grant(grant);
    u_clock.wait_cycles(grant + 2);
  endtask

  task automatic boot(int grant);
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    bist_start       = 1'b0;
    cfg_age_limit    = 12'd256;
    cfg_flush_cycles = 8'd8;
    set_cfg(0, 0, 32'h9E37_79B1);
    reset_dut(RESET_CYCLES);
    start_link(grant);
  endtask

  // Drain and settle

  // Wait until every queued beat has gone, every owed row has come, and the
  // partition reports idle for 16 cycles.
  task automatic drain(int timeout);
    longint deadline;
    int     quiet;
    deadline = now() + timeout;
    quiet = 0;
    while (quiet < 16 && now() < deadline) begin
      @(posedge core_clk);
      if (u_source.queued() == 0 && !u_tl.busy && scoreboard.pending() == 0 && sts_idle === 1'b1
          && (u_sink.withhold || (u_sink.to_send == 0 && u_sink.due.size() == 0)))
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 16)
      bench_error($sformatf("drain: not idle after %0d cycles (queued %0d, rows owed %0d, sts_idle %b)",
                            timeout, u_source.queued(), scoreboard.pending(), sts_idle));
  endtask

  // Check that the sender got back one credit per beat on top of the 64.
  function automatic void check_rin_credits(string where);
    if (u_source.credit_pulses != LINK_CREDITS + u_source.beats_sent)
      bench_error($sformatf("%s: %0d rin_credit pulses for %0d beats sent", where,
                            u_source.credit_pulses, u_source.beats_sent));
  endfunction

  // Spend every credit the partition should hold with lone one-row beats
  // while the sink returns none: exactly that many beats must come out. Then
  // release the sink and let the rest through.
  task automatic credit_audit();
    logic [31:0] key;
    word_t       words [$];
    longint      held;
    longint      beats_at_start;
    row_t        rows [4];
    int          bank;
    int          bucket;

    key = ref_key_for(P, 15, 255, 777);
    ref_bank_bucket(P, key, bank, bucket);
    words.push_back(ref_make_header(0, 0, bank, bucket, 1));
    words.push_back(ref_make_bucket(key, 32'hA0D1_7000, '0, '0));
    load(words);

    held = u_sink.outstanding();
    bench_note($sformatf("audit: %0d credits held by the partition", held));
    u_sink.withhold = 1'b1;
    beats_at_start = u_sink.beats;
    for (int i = 0; i < held + 2; i++) begin
      rows[0] = stim.make_row(key);
      stim.send_beat(rows, 4'b0001);
      u_clock.wait_cycles(14);
    end
    u_clock.wait_cycles(40);
    if (u_sink.beats - beats_at_start != held)
      bench_error($sformatf("audit: %0d beats came on %0d held credits", u_sink.beats - beats_at_start, held));
    u_sink.withhold = 1'b0;
    drain(2000);
  endtask

  // Close a run: drain, audit the credits on both links, and settle the scoreboard.
  task automatic finish_run();
    bench_note("drain");
    drain(20000);
    check_rin_credits("drain");
    credit_audit();
    check_rin_credits("audit");
    if (u_sink.outstanding() != credits_granted)
      bench_error($sformatf("audit: sink holds %0d of %0d credits out", u_sink.outstanding(), credits_granted));
    if (sts_idle !== 1'b1)
      bench_error("finish: sts_idle low at the end");
    scoreboard.finish();
    scoreboard.summary();
    bench_note($sformatf("longest table-load waits: header %0d, first data word %0d", tl_worst_header, tl_worst_first));
    bench_note($sformatf("%0d beats in, %0d beats out, %0d cycles", u_source.beats_sent, u_sink.beats, now()));
    bench_finish();
  endtask

  // Monitors

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1'b1;
      post_state    = POST_RESET;
      credit_due.delete();
      tl_words_left = 0;
      tl_clearing   = 1'b0;
      tl_offer_edge = -1;
      rin_edges.delete();
      if (reset_edges >= 2) begin
        if (sts_ready !== 1'b0)
          bench_error($sformatf("reset: sts_ready is %b at cycle %0d", sts_ready, now()));
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          bench_error($sformatf("reset: bist_done %b bist_fail %b at cycle %0d", bist_done, bist_fail, now()));
        if (sts_bist_map !== '0)
          bench_error($sformatf("reset: sts_bist_map %h at cycle %0d", sts_bist_map, now()));
        if (rin_credit !== 1'b0)
          bench_error($sformatf("reset: rin_credit high at cycle %0d", now()));
      end
    end else if (armed) begin
      reset_edges = 0;
      post_reset_check();
      idle_check();
      tl_check();
      if (!bist_used && (bist_done !== 1'b0 || bist_fail !== 1'b0 || sts_bist_map !== '0))
        bench_error($sformatf("bist: done %b fail %b map %h with no run at cycle %0d",
                              bist_done, bist_fail, sts_bist_map, now()));
    end
  end

  // After a reset: the clear, then 64 pulses on consecutive cycles.
  function automatic void post_reset_check();
    case (post_state)
      POST_RESET: begin
        release_edge   = now();
        post_state     = POST_CLEAR;
        announce       = 0;
        idle_low_until = now() + CLEAR_CYCLES - 6;
        if (rin_credit !== 1'b0 || sts_ready !== 1'b0)
          bench_error($sformatf("post-reset: rin_credit %b sts_ready %b at release", rin_credit, sts_ready));
      end
      POST_CLEAR: begin
        if (sts_ready !== 1'b0 && now() - release_edge < CLEAR_CYCLES)
          bench_error($sformatf("post-reset: sts_ready after %0d cycles", now() - release_edge));
        if (rin_credit === 1'b1) begin
          if (now() - release_edge < CLEAR_CYCLES || now() - release_edge > CLEAR_CYCLES + 8)
            bench_error($sformatf("post-reset: first credit %0d cycles after the reset", now() - release_edge));
          bench_note($sformatf("post-reset: first credit %0d cycles after the reset", now() - release_edge));
          announce   = 0;
          owed       = LINK_CREDITS;
          post_state = POST_ANNOUNCE;
        end else if (now() - release_edge > CLEAR_CYCLES + 8) begin
          bench_error("post-reset: no credit after the clear");
          post_state = POST_DONE;
        end
      end
      POST_ANNOUNCE: ;
      POST_DONE: begin
        if (sts_ready !== 1'b1)
          bench_error($sformatf("post-reset: sts_ready is %b at cycle %0d", sts_ready, now()));
      end
    endcase

    // The partition owes 64 credits from its announcement plus one for each
    // beat that has left its row buffer, and pulses in every cycle in which it
    // owes one. A beat sent into the idle partition leaves after 6 cycles.
    if (post_state == POST_ANNOUNCE) begin
      bit expected;
      while (credit_due.size() != 0 && credit_due[0] <= now()) begin
        owed++;
        void'(credit_due.pop_front());
      end
      expected = owed > 0;
      if (rin_credit !== expected)
        bench_error($sformatf("post-reset: rin_credit %b at cycle %0d, expected %b after %0d pulses",
                              rin_credit, now(), expected, announce));
      if (expected) begin
        owed--;
        announce++;
      end else if (credit_due.size() == 0) begin
        bench_note($sformatf("post-reset: %0d credit pulses in a row", announce));
        post_state = POST_DONE;
      end
    end
    if (rin_valid === 1'b1 && (post_state == POST_CLEAR || post_state == POST_ANNOUNCE))
      credit_due.push_back(now() + 6);
    if (post_state == POST_CLEAR && (sts_ready !== 1'b1 || now() - release_edge < CLEAR_CYCLES) && tl_ready !== 1'b0)
      bench_error($sformatf("post-reset: tl_ready high during the clear at cycle %0d", now()));
  endfunction

  // sts_idle is low whenever a beat is visibly inside or a clear runs.
  function automatic void idle_check();
    if (bist_en !== 1'b0)
      return;
    if (rin_valid === 1'b1)
      rin_edges.push_back(now());
    while (rin_edges.size() != 0 && rin_edges[0] + 2 < now())
      void'(rin_edges.pop_front());
    if (rin_edges.size() != 0 && rin_edges[0] + 2 == now() && sts_idle !== 1'b0)
      bench_error($sformatf("idle: sts_idle high two cycles after a beat arrived, cycle %0d", now()));
    if (rout_valid === 1'b1 && sts_idle !== 1'b0)
      bench_error($sformatf("idle: sts_idle high with rout_valid at cycle %0d", now()));
    if (now() <= idle_low_until && sts_idle !== 1'b0)
      bench_error($sformatf("idle: sts_idle high during a clear at cycle %0d", now()));
    if (sts_idle !== 1'b0 && sts_idle !== 1'b1)
      bench_error($sformatf("idle: sts_idle is %b at cycle %0d", sts_idle, now()));
  endfunction

  // tl_ready: a clear holds it low for 256 cycles; otherwise a header is
  // taken at once, the first data word within the drain bound, and the
  // following words of a frame as soon as they are offered.
  function automatic void tl_check();
    bit taken;
    bit after_clear;
    if (tl_valid === 1'b1 && tl_offer_edge < 0)
      tl_offer_edge = now();
    taken = tl_valid === 1'b1 && tl_ready === 1'b1;
    if (tl_valid === 1'b1 && !taken && tl_offer_edge >= 0 && post_state == POST_DONE) begin
      longint waited;
      waited = now() - tl_offer_edge;
      if (tl_clearing) begin
        if (now() - tl_clear_edge > CLEAR_CYCLES + 10)
          bench_error($sformatf("tl: word not taken %0d cycles after a clear", now() - tl_clear_edge));
      end else if (tl_words_left == 0) begin
        if (waited > 1)
          bench_error($sformatf("tl: header waited %0d cycles at cycle %0d", waited, now()));
      end else if (tl_first_data) begin
        if (waited > 10)
          bench_error($sformatf("tl: first data word waited %0d cycles at cycle %0d", waited, now()));
      end else begin
        bench_error($sformatf("tl: data word held off at cycle %0d", now()));
      end
    end
    if (!taken)
      return;
    after_clear = tl_clearing || post_state != POST_DONE;
    if (tl_clearing) begin
      if (now() - tl_clear_edge < CLEAR_CYCLES)
        bench_error($sformatf("tl: word taken %0d cycles after a clear", now() - tl_clear_edge));
      tl_clearing = 1'b0;
    end
    if (tl_words_left == 0) begin
      if (tl_data[1:0] == 2'd0) begin
        tl_words_left = int'(tl_data[28:20]);
        tl_first_data = 1'b1;
      end else if (tl_data[1:0] == 2'd1) begin
        tl_clearing    = 1'b1;
        tl_clear_edge  = now();
        idle_low_until = now() + CLEAR_CYCLES - 6;
      end
      if (!after_clear && now() - tl_offer_edge > tl_worst_header)
        tl_worst_header = now() - tl_offer_edge;
    end else begin
      if (tl_first_data && now() - tl_offer_edge > tl_worst_first)
        tl_worst_first = now() - tl_offer_edge;
      tl_first_data = 1'b0;
      tl_words_left--;
    end
    tl_last_take  = now();
    tl_offer_edge = -1;
  endfunction

  // Watchdog
  initial begin
    watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (u_clock.cycle >= watchdog_cycles);
    bench_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    bench_finish();
  end

  // Tests

  // Wait until the sender has sent a number of beats since the last reset.
  task automatic wait_sent(longint beats);
    while (u_source.beats_sent < beats)
      @(posedge core_clk);
  endtask

  // Send one beat into an idle partition and check that its survivors leave
  // together after the given number of cycles.
  task automatic lone_beat(row_t rows [4], logic [3:0] mask, int latency, ref longint worst);
    longint beats_before;
    int     survivors;
    row_t   result;
    survivors = 0;
    for (int r = 0; r < 4; r++)
      if (mask[r] && ref_probe(P, rows[r], result))
        survivors++;
    beats_before = u_sink.beats;
    stim.send_beat(rows, mask);

    // the credit comes back exactly 6 cycles after the beat arrived
    begin
      longint sent_before;
      longint pulses_before;
      sent_before   = u_source.beats_sent;
      pulses_before = u_source.credit_pulses;
      while (u_source.beats_sent == sent_before)
        @(posedge core_clk);
      while (u_source.credit_pulses == pulses_before && now() < u_source.last_sent + 20)
        @(posedge core_clk);
      if (now() - u_source.last_sent != 6)
        bench_error($sformatf("credit: rin_credit %0d cycles after a beat entered an idle partition",
                              now() - u_source.last_sent));
    end
    drain(400);
    u_clock.wait_cycles(3);
    for (int r = 0; r < 4; r++) begin
      if (mask[r] && scoreboard.seen(rows[r][31:0])) begin
        longint taken;
        taken = scoreboard.out_cycle(rows[r][31:0]) - scoreboard.sent_cycle(rows[r][31:0]);
        if (taken > worst)
          worst = taken;
        if (taken != latency)
          bench_error($sformatf("latency: row %08h took %0d cycles, expected %0d (mask %b, %0d survivors)",
                                rows[r][31:0], taken, latency, mask, survivors));
      end
    end
    if (u_sink.beats - beats_before != (survivors > 0 ? 1 : 0))
      bench_error($sformatf("latency: %0d beats out for %0d survivors", u_sink.beats - beats_before, survivors));
    else if (survivors > 0 && u_sink.last_mask != 4'((1 << survivors) - 1))
      bench_error($sformatf("latency: mask %b for %0d survivors", u_sink.last_mask, survivors));
  endtask

  // Run workload: sustained uniform traffic, every row matching
  task automatic test_workload();
    longint start_cycle;
    longint start_beats;
    longint end_cycle;
    longint end_beats;
    real    rate;
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 4;
    u_tl.gap_max     = 1;
    fill_table(16);
    bench_note("stream 3000 beats");
    for (int i = 0; i < 3000; i++)
      stim.send_hit_beat();
    wait_sent(600);
    start_cycle = now();
    start_beats = u_source.beats_sent;
    bench_note("measure");
    wait_sent(2600);
    end_cycle = now();
    end_beats = u_source.beats_sent;
    rate = real'(end_beats - start_beats) * 4.0 / (real'(LANES) * real'(end_cycle - start_cycle));
    $display("FIGURE rows_per_lane_cycle %0.3f", rate);
    if (rate < 0.62)
      bench_error($sformatf("workload: %0.3f rows per lane per cycle, below 0.62", rate));
  endtask

  // Run latency: lone beats with one to four survivors into an idle partition
  task automatic test_latency();
    longint worst;
    int     lane_banks [4];
    bit     hit [4];
    bit     null_key [4];
    row_t   rows [4];
    worst = 0;
    boot(64);
    fill_table(8);
    for (int round = 0; round < 2; round++) begin
      cfg_flush_cycles = round == 0 ? 8'd8 : 8'd255;
      bench_note($sformatf("lone beats, FLUSH_CYCLES %0d", cfg_flush_cycles));
      for (int mask = 1; mask < 16; mask++) begin
        for (int survivors = 0; survivors <= 4; survivors++) begin
          int valid_rows;
          int placed;
          valid_rows = $countones(mask);
          if (survivors > valid_rows)
            continue;
          stim.pick_banks(lane_banks);
          placed = 0;
          for (int r = 0; r < 4; r++) begin
            hit[r]      = mask[r] && placed < survivors;
            null_key[r] = 1'b0;
            if (hit[r])
              placed++;
            else if (mask[r] && $urandom_range(3) == 0 && !(r % 2 == 1 && null_key[r - 1]))
              null_key[r] = 1'b1;
          end
          stim.lone_rows(lane_banks, hit, null_key, rows);
          lone_beat(rows, 4'(mask), LATENCY, worst);
        end
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 14)
      bench_error($sformatf("latency: %0d cycles, above 14", worst));
  endtask

  // Run conflict: two, three and four lanes on one bank, and mixes
  task automatic test_conflict();
    int     patterns [8][4];
    int     banks [16];
    int     lane_banks [4];
    bit     hit [4];
    bit     null_key [4];
    row_t   rows [4];
    longint worst;
    patterns[0] = '{0, 1, 2, 3};
    patterns[1] = '{0, 0, 1, 2};
    patterns[2] = '{0, 1, 0, 1};
    patterns[3] = '{0, 0, 0, 1};
    patterns[4] = '{1, 0, 0, 0};
    patterns[5] = '{0, 0, 0, 0};
    patterns[6] = '{0, 1, 1, 0};
    patterns[7] = '{2, 0, 1, 0};
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 3;
    fill_table(16);

    // lone beats: arbitration takes as many cycles as the busiest bank has requests
    bench_note("lone beats with bank conflicts");
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        logic [3:0] mask;
        stim.shuffle_banks(banks);
        mask = round == 2 ? 4'b1011 : 4'b1111;
        for (int r = 0; r < 4; r++) begin
          lane_banks[r] = banks[patterns[k][r]];
          hit[r]        = round != 1 || r != 2;
          null_key[r]   = 1'b0;
        end
        stim.lone_rows(lane_banks, hit, null_key, rows);
        lone_beat(rows, mask, LATENCY - 2 + stim.arbitration_cycles(lane_banks, mask), worst);
      end
    end

    // same bucket, different keys on several lanes
    bench_note("lone beats on one bucket");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] key;
      int          bank;
      int          bucket;
      key = stim.hit_key();
      ref_bank_bucket(P, key, bank, bucket);
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(r < 2 ? key : ref_key_for(P, bank, bucket, $urandom_range(1000000)));
      lone_beat(rows, 4'b1111, LATENCY - 2 + stim.arbitration_cycles('{bank, bank, bank, bank}, 4'b1111), worst);
    end

    // streams: a steady pattern issues one beat every arbitration time
    for (int k = 0; k < 8; k++) begin
      longint first;
      longint last;
      longint pulses_before;
      int     interval;
      for (int r = 0; r < 4; r++)
        lane_banks[r] = patterns[k][r];
      interval = stim.arbitration_cycles(lane_banks, 4'b1111);
      bench_note($sformatf("stream with banks %0d %0d %0d %0d, %0d cycles a beat", patterns[k][0], patterns[k][1],
                           patterns[k][2], patterns[k][3], interval));
      for (int i = 0; i < 140; i++) begin
        stim.shuffle_banks(banks);
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(stim.hit_key_in_bank(banks[patterns[k][r]]));
        stim.send_beat(rows, 4'b1111);
      end
      pulses_before = u_source.credit_pulses;
      while (u_source.credit_pulses < pulses_before + 40)
        @(posedge core_clk);
      first = now();
      while (u_source.credit_pulses < pulses_before + 120)
        @(posedge core_clk);
      last = now();
      bench_note($sformatf("80 beats issued in %0d cycles", last - first));
      if (last - first < 80 * interval - 2 || last - first > 80 * interval + 2)
        bench_error($sformatf("conflict: 80 beats took %0d cycles, expected %0d", last - first, 80 * interval));
      drain(4000);
    end

    // random mix
    bench_note("random conflicts");
    for (int i = 0; i < 600; i++)
      stim.send_random_beat(70, 5);
  endtask

  // Run compact: misses, null keys, partial beats, entry order and flush
  task automatic test_compact();
    int          flush_values [7] = '{20, 8, 3, 200, 0, 1, 255};
    logic [31:0] key_both;
    logic [31:0] key_second;
    logic [31:0] key_after_empty;
    word_t       words [$];
    row_t        rows [4];
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 6;
    u_tl.gap_max     = 2;
    fill_table(12);

    // special buckets: both entries hold the key, only entry 1 holds it, empty entry 0 with an attribute
    bench_note("special buckets");
    key_both = ref_key_for(P, 2, 10, 4242);
    words.push_back(ref_make_header(0, 0, 2, 10, 1));
    words.push_back(ref_make_bucket(key_both, 32'h0E0E_0000, key_both, 32'h0E0E_0001));
    key_second = ref_key_for(P, 7, 99, 4243);
    words.push_back(ref_make_header(0, 1, 7, 99, 1));
    words.push_back(ref_make_bucket(ref_key_for(P, 7, 99, 4244), 32'h0F0F_0000, key_second, 32'h0F0F_0001));
    key_after_empty = ref_key_for(P, 11, 200, 4245);
    words.push_back(ref_make_header(0, 2, 11, 200, 1));
    words.push_back(ref_make_bucket('0, 32'h5A5A_5A5A, key_after_empty, 32'h0D0D_0001));
    words.push_back(ref_make_header(0, 3, 0, 0, 1));
    words.push_back(ref_make_bucket('0, 32'h1111_1111, '0, 32'h2222_2222));
    load(words);
    for (int i = 0; i < 8; i++) begin
      rows[0] = stim.make_row(key_both);
      rows[1] = stim.make_row(key_second);
      rows[2] = stim.make_row(key_after_empty);
      rows[3] = stim.make_row(i < 4 ? '0 : stim.hit_key());
      stim.send_beat(rows, 4'b1111);
    end
    drain(2000);

    // partial beats and mixes of hits, misses and null keys
    bench_note("mixed beats");
    u_source.gap_percent = 30;
    for (int i = 0; i < 500; i++)
      stim.send_random_beat(i < 250 ? 50 : 85, 10);
    for (int i = 0; i < 3; i++) begin
      rows[0] = stim.make_row(stim.hit_key());
      stim.send_beat(rows, 4'b0000);
    end
    drain(6000);
    u_source.gap_percent = 0;

    // flush under traffic: a lone survivor waits FLUSH_CYCLES while all-miss beats pass
    foreach (flush_values[k]) begin
      int          flush;
      int          misses;
      longint      taken;
      logic [31:0] survivor;
      flush = flush_values[k];
      misses = flush / 2 + 40;
      cfg_flush_cycles = 8'(flush);
      bench_note($sformatf("flush under traffic, FLUSH_CYCLES %0d", flush));
      rows[0] = stim.make_row(stim.hit_key());
      stim.send_beat(rows, 4'b0001);
      for (int i = 0; i < misses; i++) begin
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(stim.miss_key());
        stim.send_beat(rows, 4'b1111);
      end
      drain(2000);
      survivor = stim.next_header - 4 * misses - 1;
      taken = scoreboard.out_cycle(survivor) - scoreboard.sent_cycle(survivor);
      bench_note($sformatf("lone survivor took %0d cycles", taken));
      if (scoreboard.sent_cycle(survivor + 1) != scoreboard.sent_cycle(survivor) + 1)
        bench_error("bench: the first all-miss beat did not follow the survivor in the next cycle");
      if (taken != LATENCY + flush)
        bench_error($sformatf("flush: lone survivor under traffic left %0d cycles after its rin_valid with FLUSH_CYCLES %0d, expected exactly %0d (latency %0d plus FLUSH_CYCLES)",
                              taken, flush, LATENCY + flush, LATENCY));
    end

    // a held survivor leaves as soon as the last beat behind it has been
    // probed; every beat is free of bank conflicts
    u_source.spacing = 2;
    cfg_flush_cycles = 8'd200;
    for (int k = 1; k <= 4; k++) begin
      logic [31:0] header;
      longint      last_sent;
      longint      left;
      int          lane_banks [4];
      bench_note($sformatf("held survivor with %0d all-miss beats behind it", k));
      header = stim.next_header;
      stim.pick_banks(lane_banks);
      rows[0] = stim.make_row(stim.hit_key_in_bank(lane_banks[0]));
      stim.send_beat(rows, 4'b0001);
      for (int i = 0; i < k; i++) begin
        stim.pick_banks(lane_banks);
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(stim.miss_key_in_bank(lane_banks[r]));
        stim.send_beat(rows, 4'b1111);
      end
      drain(2000);
      last_sent = scoreboard.sent_cycle(stim.next_header - 1);
      left = scoreboard.out_cycle(header);
      if (left != last_sent + LATENCY)
        bench_error($sformatf("flush: survivor left %0d cycles after the last beat arrived, expected %0d",
                              left - last_sent, LATENCY));
    end
    u_source.spacing = 1;
    cfg_flush_cycles = 8'd8;

    // FLUSH_CYCLES lowered while a survivor waits takes effect at once
    begin
      longint      change_edge;
      longint      left;
      logic [31:0] header;
      bench_note("flush setting lowered while a survivor waits");
      cfg_flush_cycles = 8'd200;
      header = stim.next_header;
      rows[0] = stim.make_row(stim.hit_key());
      stim.send_beat(rows, 4'b0001);
      for (int i = 0; i < 90; i++) begin
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(stim.miss_key());
        stim.send_beat(rows, 4'b1111);
      end
      wait_sent(u_source.beats_sent + 40);
      @(negedge core_clk);
      cfg_flush_cycles = 8'd4;
      change_edge = now() + 1;
      drain(2000);
      left = scoreboard.out_cycle(header);
      bench_note($sformatf("survivor left %0d cycles after the change", left - change_edge));
      if (left < change_edge || left > change_edge + 4)
        bench_error($sformatf("flush: survivor left %0d cycles after FLUSH_CYCLES was lowered", left - change_edge));
      cfg_flush_cycles = 8'd8;
    end

    // a start pulse without bist_en does nothing
    bench_note("bist_start without bist_en");
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    for (int i = 0; i < 200; i++)
      stim.send_random_beat(60, 5);
  endtask

  // Run load: frames, reserved fields, wrapping writes and clears
  task automatic test_load();
    word_t       words [$];
    logic [31:0] overwritten [$];
    row_t        rows [4];
    boot(64);
    u_tl.gap_max = 3;

    bench_note("frames with reserved fields");
    for (int bank = 0; bank < 16; bank++)
      stim.make_fill(bank, $urandom_range(255), 6, words);
    words.push_back(ref_make_header(0, 5, 4, 10, 0));
    words.push_back(ref_make_header(2, 0, 4, 10, 3) | (word_t'($urandom()) << 64));
    words.push_back(ref_make_header(3, 4, 9, 77, 511));
    stim.make_fill(9, 250, 10, words);
    load(words);
    for (int i = 0; i < 200; i++)
      stim.send_random_beat(80, 5);
    drain(4000);

    // a write that wraps round the bank twice; the later words win
    bench_note("wrapping writes");
    words.delete();
    stim.make_fill(3, 200, 300, words);
    for (int i = 1; i <= 44; i++) begin
      overwritten.push_back(words[i][31:0]);
      overwritten.push_back(words[i][95:64]);
    end
    stim.make_fill(12, 17, 511, words);
    load(words);
    for (int i = 0; i < overwritten.size(); i += 4) begin
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(overwritten[(i + r) % overwritten.size()]);
      stim.send_beat(rows, 4'b1111);
    end
    for (int i = 0; i < 300; i++)
      stim.send_random_beat(90, 0);
    drain(4000);

    // clear when idle, then every known key misses
    bench_note("clear");
    edge_fill();
    words.delete();
    words.push_back(ref_make_header(1, $urandom_range(7), 5, 5, 300));
    load(words);
    for (int i = 0; i < 100; i++) begin
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(stim.hit_keys[$urandom_range(stim.hit_keys.size() - 1)]);
      stim.send_beat(rows, 4'b1111);
    end
    send_edge_keys();
    drain(4000);

    // clear and write back to back, then probe
    bench_note("clear then write");
    stim.forget_keys();
    words.delete();
    words.push_back(ref_make_header(1, 0, 0, 0, 0));
    for (int bank = 0; bank < 16; bank++)
      stim.make_fill(bank, $urandom_range(255), 4, words);
    load(words);
    for (int i = 0; i < 300; i++)
      stim.send_random_beat(75, 5);
  endtask

  // Run loadpark: a write and a clear while beats are parked and in flight
  task automatic test_loadpark();
    int          bank;
    int          first;
    word_t       old_words [$];
    word_t       new_words [$];
    logic [31:0] keys_both [$];
    logic [31:0] keys_old [$];
    logic [31:0] keys_new [$];
    int          first_beat;
    longint      header_edge;
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 3;
    u_tl.gap_max     = 1;
    fill_table(8);

    // old and new images of one run of buckets: entry 0 keeps its key with a new attribute, entry 1 changes key
    bank  = $urandom_range(15);
    first = $urandom_range(255);
    old_words.push_back(ref_make_header(0, 0, bank, first, 16));
    new_words.push_back(ref_make_header(0, 0, bank, first, 16));
    for (int i = 0; i < 16; i++) begin
      logic [31:0] key0;
      logic [31:0] key1;
      logic [31:0] key2;
      int          bucket;
      bucket = (first + i) % 256;
      key0 = ref_key_for(P, bank, bucket, 3 * i);
      key1 = ref_key_for(P, bank, bucket, 3 * i + 1);
      key2 = ref_key_for(P, bank, bucket, 3 * i + 2);
      old_words.push_back(ref_make_bucket(key0, 32'hA000_0000 + 32'(i), key1, 32'hA100_0000 + 32'(i)));
      new_words.push_back(ref_make_bucket(key0, 32'hB000_0000 + 32'(i), key2, 32'hB100_0000 + 32'(i)));
      keys_both.push_back(key0);
      keys_old.push_back(key1);
      keys_new.push_back(key2);
    end
    load(old_words);

    for (int phase = 0; phase < 3; phase++) begin
      row_t   batch [$];
      bit     survive [2][$];
      row_t   result [2][$];
      int     beats;
      word_t  frame [$];
      string  what;
      batch.delete();
      for (int side = 0; side < 2; side++) begin
        survive[side].delete();
        result[side].delete();
      end
      what  = phase == 0 ? "write while parked" : (phase == 1 ? "write in flight" : "clear while parked");
      beats = phase == 1 ? 200 : 150;
      bench_note(what);
      u_source.gap_percent = phase == 1 ? 50 : 0;

      // four rows in the bank park the stream; in flight, two rows in the bank and two elsewhere
      for (int i = 0; i < 4 * beats; i++) begin
        logic [31:0] key;
        int          pick;
        pick = $urandom_range(keys_both.size() - 1);
        case ($urandom_range(2))
          0: key = keys_both[pick];
          1: key = keys_old[pick];
          default: key = keys_new[pick];
        endcase
        if (phase == 2)
          key = i % 2 == 0 ? keys_both[pick] : keys_old[pick];
        if (phase == 1 && i % 4 >= 2)
          key = stim.hit_key_in_bank((bank + 1 + i % 4) % 16);
        batch.push_back(stim.make_row(key));
      end
      for (int side = 0; side < 2; side++) begin
        if (side == 1) begin
          frame.delete();
          if (phase == 2)
            frame.push_back(ref_make_header(1, 0, 0, 0, 0));
          else if (phase == 0)
            frame = new_words;
          else
            frame = old_words;
          ref_frame(P, frame);
        end
        foreach (batch[i]) begin
          row_t row;
          survive[side].push_back(ref_probe(P, batch[i], row));
          result[side].push_back(row);
        end
      end
      first_beat = stim.next_beat;
      for (int b = 0; b < beats; b++) begin
        row_t rows [4];
        bit   survive_old [4];
        bit   survive_new [4];
        row_t old_rows [4];
        row_t new_rows [4];
        for (int r = 0; r < 4; r++) begin
          rows[r]        = batch[4 * b + r];
          survive_old[r] = survive[0][4 * b + r];
          survive_new[r] = survive[1][4 * b + r];
          old_rows[r]    = result[0][4 * b + r];
          new_rows[r]    = result[1][4 * b + r];
        end
        stim.send_beat_either(rows, 4'b1111, survive_old, old_rows, survive_new, new_rows);
      end
      wait_sent(u_source.beats_sent + 60);
      u_tl.send_frame(frame);
      header_edge = u_tl.take_cycle[0];
      bench_note($sformatf("frame taken from cycle %0d to %0d", header_edge, tl_last_take));
      drain(6000);
      stim.check_sides(first_beat, stim.next_beat, header_edge, what);
      if (phase == 2) begin
        stim.forget_keys();
        fill_table(8);
        load(old_words);
      end
    end
    u_source.gap_percent = 0;
    for (int i = 0; i < 200; i++)
      stim.send_random_beat(70, 5);
  endtask

  // Load keys whose products end in twenty ones or twenty zeros, and a few
  // keys of regular bit patterns, under several multipliers. A hash that is
  // off by a carry anywhere below bit 20 moves such a key to another bucket,
  // where it misses.
  task automatic hash_sweep();
    logic [31:0] mults [8];
    logic [31:0] patterns [12];
    mults    = '{32'h9E37_79B1, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0001, 32'hAAAA_AAAB, 32'h5555_5555,
                 32'h6A09_E667, $urandom() | 32'd1};
    patterns = '{32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0001,
                 32'hDB6D_B6DB, 32'h9249_2492, 32'h2492_4924, 32'h4924_9249, 32'hFFFF_0000, 32'h0000_FFFF};
    for (int m = 0; m < 8; m++) begin
      word_t       words [$];
      logic [31:0] keys [$];
      row_t        rows [4];
      bench_note($sformatf("hash sweep, HASH_MULT %08h", mults[m]));
      set_cfg(ref_get_key_sel(P), ref_get_slot_sel(P), mults[m]);
      u_clock.wait_cycles(4);
      stim.forget_keys();
      words.push_back(ref_make_header(1, 0, 0, 0, 0));
      for (int bank = 0; bank < 16; bank++) begin
        int first;
        first = $urandom_range(255);
        words.push_back(ref_make_header(0, 0, bank, first, 4));
        for (int i = 0; i < 4; i++) begin
          logic [31:0] key0;
          logic [31:0] key1;
          key0 = ref_key_for(P, bank, (first + i) % 256, 0);
          key1 = ref_key_for(P, bank, (first + i) % 256, 20'hF_FFFE);
          words.push_back(ref_make_bucket(key0, stim.random_word(), key1, stim.random_word()));
          keys.push_back(key0);
          keys.push_back(key1);
        end
      end
      foreach (patterns[k]) begin
        int bank;
        int bucket;
        ref_bank_bucket(P, patterns[k], bank, bucket);
        words.push_back(ref_make_header(0, 0, bank, bucket, 1));
        words.push_back(ref_make_bucket(patterns[k], stim.random_word(), '0, '0));
        keys.push_back(patterns[k]);
      end
      foreach (keys[k])
        stim.hit_keys.push_back(keys[k]);
      load(words);
      for (int i = 0; i < keys.size(); i += 4) begin
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(keys[(i + r) % keys.size()]);
        stim.send_beat(rows, 4'b1111);
      end
      drain(4000);
    end
  endtask

  // Run config: KEY_SEL, SLOT_SEL and HASH_MULT changed under traffic
  task automatic test_config();
    logic [31:0] mult_new;
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 3;
    fill_table(12);
    mult_new = 32'h6A09_E666 & ~32'd1;

    // cover the keys under the second multiplier too, with other attributes
    begin
      word_t       words [$];
      logic [31:0] key;
      int          bank;
      int          bucket;
      ref_set_cfg(P, 0, 0, mult_new);
      for (int i = 0; i < 120; i++) begin
        key = stim.hit_keys[i];
        ref_bank_bucket(P, key, bank, bucket);
        words.push_back(ref_make_header(0, 0, bank, bucket, 1));
        words.push_back(ref_make_bucket(key, 32'hC000_0000 + 32'(i), stim.random_nonzero(), stim.random_word()));
      end
      ref_set_cfg(P, 0, 0, 32'h9E37_79B1);
      load(words);
    end

    for (int phase = 0; phase < 4; phase++) begin
      int          key_sel [2];
      int          slot_sel [2];
      logic [31:0] mult [2];
      row_t        batch [$];
      bit          survive [2][$];
      row_t        result [2][$];
      int          first_beat;
      longint      change_edge;
      string       what;
      batch.delete();
      for (int side = 0; side < 2; side++) begin
        survive[side].delete();
        result[side].delete();
      end
      key_sel  = '{ref_get_key_sel(P), ref_get_key_sel(P)};
      slot_sel = '{ref_get_slot_sel(P), ref_get_slot_sel(P)};
      mult     = '{cfg_hash_mult, cfg_hash_mult};
      case (phase)
        0: begin key_sel[1] = 1; what = "KEY_SEL 0 to 1"; end
        1: begin slot_sel[1] = 3; what = "SLOT_SEL 0 to 3"; end
        2: begin mult[1] = mult_new; what = "HASH_MULT"; end
        default: begin key_sel[1] = 2; slot_sel[1] = 1; mult[1] = 32'h9E37_79B1; what = "all three"; end
      endcase
      bench_note(what);

      // every row gives a different result under the two settings
      while (batch.size() < 4 * 160) begin
        row_t        row;
        row_t        out [2];
        bit          alive [2];
        row = stim.random_row();
        row[31:0] = stim.next_header;
        for (int k = 0; k < 4; k++)
          row[32 + 32 * k +: 32] = $urandom_range(3) == 0 ? stim.miss_key() : stim.hit_keys[$urandom_range(119)];
        for (int side = 0; side < 2; side++) begin
          ref_set_cfg(P, key_sel[side], slot_sel[side], mult[side]);
          alive[side] = ref_probe(P, row, out[side]);
        end
        if (alive[0] == alive[1] && (!alive[0] || out[0] == out[1]))
          continue;
        stim.next_header++;
        batch.push_back(row);
        for (int side = 0; side < 2; side++) begin
          survive[side].push_back(alive[side]);
          result[side].push_back(out[side]);
        end
      end
      ref_set_cfg(P, key_sel[0], slot_sel[0], mult[0]);

      first_beat = stim.next_beat;
      for (int b = 0; b < 160; b++) begin
        row_t rows [4];
        bit   survive_old [4];
        bit   survive_new [4];
        row_t old_rows [4];
        row_t new_rows [4];
        for (int r = 0; r < 4; r++) begin
          rows[r]        = batch[4 * b + r];
          survive_old[r] = survive[0][4 * b + r];
          survive_new[r] = survive[1][4 * b + r];
          old_rows[r]    = result[0][4 * b + r];
          new_rows[r]    = result[1][4 * b + r];
        end
        stim.send_beat_either(rows, 4'b1111, survive_old, old_rows, survive_new, new_rows);
      end
      u_source.gap_percent = phase == 3 ? 40 : 0;
      wait_sent(u_source.beats_sent + 70);
      set_cfg(key_sel[1], slot_sel[1], mult[1]);
      change_edge = now() + 1;
      drain(6000);
      stim.check_sides(first_beat, stim.next_beat, change_edge, what);
    end
    u_source.gap_percent = 0;
    hash_sweep();
    for (int i = 0; i < 100; i++)
      stim.send_random_beat(60, 5);
  endtask

  // Run r1_credits: all-miss traffic, then a 50% match rate with credits withheld
  task automatic test_r1_credits();
    longint start_cycle;
    boot(40);
    u_sink.delay_min = 1;
    u_sink.delay_max = 8;
    fill_table(8);

    bench_note("1000 all-miss beats");
    for (int i = 0; i < 1000; i++)
      stim.send_random_beat(0, 10);
    bench_note("then matching traffic");
    for (int i = 0; i < 200; i++)
      stim.send_hit_beat();
    drain(8000);
    check_rin_credits("all-miss");

    bench_note("50% match rate, credits withheld");
    for (int i = 0; i < 700; i++)
      stim.send_random_beat(50, 0);
    wait_sent(u_source.beats_sent + 50);
    u_sink.withhold = 1'b1;
    start_cycle = now();
    u_clock.wait_cycles(400);
    bench_note($sformatf("released after %0d cycles, %0d beats out", now() - start_cycle, u_sink.beats));
    u_sink.withhold = 1'b0;
    wait_sent(u_source.beats_sent + 200);
    u_sink.withhold = 1'b1;
    u_clock.wait_cycles(300);
    u_sink.withhold = 1'b0;
    drain(8000);
    check_rin_credits("withheld");

    // beats sent on the first credits: their returns extend the announcement
    bench_note("beats on the first credits after a reset");
    reset_dut(RESET_CYCLES);
    credits_granted = 40;
    u_sink.grant(40);
    u_source.spacing = 2;
    for (int i = 0; i < 24; i++) begin
      int   lane_banks [4];
      row_t rows [4];
      stim.pick_banks(lane_banks);
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(stim.miss_key_in_bank(lane_banks[r]));
      stim.send_beat(rows, 4'b1111);
    end
    while (post_state != POST_DONE)
      @(posedge core_clk);
    if (announce != LINK_CREDITS + 24)
      bench_error($sformatf("credit: %0d pulses in a row for 64 credits and 24 beats", announce));
    u_source.spacing = 1;
    fill_table(8);
    for (int i = 0; i < 200; i++)
      stim.send_random_beat(60, 5);
  endtask

  // Run backpressure: rout_credit withheld for 500 cycles with a load inside
  task automatic test_backpressure();
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 2;
    u_tl.gap_max     = 1;
    fill_table(8);

    for (int phase = 0; phase < 2; phase++) begin
      int          bank;
      row_t        batch [$];
      bit          survive [2][$];
      row_t        result [2][$];
      word_t       frame [$];
      int          first_beat;
      longint      held_from;
      longint      header_edge;
      int          hold;
      logic [31:0] new_keys [$];
      batch.delete();
      frame.delete();
      new_keys.delete();
      for (int side = 0; side < 2; side++) begin
        survive[side].delete();
        result[side].delete();
      end
      bench_note(phase == 0 ? "withhold, write, release" : "withhold, clear, release");
      bank = $urandom_range(15);

      // the write replaces a run of buckets, so rows keyed there drop or
      // start to match; after the clear every row drops
      // An empty write after the clear is taken only when the clear is done.
      if (phase == 1) begin
        frame.push_back(ref_make_header(1, 0, 0, 0, 0));
        frame.push_back(ref_make_header(0, 0, 0, 0, 0));
      end else begin
        frame.push_back(ref_make_header(0, 4, bank, 0, 64));
        for (int bucket = 0; bucket < 64; bucket++) begin
          logic [31:0] key;
          key = ref_key_for(P, bank, bucket, 5000 + bucket);
          frame.push_back(ref_make_bucket(key, 32'hD000_0000 + 32'(bucket), '0, '0));
          new_keys.push_back(key);
        end
      end
      for (int i = 0; i < 4 * 300; i++) begin
        logic [31:0] key;
        case (i % 4)
          0: key = stim.hit_key_in_bank(bank);
          1: key = phase == 0 ? new_keys[$urandom_range(63)] : stim.hit_key();
          default: key = stim.hit_key();
        endcase
        batch.push_back(stim.make_row(key));
      end
      for (int side = 0; side < 2; side++) begin
        if (side == 1)
          stim.apply_words(frame);
        foreach (batch[i]) begin
          row_t row;
          survive[side].push_back(ref_probe(P, batch[i], row));
          result[side].push_back(row);
        end
      end
      first_beat = stim.next_beat;
      for (int b = 0; b < 300; b++) begin
        row_t rows [4];
        bit   survive_old [4];
        bit   survive_new [4];
        row_t old_rows [4];
        row_t new_rows [4];
        for (int r = 0; r < 4; r++) begin
          rows[r]        = batch[4 * b + r];
          survive_old[r] = survive[0][4 * b + r];
          survive_new[r] = survive[1][4 * b + r];
          old_rows[r]    = result[0][4 * b + r];
          new_rows[r]    = result[1][4 * b + r];
        end
        stim.send_beat_either(rows, 4'b1111, survive_old, old_rows, survive_new, new_rows);
      end
      hold = 500;
      u_sink.withhold = 1'b1;
      held_from = now();
      u_clock.wait_cycles(200);
      bench_note($sformatf("backed up: %0d beats out, %0d sent, %0d queued", u_sink.beats, u_source.beats_sent,
                           u_source.queued()));
      u_tl.send_frame(frame);
      header_edge = u_tl.take_cycle[0];
      bench_note($sformatf("load done in %0d cycles while backed up", tl_last_take - header_edge));
      if (u_sink.withhold != 1'b1 || now() - held_from >= hold)
        bench_error("backpressure: the load did not finish while the chain was backed up");
      while (now() - held_from < hold)
        @(posedge core_clk);
      u_sink.withhold = 1'b0;
      drain(8000);
      stim.check_sides(first_beat, stim.next_beat, header_edge, "backpressure");
    end
    stim.forget_keys();
    fill_table(8);

    // a stall past twice the age range
    drain(4000);
    stall_age(1000, 2 * 8192 + 500);
    for (int i = 0; i < 100; i++)
      stim.send_hit_beat();
  endtask

  // Park one beat behind another and follow it with a steady stream, one
  // conflict-free beat every two cycles, so that the issue stage is never free
  // without an arrival. A parked beat enters the issue stage in the first
  // arrival slot in which it has waited at least AGE_LIMIT cycles, and the
  // beat of that slot is parked in its place. Every beat must leave exactly
  // LATENCY cycles after the slot in which it entered.
  task automatic exact_age(int age, int stream);
    logic [31:0] headers [$];
    longint      arrival [$];
    longint      expected [$];
    int          parked [$];
    int          lane_banks [4];
    row_t        rows [4];
    longint      base;
    int          displaced;
    bench_note($sformatf("AGE_LIMIT %0d, one parked beat ahead of %0d streamed beats", age, stream));
    cfg_age_limit = 12'(age);
    u_clock.wait_cycles(4);
    base = u_source.beats_sent;
    for (int b = 0; b < stream + 2; b++) begin
      stim.pick_banks(lane_banks);
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(stim.hit_key_in_bank(lane_banks[r]));
      headers.push_back(rows[0][31:0]);
      stim.send_beat(rows, 4'b1111);

      // the first three go back to back, the rest every other cycle
      if (b == 2) begin
        wait_sent(base + 3);
        u_source.spacing = 2;
      end
    end
    drain(4000);
    u_source.spacing = 1;

    // beat 1 is parked; beat 0 and beats 2 onwards arrive in the slots
    foreach (headers[b])
      arrival.push_back(scoreboard.sent_cycle(headers[b]));
    for (int b = 0; b < headers.size(); b++) begin
      longint slot;
      slot = b == 0 ? arrival[0] : arrival[0] + 2 * (b - 1);
      if (b != 1 && arrival[b] != slot) begin
        bench_error($sformatf("age: beat %0d sent at %0d, not in its slot at %0d", b, arrival[b], slot));
        return;
      end
      expected.push_back(-1);
    end
    expected[0] = arrival[0] + LATENCY;
    parked.push_back(1);
    displaced = 0;
    for (int b = 2; b < headers.size(); b++) begin
      if (parked.size() != 0 && arrival[b] - arrival[parked[0]] >= age) begin
        expected[parked[0]] = arrival[b] + LATENCY;
        void'(parked.pop_front());
        parked.push_back(b);
        displaced++;
      end else begin
        expected[b] = arrival[b] + LATENCY;
      end
    end
    foreach (headers[b]) begin
      if (expected[b] >= 0 && scoreboard.out_cycle(headers[b]) != expected[b])
        bench_error($sformatf("age: beat %0d sent at %0d left at %0d, expected %0d", b, arrival[b],
                              scoreboard.out_cycle(headers[b]), expected[b]));
    end
    bench_note($sformatf("%0d beats took the place of a newer one", displaced));
  endtask

  // Withhold the receiver's credits for a number of cycles while conflict-free
  // beats fill the pool, then return them at full rate with beats still
  // arriving at full rate. Every parked beat has then waited past AGE_LIMIT,
  // so it goes ahead of new beats and leaves within 448 cycles plus the
  // latency. Stalls longer than 8,192 cycles catch an age that wraps in the
  // beats behind the head. A beat sent after the stall keeps the usual bound
  // of AGE_LIMIT + 448 plus the latency. The stream lasts longer than that
  // bound, so that a parked beat that lost its priority waits for its end.
  task automatic stall_age(int age, int stall);
    logic [31:0] headers [$];
    int          banks [16];
    row_t        rows [4];
    longint      held_from;
    longint      released;
    longint      worst_parked;
    longint      worst_stream;
    logic [31:0] worst_header;
    int          parked;
    int          backlog;
    int          stream;
    int          delay_max;
    bench_note($sformatf("AGE_LIMIT %0d, receiver stalled for %0d cycles", age, stall));
    cfg_age_limit = 12'(age);
    delay_max = u_sink.delay_max;
    u_sink.delay_min = 1;
    u_sink.delay_max = 1;
    u_clock.wait_cycles(4);

    // spend the held credits, fill the pool, and queue the stream behind it
    @(negedge core_clk);
    u_sink.withhold = 1'b1;
    held_from = now() + 1;
    backlog = int'(u_sink.outstanding()) + LINK_CREDITS;
    stream  = (age + 448) / 2 + 100;
    for (int b = 0; b < backlog + stream; b++) begin
      stim.shuffle_banks(banks);
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(stim.hit_key_in_bank(banks[r]));
      headers.push_back(rows[0][31:0]);
      stim.send_beat(rows, 4'b1111);
    end
    while (now() < held_from + stall - 1)
      @(posedge core_clk);
    @(negedge core_clk);
    u_sink.withhold = 1'b0;
    released = now() + 1;
    bench_note($sformatf("credits return after %0d cycles, %0d beats sent, %0d queued", released - held_from,
                         u_source.beats_sent, u_source.queued()));
    drain(12000);
    u_sink.delay_max = delay_max;

    // beats parked through the stall, and beats sent after it
    parked = 0;
    worst_parked = 0;
    worst_stream = 0;
    worst_header = '0;
    foreach (headers[b]) begin
      longint sent;
      longint left;
      sent = scoreboard.sent_cycle(headers[b]);
      left = scoreboard.out_cycle(headers[b]);
      if (sent < 0 || left < 0)
        continue;
      if (sent < released && left >= released) begin
        parked++;
        if (left - released > worst_parked) begin
          worst_parked = left - released;
          worst_header = headers[b];
        end
      end else if (sent >= released && left - sent > worst_stream) begin
        worst_stream = left - sent;
      end
    end
    bench_note($sformatf("%0d beats parked through the stall, the last left %0d cycles after it; longest wait after it %0d",
                         parked, worst_parked, worst_stream));
    if (parked < LINK_CREDITS)
      bench_error($sformatf("bench: only %0d beats parked through the stall", parked));
    if (worst_parked > 448 + LATENCY)
      bench_error($sformatf("age: beat %08h parked through a %0d-cycle stall left %0d cycles after the credits returned; having waited past AGE_LIMIT %0d it must go ahead of new beats and leave within 448 + %0d",
                            worst_header, stall, worst_parked, age, LATENCY));
    if (worst_stream > age + 448 + LATENCY)
      bench_error($sformatf("age: a beat sent after the stall waited %0d cycles, above AGE_LIMIT + 448 + %0d = %0d",
                            worst_stream, LATENCY, age + 448 + LATENCY));
    cfg_age_limit = 12'd256;
  endtask

  // Run r4_age: fill the pool during a clear, then conflict-free traffic
  task automatic test_r4_age();
    word_t       words [$];
    logic [31:0] park_first;
    logic [31:0] park_last;
    logic [31:0] stream_first;
    logic [31:0] stream_last;
    longint      load_end;
    longint      worst_park;
    longint      worst_stream;
    int          bound;
    int          banks [16];
    row_t        rows [4];
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 1;
    fill_table(16);

    for (int phase = 0; phase < 2; phase++) begin
      int          age;
      age = phase == 0 ? 256 : 40;
      cfg_age_limit = 12'(age);
      bound = age + 448 + LATENCY;
      bench_note($sformatf("AGE_LIMIT %0d: clear and reload while 64 beats park", age));

      // the parked beats may issue in the gap between the clear and the write
      words.delete();
      words.push_back(ref_make_header(1, 0, 0, 0, 0));
      stim.forget_keys();
      for (int bank = 0; bank < 16; bank++)
        stim.make_fill(bank, $urandom_range(255), 8, words);
      ref_clear(P);
      park_first = stim.next_header;
      fork
        u_tl.send_frame(words);
      join_none
      wait (u_tl.busy);
      while (u_tl.take_cycle.size() == 0)
        @(posedge core_clk);
      for (int b = 0; b < 64; b++) begin
        bit   survive_old [4];
        bit   survive_new [4];
        row_t old_rows [4];
        row_t new_rows [4];
        stim.shuffle_banks(banks);
        for (int r = 0; r < 4; r++) begin
          rows[r] = stim.make_row(stim.bank_keys[banks[r]][$urandom_range(15)]);
          survive_old[r] = 1'b0;
          old_rows[r]    = rows[r];
        end
        stim.apply_words(words);
        for (int r = 0; r < 4; r++)
          survive_new[r] = ref_probe(P, rows[r], new_rows[r]);
        ref_clear(P);
        stim.rows_apart = 1'b1;
        stim.send_beat_either(rows, b % 4 == 0 ? 4'($urandom()) : 4'b1111, survive_old, old_rows, survive_new,
                              new_rows);
        stim.rows_apart = 1'b0;
      end
      park_last = stim.next_header - 1;
      while (u_tl.busy)
        @(posedge core_clk);
      stim.apply_words(words);
      load_end = tl_last_take;
      bench_note($sformatf("pool full, %0d beats sent, load done at %0d", u_source.beats_sent, load_end));

      // conflict-free stream, four banks per beat
      stream_first = stim.next_header;
      for (int b = 0; b < (phase == 0 ? 1200 : 600); b++) begin
        stim.shuffle_banks(banks);
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(phase == 0 ? stim.hit_key_in_bank(banks[r]) : stim.hit_key());
        stim.send_beat(rows, 4'b1111);
      end
      stream_last = stim.next_header - 1;
      drain(8000);

      worst_park = 0;
      worst_stream = 0;
      for (logic [31:0] header = park_first; header <= park_last; header++)
        if (scoreboard.seen(header) && scoreboard.out_cycle(header) - load_end > worst_park)
          worst_park = scoreboard.out_cycle(header) - load_end;
      for (logic [31:0] header = stream_first; header <= stream_last; header++)
        if (scoreboard.out_cycle(header) - scoreboard.sent_cycle(header) > worst_stream)
          worst_stream = scoreboard.out_cycle(header) - scoreboard.sent_cycle(header);
      bench_note($sformatf("longest wait: parked %0d after the load, streamed %0d, bound %0d",
                           worst_park, worst_stream, bound));
      if (worst_park > bound || worst_stream > bound)
        bench_error($sformatf("age: a row waited %0d cycles, above AGE_LIMIT + 448 + %0d = %0d",
                              worst_park > worst_stream ? worst_park : worst_stream, LATENCY, bound));
    end

    // exact priority of an aged beat, at an odd and an even limit
    u_sink.delay_max = 1;
    exact_age(21, 720);
    exact_age(30, 980);
    cfg_age_limit = 12'd256;

    // parked beats keep their priority through stalls past the age range
    stall_age(2000, 8492);
    stall_age(4095, 8201);
  endtask

  // Reset in each cycle of a load frame. The source abandons the frame and
  // starts again with a header once the clear is over. Every third time it
  // sends the same frame again, otherwise a frame for another bank, and
  // rows keyed by the cut frame must then drop.
  task automatic frame_reset_sweep();
    word_t cut [$];
    word_t again [$];
    row_t  rows [4];
    logic [31:0] cut_keys [$];
    logic [31:0] again_keys [$];
    int span;
    int cut_frames;
    cut_frames = 0;
    u_tl.gap_max = 1;
    cut.delete();
    stim.make_fill(9, 30, 6, cut);
    load(cut);
    span = int'(u_tl.take_cycle[$] - u_tl.offer_cycle[0]) + 4;
    bench_note($sformatf("reset in each of %0d cycles of a %0d-word frame", span + 1, cut.size()));
    for (int offset = 0; offset <= span; offset++) begin
      int bank;
      bank = (offset * 7) % 16;
      stim.forget_keys();
      cut.delete();
      stim.make_fill(bank, 8 * offset, 6, cut);
      cut_keys = stim.hit_keys;
      u_tl.gap_max = offset % 2;
      fork
        u_tl.send_frame(cut);
        begin
          wait (tl_valid === 1'b1);
          repeat (offset) @(posedge core_clk);
          reset_dut(RESET_CYCLES);
        end
      join
      if (!u_tl.aborted && u_tl.take_cycle.size() != cut.size())
        bench_error($sformatf("frame sweep %0d: frame neither taken nor abandoned", offset));
      if (u_tl.aborted)
        cut_frames++;

      // start again with a header
      if (offset % 3 == 0) begin
        again = cut;
        again_keys = cut_keys;
      end else begin
        again.delete();
        stim.make_fill((bank + 5) % 16, 8 * offset, 6, again);
        again_keys = stim.hit_keys;
      end
      load(again);
      if (u_tl.take_cycle[0] - release_edge < CLEAR_CYCLES)
        bench_error($sformatf("frame sweep %0d: header taken %0d cycles after the reset", offset,
                              u_tl.take_cycle[0] - release_edge));
      start_link(64);
      for (int beat = 0; beat < 3; beat++) begin
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(again_keys[(4 * beat + r) % again_keys.size()]);
        stim.send_beat(rows, 4'b1111);
        for (int r = 0; r < 4; r++)
          rows[r] = stim.make_row(cut_keys[(4 * beat + r + 1) % cut_keys.size()]);
        stim.send_beat(rows, 4'b1111);
      end
      drain(2000);
    end
    bench_note($sformatf("frame sweep: %0d of %0d frames cut by the reset", cut_frames, span + 1));
    if (cut_frames == 0)
      bench_error("bench: the frame sweep cut no frame");
    u_tl.gap_max = 1;
  endtask

  // Run reset: a reset in mid-traffic and one during the post-reset clear
  task automatic test_reset();
    word_t words [$];
    row_t  rows [4];
    logic [31:0] old_keys [$];
    boot(64);
    u_sink.delay_min = 1;
    u_sink.delay_max = 5;
    u_tl.gap_max     = 1;
    fill_table(8);

    bench_note("traffic, then reset during a load");
    u_source.gap_percent = 20;
    for (int i = 0; i < 400; i++)
      stim.send_random_beat(60, 5);
    wait_sent(150);
    words.delete();
    for (int bank = 0; bank < 4; bank++)
      stim.make_fill(bank, 0, 60, words);
    fork
      u_tl.send_frame(words);
    join_none
    u_clock.wait_cycles(90);
    edge_fill();
    old_keys = stim.hit_keys;
    u_source.send_in_reset = 1'b1;
    u_sink.pulse_in_reset  = 1'b1;
    bench_note($sformatf("reset at cycle %0d, %0d beats sent, %0d rows out", now(), u_source.beats_sent, u_sink.rows));
    reset_dut(RESET_CYCLES);
    u_source.send_in_reset = 1'b0;
    u_sink.pulse_in_reset  = 1'b0;
    if (!u_tl.aborted)
      bench_error("reset: the load frame was not cut by the reset");
    if (u_source.beats_in_reset == 0)
      bench_error("reset: no beat was presented during the reset");

    // a header offered in the first cycle after the reset waits for the clear
    bench_note("header in the first cycle after the reset");
    words.delete();
    stim.make_fill(6, 40, 4, words);
    load(words);
    if (u_tl.take_cycle[0] - release_edge < CLEAR_CYCLES)
      bench_error($sformatf("reset: header taken %0d cycles after the reset", u_tl.take_cycle[0] - release_edge));
    start_link(64);

    // the tables were cleared: old keys miss
    bench_note("old keys after the reset");
    u_source.gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      for (int r = 0; r < 4; r++)
        rows[r] = stim.make_row(old_keys[$urandom_range(old_keys.size() - 1)]);
      stim.send_beat(rows, 4'b1111);
    end
    send_edge_keys();
    for (int i = 0; i < 40; i++)
      stim.send_random_beat(90, 0);
    drain(4000);
    check_rin_credits("after reset");

    // resets while rows stream out, at four phases of the output
    for (int phase = 0; phase < 4; phase++) begin
      longint beats_before;
      bench_note($sformatf("reset %0d cycles after a beat left", phase));
      for (int i = 0; i < 60; i++)
        stim.send_hit_beat();
      beats_before = u_sink.beats;
      while (u_sink.beats < beats_before + 12)
        @(posedge core_clk);
      u_clock.wait_cycles(phase);
      reset_dut(RESET_CYCLES);
      start_link(64);
      fill_table(4);
    end

    frame_reset_sweep();

    bench_note("reset during the post-reset clear");
    u_source.send_in_reset = 1'b1;
    u_sink.pulse_in_reset  = 1'b1;
    reset_dut(RESET_CYCLES);
    u_source.send_in_reset = 1'b0;
    u_sink.pulse_in_reset  = 1'b0;
    u_clock.wait_cycles(120);
    reset_dut(RESET_CYCLES);
    start_link(48);
    fill_table(8);
    u_source.gap_percent = 10;
    for (int i = 0; i < 300; i++)
      stim.send_random_beat(70, 5);
  endtask

  localparam int PART_MACROS = 22;

  // Stick one bit of a macro at its first or last word, at the bottom or top
  // of the word, at 0 or 1, varied by the macro number.
  function automatic void edge_fault(int slot, int macro);
    string path;
    int    words;
    int    bits;
    if (macro < 16) begin
      path  = $sformatf("g_bank[%0d].u_bank.u_sram.u_macro", macro);
      words = 256;
      bits  = 128;
    end else begin
      path  = $sformatf("u_pool.g_macro[%0d].u_sram.u_macro", macro - 16);
      words = 64;
      bits  = 256;
    end
    hjp_sram_fault_pkg::set_fault(slot, path, macro % 2 == 0 ? words - 1 : 0, (macro / 2) % 2 == 0 ? bits - 1 : 0,
                                  1'((macro / 4) % 2));
  endfunction

  // Start March C- and check its result: bist_done within the bound and no
  // earlier, then done, fail and the map held. A second start in mid-run is
  // ignored when asked for.
  task automatic march_run(int run, logic [21:0] expected_map, bit restart, ref longint clean_length);
    longint start_edge;
    longint done_edge;
    bit     fault_run;
    fault_run = expected_map != '0;
    @(negedge core_clk);
    bist_start = 1'b1;
    bist_used  = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    start_edge = now();
    done_edge  = -1;
    while (now() - start_edge < 2700) begin
      @(posedge core_clk);
      if (now() - start_edge >= 2 && bist_done === 1'b1) begin
        done_edge = now();
        break;
      end
      if (now() - start_edge >= 2 && (bist_done !== 1'b0))
        bench_error($sformatf("bist: bist_done is %b during the run", bist_done));
      if (restart && now() - start_edge == 1000) begin
        @(negedge core_clk);
        bist_start = 1'b1;
        @(negedge core_clk);
        bist_start = 1'b0;
      end
    end
    if (done_edge < 0) begin
      bench_error("bist: no bist_done within 2,700 cycles");
      return;
    end
    bench_note($sformatf("bist_done %0d cycles after the start, fail %b, map %h", done_edge - start_edge,
                         bist_fail, sts_bist_map));
    if (done_edge - start_edge > 2600 || done_edge - start_edge < 2560)
      bench_error($sformatf("bist: done %0d cycles after the start, outside 2,560 to 2,600", done_edge - start_edge));
    if (clean_length == 0)
      clean_length = done_edge - start_edge;
    else if (!fault_run && done_edge - start_edge != clean_length)
      bench_error($sformatf("bist: run %0d took %0d cycles, the first %0d", run, done_edge - start_edge, clean_length));
    for (int i = 0; i < 60; i++) begin
      if (bist_done !== 1'b1 || bist_fail !== fault_run || sts_bist_map !== expected_map) begin
        bench_error($sformatf("bist: done %b fail %b map %h, expected 1 %b %h", bist_done, bist_fail,
                              sts_bist_map, fault_run, expected_map));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Run bist: a clean March C- run, an ignored start, and injected faults
  task automatic test_bist();
    longint clean_length;
    boot(64);

    bench_note("reset into BIST mode");
    fork
      u_clock.assert_reset(RESET_CYCLES);
      begin
        u_clock.wait_cycles(8);
        bist_en = 1'b1;
      end
    join
    scoreboard.forget_pending();
    ref_clear(P);
    stim.forget_keys();
    start_link(64);

    clean_length = 0;
    for (int run = 0; run < 10; run++) begin
      logic [21:0] expected_map;
      expected_map = '0;
      hjp_sram_fault_pkg::clear_faults();
      if (run == 2) begin
        hjp_sram_fault_pkg::set_fault(0, "g_bank[5].u_bank.u_sram.u_macro", 17, 33, 1'b1);
        hjp_sram_fault_pkg::set_fault(1, "u_pool.g_macro[2].u_sram.u_macro", 40, 100, 1'b0);
        expected_map = (22'd1 << 5) | (22'd1 << 18);
        bench_note($sformatf("March C- run %0d with a stuck bit in bank 5 and pool macro 2", run));
      end else if (run >= 3 && run <= 8) begin
        for (int slot = 0; slot < 4; slot++) begin
          int macro;
          macro = (4 * (run - 3) + slot) % PART_MACROS;
          expected_map[macro] = 1'b1;
          edge_fault(slot, macro);
        end
        bench_note($sformatf("March C- run %0d with stuck bits at the first and last words, map %h", run,
                             expected_map));
      end else begin
        bench_note($sformatf("March C- run %0d", run));
      end
      march_run(run, expected_map, run == 1, clean_length);
    end
    hjp_sram_fault_pkg::clear_faults();

    // a reset during a run stops it, and the next run starts clean
    bench_note("reset during a March C- run");
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    u_clock.wait_cycles(1200);
    fork
      u_clock.assert_reset(RESET_CYCLES);
      begin
        u_clock.wait_cycles(2);
        bist_used = 1'b0;
      end
    join
    scoreboard.forget_pending();
    start_link(64);
    u_clock.wait_cycles(2700);
    bench_note("March C- run after the reset");
    march_run(10, '0, 1'b0, clean_length);

    // credits are conserved for rows sent in BIST mode
    bench_note("rows in BIST mode");
    u_sink.scoreboard = null;
    for (int i = 0; i < 40; i++) begin
      row_t rows [4];
      beat_data_t data;
      for (int r = 0; r < 4; r++) begin
        rows[r] = stim.random_row();
        rows[r][31:0] = 32'hB000_0000 + 32'(4 * i + r);
        data[384 * r +: 384] = rows[r];
      end
      u_source.push(data, 4'b1111);
    end
    u_source.wait_empty();
    u_clock.wait_cycles(200);
    check_rin_credits("BIST mode");
    if (u_sink.outstanding() < 0 || u_sink.outstanding() > credits_granted)
      bench_error("bist: credit count out of range");

    bench_note("reset back to functional mode");
    fork
      u_clock.assert_reset(RESET_CYCLES);
      begin
        u_clock.wait_cycles(8);
        bist_en   = 1'b0;
        bist_used = 1'b0;
      end
    join
    u_sink.scoreboard = scoreboard;
    scoreboard.forget_pending();
    ref_clear(P);
    stim.forget_keys();
    start_link(64);
    fill_table(8);
    for (int i = 0; i < 200; i++)
      stim.send_random_beat(70, 5);
  endtask

  initial begin
    scoreboard = new();
    stim = new();
    stim.scoreboard = scoreboard;
    stim.outbox     = u_source.pending;
    u_sink.scoreboard   = scoreboard;
    u_source.scoreboard = scoreboard;
    ref_init();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench_name = test_name;
    bench_note($sformatf("start, seed %0d", seed));
    boot_inputs();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "conflict":     test_conflict();
      "compact":      test_compact();
      "load":         test_load();
      "loadpark":     test_loadpark();
      "config":       test_config();
      "r1_credits":   test_r1_credits();
      "backpressure": test_backpressure();
      "r4_age":       test_r4_age();
      "reset":        test_reset();
      "bist":         test_bist();
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        bench_finish();
      end
    endcase
    finish_run();
  end

  function automatic void boot_inputs();
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    bist_en          = 1'b0;
    bist_start       = 1'b0;
    cfg_key_sel      = 2'd0;
    cfg_slot_sel     = 2'd0;
    cfg_hash_mult    = 32'h9E37_79B1;
    cfg_age_limit    = 12'd256;
    cfg_flush_cycles = 8'd8;
  endfunction

endmodule
