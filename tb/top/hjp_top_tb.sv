// Testbench of hjp_top

module hjp_top_tb;

  import hjp_ref_pkg::*;
  import hjp_tb_pkg::*;
  import hjp_sram_fault_pkg::*;

  // register map
  localparam logic [11:0] STATUS_ADDR      = 12'h000;
  localparam logic [11:0] BIST_CTRL_ADDR   = 12'h010;
  localparam logic [11:0] BIST_STATUS_ADDR = 12'h014;
  localparam logic [11:0] BIST_MAP0_ADDR   = 12'h018;
  localparam logic [11:0] BIST_MAP1_ADDR   = 12'h01C;
  localparam logic [11:0] BIST_MAP2_ADDR   = 12'h020;
  localparam int          KEY_SEL_OFFSET   = 'h00;
  localparam int          SLOT_SEL_OFFSET  = 'h04;
  localparam int          HASH_MULT_OFFSET = 'h08;
  localparam int          AGE_LIMIT_OFFSET = 'h0C;
  localparam int          FLUSH_OFFSET     = 'h10;
  localparam logic [31:0] BIST_STATUS_RESET = 32'h0000_7F00;

  // timing rules
  localparam int LANES          = 2;
  localparam int RESET_CYCLES   = 70;
  localparam int CLEAR_CYCLES   = 256;
  localparam int LINK_LIMIT     = 16;
  localparam int FIRST_CREDIT_LIMIT = 300;
  localparam int ANNOUNCE_LIMIT = FIRST_CREDIT_LIMIT + LINK_CREDITS - 1;
  localparam int TOP_LATENCY    = 56;
  localparam int LATENCY_GOAL   = 70;
  localparam real RATE_GOAL     = 0.62;
  localparam int BIST_GOAL      = 3500;
  localparam int MARCH_CYCLES   = 2560;
  localparam int LOAD_GUARD     = 300;
  localparam int PARK_MARGIN    = 448;
  localparam int APB_TIMEOUT    = 200;
  localparam int CFG_SETTLE     = 4;
  localparam int CORE_UP_EDGE   = 4;
  localparam int APB_RESET_EDGES = 2;
  localparam real SLOW_CORE_NS  = 5.0;

  // ports
  logic          core_clk;
  logic          core_rst_n;
  logic          apb_pclk;
  logic          apb_clock_reset;
  logic          apb_presetn = 1'b0;
  logic [1535:0] rin_data;
  logic [3:0]    rin_mask;
  logic          rin_valid;
  logic          rin_credit;
  logic [127:0]  tl_data;
  logic          tl_valid;
  logic          tl_ready;
  logic [1535:0] rout_data;
  logic [3:0]    rout_mask;
  logic          rout_valid;
  logic          rout_credit;
  logic          sink_credit;
  logic          stray_credit = 1'b0;
  logic          rout_link_up;
  logic [11:0]   apb_paddr   = '0;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [31:0]   apb_pwdata  = '0;
  logic [3:0]    apb_pstrb   = '0;
  logic [2:0]    apb_pprot   = '0;
  logic          apb_pready;
  logic [31:0]   apb_prdata;
  logic          apb_pslverr;
  logic          scan_en    = 1'b0;
  logic          test_mode  = 1'b0;
  logic [83:0]   scan_in    = '0;
  logic [83:0]   scan_out;
  logic          bist_en    = 1'b0;
  logic          bist_start = 1'b0;
  logic          bist_done;
  logic          bist_fail;
  logic          sink_rst_n;

  // clocks and core reset
  hjp_clock_reset #(.DEFAULT_PERIOD_NS(0.714)) u_core_clock (
    .clk   (core_clk),
    .rst_n (core_rst_n)
  );

  hjp_clock_reset #(.DEFAULT_PERIOD_NS(10.0), .PERIOD_PLUSARG("apb_period_ns=%f"), .START_NS(3.3)) u_apb_clock (
    .clk   (apb_pclk),
    .rst_n (apb_clock_reset)
  );

  // column-scan unit, aggregation unit and table-load source
  hjp_row_source u_source (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .credit(rin_credit),
    .data  (rin_data),
    .mask  (rin_mask),
    .valid (rin_valid)
  );

  // The aggregation unit keeps its link in reset until rout_link_up rises.
  assign sink_rst_n  = core_rst_n & (rout_link_up === 1'b1);
  assign rout_credit = sink_credit | stray_credit;

  hjp_row_sink u_sink (
    .clk   (core_clk),
    .rst_n (sink_rst_n),
    .data  (rout_data),
    .mask  (rout_mask),
    .valid (rout_valid),
    .credit(sink_credit)
  );

  hjp_tl_driver u_tl (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .data  (tl_data),
    .valid (tl_valid),
    .ready (tl_ready)
  );

  hjp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .rin_data     (rin_data),
    .rin_mask     (rin_mask),
    .rin_valid    (rin_valid),
    .rin_credit   (rin_credit),
    .tl_data      (tl_data),
    .tl_valid     (tl_valid),
    .tl_ready     (tl_ready),
    .rout_data    (rout_data),
    .rout_mask    (rout_mask),
    .rout_valid   (rout_valid),
    .rout_credit  (rout_credit),
    .rout_link_up (rout_link_up),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_en      (bist_en),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // run state
  string         test_name       = "";
  int            seed            = 1;
  longint        watchdog_cycles = 60000;
  hjp_scoreboard scoreboard;
  bit            traffic_stop    = 1'b0;

  // register shadows
  logic [31:0] shadow_key   [4];
  logic [31:0] shadow_slot  [4];
  logic [31:0] shadow_mult  [4];
  logic [31:0] shadow_age   [4];
  logic [31:0] shadow_flush [4];

  function automatic longint now();
    return u_core_clock.cycle;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", u_core_clock.cycle, text);
  endfunction

  function automatic void error(string text);
    bench_error($sformatf("[%0d] %s", u_core_clock.cycle, text));
  endfunction

  function automatic logic [11:0] part_addr(int p, int offset);
    return 12'(32'h100 + 32'h20 * p + offset);
  endfunction

  function automatic void reset_shadows();
    for (int p = 0; p < 4; p++) begin
      shadow_key[p]   = 32'(p);
      shadow_slot[p]  = 32'(p);
      shadow_mult[p]  = 32'h9E37_79B1;
      shadow_age[p]   = 32'd256;
      shadow_flush[p] = 32'd8;
    end
  endfunction

  // Stimulus and expectations. Kept in a class so that the simulator
  // builds each function once instead of copying it into every caller.
  class top_stimulus;

    hjp_scoreboard scoreboard;
    row_t          row_in_of [logic [31:0]];
    logic [31:0]   pool [4][$];
    logic [31:0]   next_header   = 32'h0000_1000;
    logic [31:0]   filler_header = 32'hE000_0000;
    int            next_beat     = 0;

    function new(hjp_scoreboard board, int seed);
      scoreboard  = board;
      next_header = 32'h0000_1000 + 32'(seed % 1024) * 32'h0010_0000;
    endfunction

    // model calls, kept here so that they expand once
    function void model_init();
      ref_init();
    endfunction

    function void apply_frame(word_t words [$]);
      ref_frame_top(words);
    endfunction

    function void set_cfg(int p, int key_sel, int slot_sel, logic [31:0] mult);
      ref_set_cfg(p, key_sel, slot_sel, mult);
    endfunction

    function int key_sel(int p);
      return ref_get_key_sel(p);
    endfunction

    function int slot_sel(int p);
      return ref_get_slot_sel(p);
    endfunction

    function void clear_pools();
      for (int p = 0; p < 4; p++)
        pool[p].delete();
    endfunction

    // Collect the keys that hit in each partition's model table.
    function void rebuild_pools();
      for (int p = 0; p < 4; p++) begin
        pool[p].delete();
        for (int bank = 0; bank < 16; bank++) begin
          for (int bucket = 0; bucket < 256; bucket++) begin
            word_t word;
            word = ref_read_bucket(p, bank, bucket);
            for (int e = 0; e < 2; e++) begin
              logic [31:0] key;
              int key_bank;
              int key_bucket;
              key = word[64 * e +: 32];
              if (key == '0 || (e == 1 && key == word[31:0]))
                continue;
              ref_bank_bucket(p, key, key_bank, key_bucket);
              if (key_bank == bank && key_bucket == bucket)
                pool[p].push_back(key);
            end
          end
        end
      end
    endfunction

    // Keep only keys of partition p outside bank, buckets first to first + count - 1.
    function void avoid_buckets(int p, int bank, int first, int count);
      for (int i = pool[p].size() - 1; i >= 0; i--) begin
        int b;
        int k;
        ref_bank_bucket(p, pool[p][i], b, k);
        if (b == bank && k >= first && k < first + count)
          pool[p].delete(i);
      end
    endfunction

    function int pool_size(int p);
      return pool[p].size();
    endfunction

    function logic [31:0] pool_key(int p);
      if (pool[p].size() == 0) begin
        bench_error($sformatf("bench: no loaded key for partition %0d", p));
        return 32'd1;
      end
      return pool[p][$urandom_range(pool[p].size() - 1)];
    endfunction

    // A key that misses in partition p: the model decides.
    function logic [31:0] miss_key(int p);
      logic [31:0] attribute;
      logic [31:0] key;
      for (int tries = 0; tries < 64; tries++) begin
        key = ref_key_for(p, $urandom_range(15), $urandom_range(255), 8 + $urandom_range(4000));
        if (!ref_lookup(p, key, attribute))
          return key;
      end
      return 32'd0;
    endfunction

    function row_t random_row();
      row_t row;
      for (int i = 0; i < 12; i++)
        row[32 * i +: 32] = $urandom();
      row[31:0] = next_header;
      next_header++;
      return row;
    endfunction

    // A row that survives every partition (drop_at < 0) or drops at drop_at.
    function row_t make_row(int drop_at, bit allow_null = 1'b1);
      row_t row;
      row = random_row();
      for (int p = 0; p < 4; p++) begin
        int field;
        logic [31:0] key;
        field = ref_get_key_sel(p);
        if (drop_at < 0 || p < drop_at)
          key = pool_key(p);
        else if (p == drop_at)
          key = allow_null && $urandom_range(4) == 0 ? 32'd0 : miss_key(p);
        else
          key = $urandom_range(1) == 0 ? $urandom() : pool_key(p);
        if (drop_at >= 0 && p > drop_at && ref_get_key_sel(drop_at) == field)
          continue;
        row[32 + 32 * field +: 32] = key;
      end
      return row;
    endfunction

    // Give a row a fresh header.
    function row_t renumber(row_t row);
      row[31:0] = next_header;
      next_header++;
      return row;
    endfunction

    // Register the rows of one beat with the model's outcome now and
    // return the beat; rows outside the mask carry headers never expected.
    function beat_data_t make_beat(row_t rows [4], logic [3:0] mask, bit tag_beat);
      beat_data_t data;
      int beat;
      beat = tag_beat ? next_beat : -1;
      next_beat++;
      data = '0;
      for (int r = 0; r < 4; r++) begin
        data[384 * r +: 384] = rows[r];
        if (mask[r]) begin
          row_t out_row;
          bit survive;
          survive = ref_subsystem(rows[r], out_row);
          scoreboard.expect_row(rows[r], survive, out_row, beat);
          row_in_of[rows[r][31:0]] = rows[r];
        end else begin
          for (int i = 1; i < 12; i++)
            data[384 * r + 32 * i +: 32] = $urandom();
          data[384 * r +: 32] = filler_header;
          filler_header++;
        end
      end
      return data;
    endfunction

    // One beat of traffic: survive_percent of rows pass all four
    // partitions, the rest drop at a random partition.
    function beat_data_t traffic_beat(int survive_percent, bit full_mask, bit tag_beat, bit low_rows,
                                      output logic [3:0] mask);
      row_t rows [4];
      mask = low_rows ? 4'($urandom_range(3, 1)) : full_mask ? 4'b1111 : 4'($urandom_range(15, 1));
      for (int r = 0; r < 4; r++)
        rows[r] = make_row($urandom_range(99) < survive_percent ? -1 : $urandom_range(3));
      return make_beat(rows, mask, tag_beat);
    endfunction

    // Extra cycles of one partition: a group (rows 0-1 or 2-3) whose two
    // present rows want one bank adds a cycle.
    function int group_extra(int bank_at [4], bit present [4]);
      int extra;
      extra = 0;
      for (int g = 0; g < 2; g++)
        if (present[2 * g] && present[2 * g + 1] && bank_at[2 * g] == bank_at[2 * g + 1])
          extra++;
      return extra;
    endfunction

    // Extra arbitration cycles of a beat through the top. Partition 0 sees
    // the rows where they were sent. A later partition gets the survivors
    // packed low in an order that is free, so its share is taken over every
    // order, and -1 comes back when the orders disagree.
    function int extra_cycles(row_t rows [4], logic [3:0] mask);
      row_t row_at [4];
      bit   alive [4];
      int   extra;
      extra = 0;
      for (int r = 0; r < 4; r++) begin
        row_at[r] = rows[r];
        alive[r]  = mask[r];
      end
      for (int p = 0; p < 4; p++) begin
        int bank_of [4];
        int live [$];
        int least;
        int most;
        for (int r = 0; r < 4; r++) begin
          bank_of[r] = -1;
          if (alive[r]) begin
            int bucket;
            row_t out_row;
            ref_bank_bucket(p, ref_row_key(p, row_at[r]), bank_of[r], bucket);
            live.push_back(r);
            alive[r]  = ref_probe(p, row_at[r], out_row);
            row_at[r] = out_row;
          end
        end
        if (p == 0) begin
          bit present [4];
          for (int r = 0; r < 4; r++)
            present[r] = mask[r];
          extra += group_extra(bank_of, present);
          continue;
        end
        least = 4;
        most  = 0;
        for (int order = 0; order < 256; order++) begin
          int  slot_of [4];
          int  bank_at [4];
          bit  present [4];
          bit  used [4];
          bit  packed_low;
          int  count;
          packed_low = 1'b1;
          for (int k = 0; k < 4; k++) begin
            bank_at[k] = -1;
            present[k] = 1'b0;
            used[k]    = 1'b0;
          end
          for (int j = 0; j < live.size(); j++) begin
            slot_of[j] = (order >> (2 * j)) & 3;
            if (slot_of[j] >= live.size() || used[slot_of[j]])
              packed_low = 1'b0;
            else
              used[slot_of[j]] = 1'b1;
          end
          if (!packed_low || (live.size() < 4 && (order >> (2 * live.size())) != 0))
            continue;
          for (int j = 0; j < live.size(); j++) begin
            bank_at[slot_of[j]] = bank_of[live[j]];
            present[slot_of[j]] = 1'b1;
          end
          count = group_extra(bank_at, present);
          least = count < least ? count : least;
          most  = count > most ? count : most;
        end
        if (least != most)
          return -1;
        extra += least;
      end
      return extra;
    endfunction

    // A key of the loaded table of partition p in one bank.
    function logic [31:0] pool_key_in_bank(int p, int bank);
      logic [31:0] found [$];
      for (int i = 0; i < pool[p].size(); i++) begin
        int b;
        int k;
        ref_bank_bucket(p, pool[p][i], b, k);
        if (b == bank)
          found.push_back(pool[p][i]);
      end
      if (found.size() == 0) begin
        bench_error($sformatf("bench: no loaded key in bank %0d of partition %0d", bank, p));
        return 32'd1;
      end
      return found[$urandom_range(found.size() - 1)];
    endfunction

    // A key that misses in partition p and wants the given bank.
    function logic [31:0] miss_key_in_bank(int p, int bank);
      logic [31:0] attribute;
      logic [31:0] key;
      for (int tries = 0; tries < 64; tries++) begin
        key = ref_key_for(p, bank, $urandom_range(255), 8 + $urandom_range(4000));
        if (!ref_lookup(p, key, attribute))
          return key;
      end
      bench_error($sformatf("bench: no missing key in bank %0d of partition %0d", bank, p));
      return 32'd0;
    endfunction

    // A beat for the latency run. Row r drops at partition drop_at[r]
    // (never when negative). In partition p, rows with the same label
    // share[p][r] (0 or more) want one bank, and every other live row a
    // bank of its own.
    function void latency_rows(int drop_at [4], int share [4][4], output row_t rows [4]);
      for (int r = 0; r < 4; r++)
        rows[r] = random_row();
      for (int p = 0; p < 4; p++) begin
        int banks [16];
        for (int b = 0; b < 16; b++)
          banks[b] = b;
        banks.shuffle();
        for (int r = 0; r < 4; r++) begin
          int bank;
          logic [31:0] key;
          if (drop_at[r] >= 0 && drop_at[r] < p)
            continue;
          bank = share[p][r] >= 0 ? banks[share[p][r]] : banks[4 + r];
          key  = drop_at[r] == p ? miss_key_in_bank(p, bank) : pool_key_in_bank(p, bank);
          rows[r][32 + 32 * ref_get_key_sel(p) +: 32] = key;
        end
      end
    endfunction

    function int survivors(row_t rows [4], logic [3:0] mask);
      int count;
      count = 0;
      for (int r = 0; r < 4; r++) begin
        row_t out_row;
        if (mask[r] && ref_subsystem(rows[r], out_row))
          count++;
      end
      return count;
    endfunction

    // Change the expectation of one row.
    function void set_outcome(logic [31:0] header, int side, bit survive, row_t value);
      if (!scoreboard.entries.exists(header))
        return;
      scoreboard.entries[header].survive[side] = survive;
      scoreboard.entries[header].value[side]   = value;
      scoreboard.entries[header].outcomes =
        (scoreboard.entries[header].survive[0] == scoreboard.entries[header].survive[1]
         && (!scoreboard.entries[header].survive[0]
             || scoreboard.entries[header].value[0] === scoreboard.entries[header].value[1])) ? 1 : 2;
    endfunction

    // Re-score rows not yet seen under the model as it is now: as a second
    // outcome, or with strict set as the only one. Rows sent long ago that
    // were to drop are left alone, and with unsent_only only rows still
    // waiting at the source are touched.
    function void rescore_open_rows(bit strict, bit unsent_only, longint cycle);
      logic [31:0] header;
      if (scoreboard.entries.first(header)) begin
        do begin
          if (!scoreboard.entries[header].seen && row_in_of.exists(header)
              && (scoreboard.entries[header].survive[0] || scoreboard.entries[header].survive[1]
                  || scoreboard.entries[header].sent_cycle < 0 || cycle - scoreboard.entries[header].sent_cycle < 1500)
              && (!unsent_only || scoreboard.entries[header].sent_cycle < 0)) begin
            row_t out_row;
            bit survive;
            survive = ref_subsystem(row_in_of[header], out_row);
            set_outcome(header, 1, survive, out_row);
            if (strict)
              set_outcome(header, 0, survive, out_row);
          end
        end while (scoreboard.entries.next(header));
      end
    endfunction

    // A write frame of count buckets from bucket on, with keys nth and
    // nth + 1 of each bucket under partition key_partition's multiplier.
    function void write_frame(output word_t words [$], input int target, input int bank,
                              input int bucket, input int count, input int key_partition,
                              input int nth = 0);
      words.delete();
      words.push_back(ref_make_header(0, target, bank, bucket, count));
      words[0][127:29] = {$urandom(), $urandom(), $urandom(), 3'($urandom())};
      for (int i = 0; i < count; i++) begin
        int b;
        b = (bucket + i) % 256;
        words.push_back(ref_make_bucket(ref_key_for(key_partition, bank, b, nth), $urandom() | 32'd1,
                                        ref_key_for(key_partition, bank, b, nth + 1), $urandom() | 32'd1));
      end
    endfunction

    // Rank of a key by its low 20 hash bits, drawn for each bucket. Keys
    // whose low bits are all ones carry into the bucket on a wrong bit of a
    // partial sum, as all zeros borrow, so banks take both kinds and some
    // between. Only the bits from a random width up are ones or zeros,
    // because keys with equal low hash bits have equal low partial sums, and
    // the bits below the width vary them. Bank 0 keeps the low ranks, where
    // the top rank would give the null key.
    function int key_rank(int bank);
      int width;
      width = $urandom_range(19, 1);
      case (bank % 3)
        0:       return $urandom_range((1 << width) - 2);
        1:       return 'hFFFFE - $urandom_range((1 << width) - 2);
        default: return $urandom_range('hFFFFD);
      endcase
    endfunction

    // A write frame of count buckets from bucket on, with keys of a rank
    // drawn for each bucket under partition key_partition's multiplier.
    function void ranked_frame(output word_t words [$], input int target, input int bank,
                               input int bucket, input int count, input int key_partition);
      words.delete();
      words.push_back(ref_make_header(0, target, bank, bucket, count));
      words[0][127:29] = {$urandom(), $urandom(), $urandom(), 3'($urandom())};
      for (int i = 0; i < count; i++) begin
        int b;
        int nth;
        b = (bucket + i) % 256;
        nth = key_rank(bank);
        words.push_back(ref_make_bucket(ref_key_for(key_partition, bank, b, nth), $urandom() | 32'd1,
                                        ref_key_for(key_partition, bank, b, nth + 1), $urandom() | 32'd1));
      end
    endfunction

    // A frame with a reserved op or a reserved target and random fields.
    function void reserved_frame(output word_t words [$], input int op, input int target);
      words.delete();
      words.push_back(ref_make_header(op, target, $urandom_range(15), $urandom_range(255), 1 + $urandom_range(6)));
      words[0][127:29] = {$urandom(), $urandom(), $urandom(), 3'($urandom())};
      if (op == 0)
        for (int w = 0; w < int'(words[0][28:20]); w++)
          words.push_back(ref_make_bucket(pool_key(0), $urandom(), pool_key(1), $urandom()));
    endfunction

    // Bank 7, buckets 0 to 31 under partition 3: new attributes in even
    // buckets, other keys in odd ones.
    function void r2_frame(output word_t words [$]);
      words.delete();
      words.push_back(ref_make_header(0, 4, 7, 0, 32));
      for (int k = 0; k < 32; k++)
        words.push_back(ref_make_bucket(ref_key_for(3, 7, k, k % 2 == 0 ? 0 : 2), $urandom() | 32'd1,
                                        ref_key_for(3, 7, k, k % 2 == 0 ? 1 : 3), $urandom() | 32'd1));
    endfunction

    // Keep only partition p's keys in one bank, and return a frame that
    // gives those buckets new attributes for the same keys.
    function void focus_frame(int p, int bank, output word_t words [$]);
      int first;
      int count;
      first = -1;
      count = 0;
      for (int bucket = 0; bucket < 256; bucket++) begin
        if (ref_read_bucket(p, bank, bucket) != '0) begin
          if (first < 0)
            first = bucket;
          count = bucket - first + 1;
        end
      end
      for (int i = pool[p].size() - 1; i >= 0; i--) begin
        int b;
        int k;
        ref_bank_bucket(p, pool[p][i], b, k);
        if (b != bank)
          pool[p].delete(i);
      end
      words.delete();
      words.push_back(ref_make_header(0, p, bank, first, count));
      for (int i = 0; i < count; i++) begin
        word_t word;
        word = ref_read_bucket(p, bank, first + i);
        word[63:32]  = word[63:32] ^ ($urandom() | 32'd1);
        word[127:96] = word[127:96] ^ ($urandom() | 32'd1);
        words.push_back(word);
      end
    endfunction

    function void r2_pool();
      pool[3].delete();
      for (int k = 0; k < 32; k++) begin
        pool[3].push_back(ref_key_for(3, 7, k, 0));
        pool[3].push_back(ref_key_for(3, 7, k, 1));
      end
    endfunction

  endclass

  top_stimulus stimulus;

  // Traffic server: one place generates beats, callers wait on it.
  int  traffic_left    = 0;
  int  traffic_survive = 100;
  bit  traffic_full    = 1'b1;
  int  traffic_depth   = 12;
  bit  traffic_tag     = 1'b0;
  bit  traffic_low     = 1'b0;

  always @(posedge core_clk) begin
    if (traffic_stop)
      traffic_left = 0;
    while (traffic_left > 0 && u_source.queued() < traffic_depth) begin
      beat_data_t data;
      logic [3:0] mask;
      data = stimulus.traffic_beat(traffic_survive, traffic_full, traffic_tag, traffic_low, mask);
      u_source.push(data, mask);
      traffic_left--;
    end
  end

  // Queue beats and return once the last one is queued. Keeping the
  // source queue short keeps the model in step with the design.
  task automatic send_traffic(input int beats, input int survive_percent, input bit full_masks = 1'b1,
                              input int queue_depth = 12, input bit tag_beats = 1'b0);
    while (traffic_left != 0)
      @(posedge core_clk);
    traffic_survive = survive_percent;
    traffic_full    = full_masks;
    traffic_depth   = queue_depth;
    traffic_tag     = tag_beats;
    traffic_left    = beats;
    while (traffic_left != 0)
      @(posedge core_clk);
  endtask

  // Wait for every owed row, then a little longer for strays.
  task automatic drain(input string what, input int limit = 20000);
    longint start;
    start = now();
    while (u_source.queued() != 0 || scoreboard.pending() != 0) begin
      repeat (16) @(posedge core_clk);
      if (now() - start > limit) begin
        error($sformatf("%s: %0d beats unsent, %0d rows owed after %0d cycles",
                        what, u_source.queued(), scoreboard.pending(), limit));
        return;
      end
    end
    repeat (120) @(posedge core_clk);
    note($sformatf("%s: drained, %0d rows received", what, scoreboard.rows_seen));
  endtask

  // post-reset sequence, link up and BIST outputs

  int     reset_edges     = 0;
  bit     armed           = 1'b0;
  longint release_cycle   = -1;
  longint link_cycle      = -1;
  longint link_delay      = -1;
  int     announced       = 0;
  longint announce_start  = -1;
  longint last_credit     = -1;
  int     core_resets     = 0;
  bit     link_granted    = 1'b0;
  int     sink_grant      = 64;
  bit     stray_in_reset  = 1'b0;
  int     stray_pulses    = 0;
  bit     reset_ports_reported = 1'b0;

  // BIST expectations: 0 never run, 1 running, 2 done, 3 starting by register
  int     bist_state      = 0;
  bit     bist_expect_fail = 1'b0;
  longint bist_start_cycle = -1;
  longint bist_done_cycle  = -1;
  int     bist_reported    = -1;

  function automatic void on_core_reset();
    core_resets++;
    scoreboard.forget_pending();
    u_source.clear();
    reset_shadows();
    if (stimulus != null) begin
      stimulus.model_init();
      stimulus.clear_pools();
    end
    bist_state = 0;
  endfunction

  // An APB access open when core_rst_n rises may hold the internal reset,
  // so the link and credit bounds are judged only after releases without one.
  bit release_with_access = 1'b0;
  int releases_not_judged = 0;

  always @(posedge core_rst_n) begin
    release_with_access = apb_psel === 1'b1;
    if (release_with_access)
      releases_not_judged++;
  end

  // The same outputs fall with core_rst_n itself, before any clock edge.
  int falls_judged = 0;
  int falls_with_output = 0;

  always @(negedge core_rst_n) begin
    bit any_high;
    if (armed) begin
      any_high = tl_ready === 1'b1 || rin_credit === 1'b1 || rout_valid === 1'b1 || rout_link_up === 1'b1;
      #0.01;
      falls_judged++;
      if (any_high)
        falls_with_output++;
      if (tl_ready !== 1'b0 || rin_credit !== 1'b0 || rout_valid !== 1'b0 || rout_mask !== 4'b0000
          || rout_link_up !== 1'b0)
        error($sformatf("tl_ready %b rin_credit %b rout_valid %b rout_mask %b rout_link_up %b 10 ps after core_rst_n fell, expected 0",
                        tl_ready, rin_credit, rout_valid, rout_mask, rout_link_up));
    end
  end

  always @(posedge core_clk) begin
    longint since;
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1'b1;
      if (reset_edges == 2)
        on_core_reset();

      // Port outputs low at every edge of a core reset. At power-on the
      // first edge is where the reset acts, so it is not judged.
      if (armed && !reset_ports_reported) begin
        if (tl_ready !== 1'b0 || rin_credit !== 1'b0 || rout_valid !== 1'b0 || rout_mask !== 4'b0000
            || rout_link_up !== 1'b0) begin
          error($sformatf("tl_ready %b rin_credit %b rout_valid %b rout_mask %b rout_link_up %b at rising edge %0d of core reset, expected 0",
                          tl_ready, rin_credit, rout_valid, rout_mask, rout_link_up, reset_edges));
          reset_ports_reported = 1'b1;
        end
      end
      if (armed && reset_edges >= 3) begin
        if (bist_done !== 1'b0)
          error("bist_done high during core reset");
      end
      release_cycle = -1;
      link_cycle    = -1;
      announced     = 0;
    end else if (armed) begin
      if (reset_edges > 0) begin
        release_cycle = now();
        reset_edges   = 0;
        reset_ports_reported = 1'b0;
      end
      since = now() - release_cycle;

      // link up once, then steady until the next reset
      if (rout_link_up === 1'b1) begin
        if (link_cycle < 0) begin
          link_cycle = now();
          link_delay = since;
        end
      end else begin
        if (link_cycle >= 0)
          error("rout_link_up fell without a core reset");
        else if (since == LINK_LIMIT && !release_with_access)
          error($sformatf("rout_link_up still low %0d cycles after core_rst_n rose", since));
      end

      // clear, then 64 credits one a cycle
      if (rin_credit === 1'b1 && announced < LINK_CREDITS) begin
        if (since < CLEAR_CYCLES)
          error($sformatf("rin_credit %0d cycles after core_rst_n rose, inside the clear", since));
        if (link_cycle < 0 || link_cycle == now())
          error("rin_credit not after rout_link_up");
        if (announced > 0 && last_credit != now() - 1)
          error($sformatf("credit announcement broken after %0d pulses", announced));
        if (announced == 0)
          announce_start = since;
        announced++;
        last_credit = now();
        if (announced == LINK_CREDITS)
          note($sformatf("64 credits announced, first %0d cycles after core_rst_n rose, rout_link_up after %0d",
                         announce_start, link_delay));
      end
      if (!release_with_access) begin
        if (announced == 0 && since == FIRST_CREDIT_LIMIT)
          error($sformatf("no rin_credit %0d cycles after core_rst_n rose", since));
        if (announced < LINK_CREDITS && since == ANNOUNCE_LIMIT)
          error($sformatf("only %0d credits announced %0d cycles after core_rst_n rose", announced, since));
      end
      if (tl_ready === 1'b1 && since < CLEAR_CYCLES)
        error($sformatf("tl_ready high %0d cycles after core_rst_n rose, inside the clear", since));

      // BIST outputs
      if (bist_start === 1'b1 && bist_en === 1'b1) begin
        if (bist_state != 1) begin
          bist_state       = 1;
          bist_reported    = -1;
          bist_start_cycle = now();
        end
      end
      // report each kind of BIST fault once per state
      case (bist_state)
        0: if (bist_done !== 1'b0 && bist_reported != 0) begin
             error("bist_done high with no BIST run");
             bist_reported = 0;
           end
        3: ;
        1: if (bist_done === 1'b1 && now() > bist_start_cycle + 8) begin
             bist_state      = 2;
             bist_reported   = -1;
             bist_done_cycle = now();
             if (bist_fail !== bist_expect_fail) begin
               error($sformatf("bist_fail %b at bist_done, expected %b", bist_fail, bist_expect_fail));
               bist_reported = 2;
             end
           end
        default: begin
          if (bist_reported != 2 && (bist_done !== 1'b1 || bist_fail !== bist_expect_fail)) begin
            error($sformatf("bist_done %b bist_fail %b after the run, expected 1 and %b",
                            bist_done, bist_fail, bist_expect_fail));
            bist_reported = 2;
          end
        end
      endcase
    end
  end

  // grant the aggregation unit's credits once the link is up
  always @(negedge core_clk) begin
    if (sink_rst_n !== 1'b1) begin
      link_granted = 1'b0;
    end else if (!link_granted) begin
      u_sink.grant(sink_grant);
      link_granted = 1'b1;
    end
    stray_credit = 1'b0;
    // Pulses go out while the core is in reset, and after it in every cycle
    // up to the last edge before rout_link_up rose after the previous reset.
    if (stray_in_reset && rout_link_up !== 1'b1 && armed
        && ((core_rst_n !== 1'b1 && $urandom_range(3) == 0)
            || (core_rst_n === 1'b1 && link_delay > 2 && now() - release_cycle < link_delay - 1))) begin
      stray_credit = 1'b1;
      stray_pulses++;
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (u_core_clock.cycle == watchdog_cycles) begin
      error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      bench_finish();
    end
    if (error_count > 40) begin
      $display("too many errors");
      bench_finish();
    end
  end

  // APB master

  int     apb_reset_edges = 0;
  longint apb_setup_cycle = -1;
  longint apb_done_cycle  = -1;
  bit     apb_started     = 1'b0;

  // APB edges since core_rst_n last rose, to place first accesses
  int apb_edges_after_core = 0;
  int apb_setup_edge       = 0;
  int first_access_edges [8];

  // An apb_pclk edge at the very instant core_rst_n rises leaves the edge
  // count open, so the first access after such a release is not judged.
  realtime core_rise_time = -1.0;
  realtime apb_edge_time  = -2.0;
  bit      rise_on_apb_edge = 1'b0;
  int      first_access_skipped = 0;

  // last rising edge of core_clk, to place a request against it
  realtime core_edge_time = 0.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge core_rst_n) begin
    apb_edges_after_core = 0;
    core_rise_time   = $realtime;
    rise_on_apb_edge = apb_edge_time == $realtime;
  end

  always @(posedge apb_pclk) begin
    apb_edges_after_core++;
    apb_edge_time = $realtime;
    if (core_rise_time == $realtime)
      rise_on_apb_edge = 1'b1;
    if (apb_presetn !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2 && apb_pready !== 1'b0)
        error("apb_pready high during APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // One transfer: setup on the falling edge, access until apb_pready. An APB
  // reset abandons it, as the master is reset too. With at_once set the
  // setup starts on the current falling edge. A single server process runs
  // every transfer.
  bit          apb_request   = 1'b0;
  bit          apb_at_once   = 1'b0;
  bit          apb_write     = 1'b0;
  logic [11:0] apb_addr      = '0;
  logic [31:0] apb_wdata     = '0;
  logic [3:0]  apb_strb      = '0;
  logic [31:0] apb_rdata     = '0;
  bit          apb_slverr    = 1'b0;
  bit          apb_completed = 1'b0;
  bit          apb_judge     = 1'b0;
  bit          apb_back_to_back = 1'b0;
  bit          apb_want_error = 1'b0;
  bit          apb_want_value = 1'b0;
  logic [31:0] apb_expected  = '0;
  string       apb_what      = "";

  initial begin
    forever begin
      int waits;
      wait (apb_request);
      apb_completed = 1'b0;
      apb_slverr    = 1'b0;
      apb_rdata     = '0;
      if (!apb_at_once)
        @(negedge apb_pclk);
      apb_paddr   = apb_addr;
      apb_pwrite  = apb_write;
      apb_pwdata  = apb_write ? apb_wdata : $urandom();
      apb_pstrb   = apb_write ? apb_strb : 4'h0;
      apb_pprot   = 3'($urandom_range(7));
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_setup_cycle = now();
      apb_setup_edge  = apb_edges_after_core + 1;
      apb_started     = 1'b1;
      @(posedge apb_pclk);
      if (apb_presetn === 1'b1) begin
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge apb_pclk);
          if (apb_presetn !== 1'b1)
            break;
          if (apb_pready === 1'b1) begin
            apb_rdata      = apb_prdata;
            apb_slverr     = apb_pslverr;
            apb_completed  = 1'b1;
            apb_done_cycle = now();
            break;
          end
          waits++;
          if (waits == APB_TIMEOUT) begin
            error($sformatf("APB access to %03h never completed", apb_addr));
            break;
          end
        end
        if (apb_completed)
          @(negedge apb_pclk);
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_started = 1'b0;

      // judge the outcome for the register functions
      if (apb_judge && apb_completed) begin
        if (apb_slverr !== apb_want_error)
          error($sformatf("%s %03h: pslverr %b, expected %b", apb_write ? "write" : "read", apb_addr, apb_slverr, apb_want_error));
        else if (!apb_write && apb_want_error && apb_rdata !== '0)
          error($sformatf("read %03h with pslverr returned %08h, expected 0", apb_addr, apb_rdata));
        else if (!apb_write && apb_want_value && apb_rdata !== apb_expected)
          error($sformatf("%s: %03h reads %08h, expected %08h", apb_what, apb_addr, apb_rdata, apb_expected));
      end
      apb_judge   = 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                              output bit completed, input bit at_once = 1'b0);
    apb_write   = write;
    apb_addr    = addr;
    apb_wdata   = wdata;
    apb_strb    = strb;
    apb_at_once = at_once | apb_back_to_back;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata     = apb_rdata;
    slverr    = apb_slverr;
    completed = apb_completed;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value,
                           input logic [3:0] strb = 4'hF, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    apb_judge      = 1'b1;
    apb_want_error = expect_error;
    apb_want_value = 1'b0;
    apb_transfer(1'b1, addr, value, strb, rdata, slverr, completed);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, input bit expect_error = 1'b0);
    bit slverr;
    bit completed;
    apb_judge      = 1'b1;
    apb_want_error = expect_error;
    apb_want_value = 1'b0;
    apb_transfer(1'b0, addr, '0, 4'h0, value, slverr, completed);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit slverr;
    bit completed;
    apb_judge      = 1'b1;
    apb_want_error = 1'b0;
    apb_want_value = 1'b1;
    apb_expected   = expected;
    apb_what       = what;
    apb_transfer(1'b0, addr, '0, 4'h0, value, slverr, completed);
  endtask

  // Register layout: writable bits of a partition register
  function automatic logic [31:0] field_mask(int offset);
    case (offset)
      KEY_SEL_OFFSET, SLOT_SEL_OFFSET: return 32'h0000_0003;
      HASH_MULT_OFFSET:                return 32'hFFFF_FFFF;
      AGE_LIMIT_OFFSET:                return 32'h0000_0FFF;
      default:                         return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] shadow_of(int p, int offset);
    case (offset)
      KEY_SEL_OFFSET:   return shadow_key[p];
      SLOT_SEL_OFFSET:  return shadow_slot[p];
      HASH_MULT_OFFSET: return shadow_mult[p];
      AGE_LIMIT_OFFSET: return shadow_age[p];
      default:          return shadow_flush[p];
    endcase
  endfunction

  function automatic void shadow_write(int p, int offset, logic [31:0] value, logic [3:0] strb);
    logic [31:0] merged;
    merged = shadow_of(p, offset);
    for (int i = 0; i < 4; i++)
      if (strb[i])
        merged[8 * i +: 8] = value[8 * i +: 8];
    merged = merged & field_mask(offset);
    case (offset)
      KEY_SEL_OFFSET:   shadow_key[p]   = merged;
      SLOT_SEL_OFFSET:  shadow_slot[p]  = merged;
      HASH_MULT_OFFSET: shadow_mult[p]  = merged | 32'd1;
      AGE_LIMIT_OFFSET: shadow_age[p]   = merged;
      default:          shadow_flush[p] = merged;
    endcase
  endfunction

  // Write a partition register and mirror it in the model.
  task automatic cfg_write(input int p, input int offset, input logic [31:0] value, input logic [3:0] strb = 4'hF);
    shadow_write(p, offset, value, strb);
    reg_write(part_addr(p, offset), value, strb);
    stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);
    repeat (CFG_SETTLE + 2) @(posedge core_clk);
  endtask

  // frames and tables

  // Table-load server: one place sends frames, callers wait on it.
  bit    tl_request = 1'b0;
  word_t tl_words [$];

  initial begin
    forever begin
      wait (tl_request);
      u_tl.send_frame(tl_words);
      tl_request = 1'b0;
    end
  end

  longint last_word_taken = -1;

  task automatic send_frame(input word_t words [$], input int gap_max);
    u_tl.gap_max = gap_max;
    tl_words = words;
    tl_request = 1'b1;
    wait (!tl_request);
    if (u_tl.take_cycle.size() != 0)
      last_word_taken = u_tl.take_cycle[$];
  endtask

  // Return on the edge before the first one at which a beat taken at rin_
  // must probe the tables of every frame sent so far. A beat pushed to the
  // source now is taken at that edge at the earliest.
  task automatic wait_load_guard();
    while (now() < last_word_taken + LOAD_GUARD - 1)
      @(posedge core_clk);
  endtask

  // Send a frame, apply it to the model once taken, and let it settle.
  task automatic load_frame(input word_t words [$], input int gap_max = 2, input bit settle = 1'b1);
    send_frame(words, gap_max);
    if (u_tl.aborted)
      return;
    stimulus.apply_frame(words);
    if (settle) begin
      stimulus.rebuild_pools();
      wait_load_guard();
    end
  endtask

  // Load each partition with its own keys: buckets_per_bank buckets in every bank.
  task automatic load_tables(input int buckets_per_bank, input bit broadcast = 1'b0, input int gap_max = 1);
    word_t words [$];
    int first;
    for (int p = 0; p < (broadcast ? 1 : 4); p++) begin
      for (int bank = 0; bank < 16; bank++) begin
        first = $urandom_range(255);
        stimulus.ranked_frame(words, broadcast ? 4 : p, bank, first, buckets_per_bank, p);
        send_frame(words, gap_max);
        if (u_tl.aborted)
          return;
        stimulus.apply_frame(words);
      end
    end
    stimulus.rebuild_pools();
    wait_load_guard();
    note($sformatf("tables loaded: %0d/%0d/%0d/%0d keys", stimulus.pool_size(0), stimulus.pool_size(1), stimulus.pool_size(2), stimulus.pool_size(3)));
  endtask

  // resets and accounting

  task automatic wait_ready(input string what);
    longint start;
    start = now();
    while (announced < LINK_CREDITS || core_rst_n !== 1'b1) begin
      @(posedge core_clk);
      if (now() - start > ANNOUNCE_LIMIT + 200) begin
        error($sformatf("%s: link never came up", what));
        return;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Both resets are low from time zero; release them with both clocks running.
  task automatic power_on(input bit bist_mode = 1'b0);
    bist_en = bist_mode;
    repeat (RESET_CYCLES + 8) @(posedge core_clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    u_core_clock.release_reset();
    wait_ready("power-on");
    note("out of reset");
  endtask

  task automatic core_reset(input int cycles = RESET_CYCLES, input bit bist_mode = 1'b0);
    @(negedge core_clk);
    u_core_clock.rst_n = 1'b0;
    repeat (cycles / 2) @(posedge core_clk);
    bist_en = bist_mode;
    repeat (cycles - cycles / 2) @(posedge core_clk);
    @(negedge core_clk);
    u_core_clock.rst_n = 1'b1;
  endtask

  // Wait for every rows-in credit, which a parked beat returns at most
  // AGE_LIMIT + 448 cycles after it was taken.
  task automatic wait_credits(input string what);
    longint limit;
    limit = 0;
    for (int p = 0; p < 4; p++)
      limit = shadow_age[p] > limit ? shadow_age[p] : limit;
    limit += PARK_MARGIN;
    while (u_source.credits != LINK_CREDITS && now() - u_source.last_sent <= limit)
      @(posedge core_clk);
    if (u_source.credits != LINK_CREDITS)
      error($sformatf("%s: source holds %0d rin credits %0d cycles after its last beat, expected 64",
                      what, u_source.credits, now() - u_source.last_sent));
  endtask

  // Every credit back at the source and STATUS idle and ready.
  task automatic check_idle(input string what);
    wait_credits(what);
    reg_check(STATUS_ADDR, 32'h3, {what, ": STATUS when idle"});
  endtask

  // With returns withheld, the design must send exactly the credits it holds.
  task automatic probe_rout_credits(input string what);
    longint held;
    longint first_beat;
    longint start;
    held = u_sink.outstanding();
    first_beat = u_sink.beats;
    u_sink.withhold = 1'b1;
    send_traffic(int'(held) + 6, 100);
    start = now();
    while (u_sink.beats - first_beat < held && now() - start < 600 + 8 * held)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    if (u_sink.beats - first_beat != held)
      error($sformatf("%s: %0d beats came against %0d credits held", what, u_sink.beats - first_beat, held));
    else
      note($sformatf("%s: design used exactly its %0d rows-out credits", what, held));
    u_sink.withhold = 1'b0;
    drain(what);
  endtask

  // runs

  // workload: every row matches in all four partitions, sender always ready
  task automatic run_workload();
    int     beats;
    int     window_start_beat;
    longint window_start;
    longint window_beats;
    longint window_rows;
    longint cycles;
    real    rate;
    watchdog_cycles = 20000;
    sink_grant = 64;
    u_sink.delay_min = 1;
    u_sink.delay_max = 3;
    power_on();
    load_tables(16, 1'b1, 0);
    beats = 2400;
    window_start_beat = 400;
    window_start = -1;
    fork
      send_traffic(beats, 100, 1'b1, 16);
      begin
        wait (u_source.beats_sent >= window_start_beat);
        window_start = now();
        window_beats = u_source.beats_sent;
        window_rows  = u_source.rows_sent;
        note("steady state window opens");
      end
    join
    while (u_source.queued() != 0)
      @(posedge core_clk);
    cycles = now() - window_start;
    rate = real'(u_source.rows_sent - window_rows) / real'(LANES * cycles);
    note($sformatf("workload: %0d beats (%0d rows) accepted in %0d cycles, %0.3f beats per cycle",
                   u_source.beats_sent - window_beats, u_source.rows_sent - window_rows, cycles,
                   real'(u_source.beats_sent - window_beats) / real'(cycles)));
    $display("FIGURE rows_per_lane_cycle %0.3f", rate);
    if (rate < RATE_GOAL)
      error($sformatf("throughput %0.3f rows per lane per cycle, goal %0.2f", rate, RATE_GOAL));
    drain("workload");
    if (scoreboard.max_latency > 4 * (shadow_age[0] + PARK_MARGIN) + LATENCY_GOAL)
      error($sformatf("a row took %0d cycles, more than a parked wait of AGE_LIMIT + %0d in every partition",
                      scoreboard.max_latency, PARK_MARGIN));
    else
      note($sformatf("longest row latency %0d cycles", scoreboard.max_latency));
    check_idle("workload");

    // Beats of one or two rows, flushed at once, follow each other closely
    // through every partition.
    for (int p = 0; p < 4; p++)
      cfg_write(p, FLUSH_OFFSET, 32'd0);
    traffic_low = 1'b1;
    send_traffic(400, 100, 1'b0, 16);
    traffic_low = 1'b0;
    drain("partial beats at full rate");
    check_idle("partial beats");
    exact_age(0, 21, 160);
    exact_age(0, 30, 160);
    cfg_write(0, AGE_LIMIT_OFFSET, 32'd256);
    exact_age(1, 27, 160, 4, 8);
    cfg_write(1, AGE_LIMIT_OFFSET, 32'd256);
    exact_age(2, 25, 160);
    cfg_write(2, AGE_LIMIT_OFFSET, 32'd256);
    check_idle("exact AGE_LIMIT");
  endtask

  // One beat parked in partition p ahead of a stream of beats every other
  // cycle, each row on a bank of its own in every partition, so that nothing
  // else waits anywhere. A parked beat enters the hash stage in the first
  // arrival slot in which it has waited AGE_LIMIT cycles, and the beat that
  // arrives there is parked instead. Every beat leaves 56 cycles after the
  // slot in which it entered. In partition 0 the second of three beats back
  // to back is parked. In partition 2 the first beat has all four rows on
  // one bank there and replays for two cycles, which holds the second beat
  // in the issue stage, so both leave two cycles late and the third beat is
  // parked.
  //
  // Outside partition 0, beat crowd_again (when not negative) is crowded the
  // same way and parks a second beat behind the first, and one arrival slot
  // is left empty before beat gap_at. The oldest parked beat enters in the
  // empty slot whatever its age, and the next one is read into the head in
  // that slot, one cycle out of step with every other read of the stream.
  // From there it must still wait its AGE_LIMIT cycles.
  task automatic exact_age(input int p, input int age, input int stream,
                           input int crowd_again = -1, input int gap_at = -1);
    logic [31:0] headers [$];
    longint      arrival [$];
    longint      expected [$];
    int          parked [$];
    longint      base;
    int          displaced;
    int          crowded;
    if (crowd_again < 0)
      note($sformatf("AGE_LIMIT %0d in partition %0d, one parked beat ahead of %0d streamed beats", age, p, stream));
    else
      note($sformatf("AGE_LIMIT %0d in partition %0d, two parked beats ahead of %0d streamed beats with one empty slot",
                     age, p, stream));
    cfg_write(p, AGE_LIMIT_OFFSET, 32'(age));
    base = u_source.beats_sent;
    crowded = $urandom_range(15);
    u_source.spacing = p == 0 ? 1 : 2;
    for (int b = 0; b < stream + 2; b++) begin
      row_t rows [4];
      int   banks [$];
      for (int bank = 0; bank < 16; bank++)
        banks.push_back(bank);
      banks.shuffle();
      for (int r = 0; r < 4; r++) begin
        logic [31:0] key;
        key = stimulus.pool_key_in_bank(0, banks[r]);
        rows[r] = stimulus.random_row();
        for (int field = 0; field < 4; field++)
          rows[r][32 + 32 * field +: 32] = key;
        if (p != 0 && (b == 0 || b == crowd_again))
          rows[r][32 + 32 * p +: 32] = stimulus.pool_key_in_bank(0, crowded);
      end
      headers.push_back(rows[0][31:0]);

      // skip one arrival slot
      if (b == gap_at) begin
        while (u_source.beats_sent < base + b)
          @(posedge core_clk);
        u_source.spacing = 4;
      end
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
      if (b == gap_at) begin
        while (u_source.beats_sent < base + b + 1)
          @(posedge core_clk);
        u_source.spacing = 2;
      end
      if (p == 0 && b == 2) begin
        while (u_source.beats_sent < base + 3)
          @(posedge core_clk);
        u_source.spacing = 2;
      end
    end
    drain($sformatf("AGE_LIMIT %0d stream", age));
    u_source.spacing = 1;

    // Every beat but the parked one arrives in its slot. In partition 0
    // beat 1 is parked, in partition 2 beat 2.
    foreach (headers[b])
      arrival.push_back(scoreboard.sent_cycle(headers[b]));
    for (int b = 0; b < headers.size(); b++) begin
      longint slot;
      slot = p == 0 ? (b == 0 ? arrival[0] : arrival[0] + 2 * (b - 1)) : arrival[0] + 2 * b;
      if (gap_at >= 0 && b >= gap_at)
        slot += 2;
      if (!(p == 0 && b == 1) && arrival[b] != slot) begin
        error($sformatf("bench: age: beat %0d sent at %0d, not in its slot at %0d", b, arrival[b], slot));
        return;
      end
      expected.push_back(-1);
    end
    expected[0] = arrival[0] + TOP_LATENCY;
    if (p != 0) begin
      expected[0] += 2;
      expected[1] = arrival[1] + TOP_LATENCY + 2;
    end
    parked.push_back(p == 0 ? 1 : 2);
    displaced = 0;
    for (int b = p == 0 ? 2 : 3; b < headers.size(); b++) begin
      if (b == gap_at && parked.size() != 0)
        expected[parked.pop_front()] = arrival[b] - 2 + TOP_LATENCY;

      // the second crowded beat and the one it holds leave late, the next is
      // parked, and the beat already in the head takes the cycle that the
      // replay frees before the slot after that
      if (crowd_again >= 0 && b >= crowd_again && b <= crowd_again + 3) begin
        if (parked.size() != 0 && arrival[b] - arrival[parked[0]] >= age) begin
          error($sformatf("bench: age: the parked beat ages in the slot of beat %0d, next to the crowded one", b));
          return;
        end
        if (b < crowd_again + 2) begin
          expected[b] = arrival[b] + TOP_LATENCY + 2;
        end else if (b == crowd_again + 2) begin
          parked.push_back(b);
        end else if (parked.size() > 1) begin
          expected[parked.pop_front()] = arrival[b] + TOP_LATENCY;
          parked.push_back(b);
        end else begin
          expected[b] = arrival[b] + TOP_LATENCY;
        end
        continue;
      end

      if (parked.size() != 0 && arrival[b] - arrival[parked[0]] >= age) begin
        expected[parked[0]] = arrival[b] + TOP_LATENCY;
        void'(parked.pop_front());
        parked.push_back(b);
        displaced++;
      end else begin
        expected[b] = arrival[b] + TOP_LATENCY;
      end
    end
    foreach (headers[b])
      if (expected[b] >= 0 && scoreboard.out_cycle(headers[b]) != expected[b])
        error($sformatf("age: beat %0d sent at %0d left at %0d, expected %0d", b, arrival[b],
                        scoreboard.out_cycle(headers[b]), expected[b]));
    note($sformatf("AGE_LIMIT %0d in partition %0d: %0d beats took the place of a newer one", age, p, displaced));
  endtask

  // Plan of a beat with bank conflicts for the latency run, and the extra
  // cycles the group rule gives it.
  function automatic int conflict_plan(int k, output int drop_at [4], output int share [4][4],
                                       output logic [3:0] mask);
    int extra;
    mask = 4'b1111;
    for (int r = 0; r < 4; r++) begin
      drop_at[r] = -1;
      for (int p = 0; p < 4; p++)
        share[p][r] = -1;
    end
    case (k)
      // partition 0, where the rows sit as sent
      0:  begin share[0][0] = 0; share[0][1] = 0; extra = 1; end
      1:  begin share[0][2] = 0; share[0][3] = 0; extra = 1; end
      2:  begin share[0] = '{0, 0, 1, 1}; extra = 2; end
      3:  begin share[0] = '{0, 1, 0, 1}; extra = 0; end
      4:  begin share[0] = '{0, 0, 0, 0}; extra = 2; end
      5:  begin share[0] = '{0, 0, 0, -1}; extra = 1; end
      6:  begin mask = 4'b1011; share[0][0] = 0; share[0][1] = 0; extra = 1; end
      7:  begin mask = 4'b0101; share[0][0] = 0; share[0][2] = 0; extra = 0; end
      8:  begin mask = 4'b1001; share[0][0] = 0; share[0][3] = 0; share[1][0] = 0; share[1][3] = 0; extra = 1; end
      // later partitions, where every packing order gives the same count
      9:  begin share[1] = '{0, 0, 0, 0}; extra = 2; end
      10: begin drop_at = '{-1, -1, 0, 1}; share[2] = '{0, 0, -1, -1}; extra = 1; end
      11: begin drop_at = '{-1, -1, -1, 2}; share[3] = '{0, 0, 0, -1}; extra = 1; end
      12: begin share[0][0] = 0; share[0][1] = 0; share[1] = '{0, 0, 0, 0}; extra = 3; end
      // rows that miss still want their bank
      13: begin drop_at = '{-1, -1, 0, 0}; share[0][2] = 0; share[0][3] = 0; extra = 1; end
      14: begin share[0] = '{0, 1, 0, 1}; share[3] = '{0, 0, 0, 0}; extra = 2; end
      default: begin drop_at = '{-1, 0, -1, -1}; share[0][0] = 0; share[0][1] = 0;
                     share[1] = '{0, -1, 0, 0}; extra = 2; end
    endcase
    return extra;
  endfunction

  // latency: beats with one to four survivors into an idle subsystem
  task automatic run_latency();
    int     worst;
    int     measured;
    int     free_beats;
    int     conflict_beats;
    watchdog_cycles = 12000;
    free_beats = 40;
    conflict_beats = 16;
    power_on();
    load_tables(4);
    worst = 0;
    for (int i = 0; i < free_beats + conflict_beats; i++) begin
      row_t rows [4];
      logic [3:0] mask;
      int drop_at [4];
      int share [4][4];
      int expected_rows;
      int expected_latency;
      int planned;
      int extra;
      longint first_out;
      bit free;

      // Beats without contention give the figure. Rows 0 and 2 (and 1 and
      // 3) of some of them share a bank in partition 0, which the group
      // rule allows.
      free = i < free_beats;
      if (free) begin
        mask = i < 20 ? 4'b1111 : 4'($urandom_range(15, 1));
        for (int r = 0; r < 4; r++) begin
          drop_at[r] = r < i % 5 ? -1 : (r + i) % 4;
          for (int p = 0; p < 4; p++)
            share[p][r] = -1;
        end
        drop_at.shuffle();
        if (i % 2 == 1)
          share[0] = i % 4 == 1 ? '{0, -1, 0, -1} : '{0, 1, 0, 1};
        planned = 0;
      end else begin
        planned = conflict_plan(i - free_beats, drop_at, share, mask);
      end
      stimulus.latency_rows(drop_at, share, rows);
      extra = stimulus.extra_cycles(rows, mask);
      if (extra != planned)
        error($sformatf("bench: latency beat %0d has %0d extra cycles, planned %0d", i, extra, planned));
      expected_rows = stimulus.survivors(rows, mask);
      expected_latency = TOP_LATENCY + planned;
      first_out = u_sink.rows;
      u_source.push(stimulus.make_beat(rows, mask, 1'b0), mask);
      repeat (expected_latency + 30) @(posedge core_clk);
      if (u_sink.rows - first_out != expected_rows)
        error($sformatf("latency beat %0d: %0d rows came, expected %0d", i, u_sink.rows - first_out, expected_rows));
      for (int r = 0; r < 4; r++) begin
        logic [31:0] header;
        header = rows[r][31:0];
        if (mask[r] && scoreboard.known(header) && scoreboard.entries[header].seen) begin
          measured = int'(scoreboard.entries[header].out_cycle - scoreboard.entries[header].sent_cycle);
          if (free && measured > worst)
            worst = measured;
          if (measured != expected_latency)
            error($sformatf("latency beat %0d (mask %b, %0d extra) row %08h: %0d cycles, expected %0d",
                            i, mask, planned, header, measured, expected_latency));
        end
      end
      if (i == free_beats - 1)
        note($sformatf("latency: %0d beats without contention done", free_beats));
      repeat (20) @(posedge core_clk);
    end
    note($sformatf("latency: %0d beats with bank conflicts done, longest %0d cycles without contention",
                   conflict_beats, worst));
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_GOAL)
      error($sformatf("latency %0d cycles, limit %0d", worst, LATENCY_GOAL));
    drain("latency");
    check_idle("latency");
  endtask

  // One March C- run; start by port or by BIST_CTRL, check the outcome.
  task automatic bist_run(input bit by_register, input bit expect_fail, input int first_fail,
                          input logic [87:0] expect_map, input bit poke_during, output int cycles);
    logic [31:0] value;
    longint start;
    bist_state = 3;
    bist_expect_fail = expect_fail;
    if (by_register) begin
      bit slverr;
      bit completed;
      logic [31:0] rdata;
      apb_transfer(1'b1, BIST_CTRL_ADDR, 32'h1, 4'hF, rdata, slverr, completed);
      if (!completed || slverr)
        error("BIST_CTRL write failed");
      start = apb_setup_cycle;
      bist_state = 1;
      bist_start_cycle = now();
      repeat (2) @(posedge core_clk);
      if (bist_done !== 1'b0)
        error("bist_done still high after BIST_CTRL.start");
    end else begin
      @(negedge core_clk);
      bist_start = 1'b1;
      @(negedge core_clk);
      bist_start = 1'b0;
      start = bist_start_cycle;
      repeat (4) @(posedge core_clk);
      if (bist_done !== 1'b0)
        error("bist_done still high after bist_start");
    end
    if (poke_during) begin
      repeat (1400) @(posedge core_clk);
      reg_check(BIST_STATUS_ADDR, 32'h0000_7F04, "BIST_STATUS while running");
      @(negedge core_clk);
      bist_start = 1'b1;
      @(negedge core_clk);
      bist_start = 1'b0;
      reg_write(BIST_CTRL_ADDR, 32'h1);
      bist_state = 1;
    end
    while (bist_state != 2 && now() - start < BIST_GOAL + 1000)
      @(posedge core_clk);
    cycles = int'(bist_done_cycle - start);
    if (bist_state != 2) begin
      error("bist_done never rose");
      cycles = BIST_GOAL + 1000;
    end
    note($sformatf("BIST by %s: done after %0d cycles, fail %b", by_register ? "BIST_CTRL" : "bist_start", cycles, bist_fail));
    if (cycles > BIST_GOAL)
      error($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_GOAL));
    if (cycles < MARCH_CYCLES)
      error($sformatf("BIST done after %0d cycles, March C- needs %0d", cycles, MARCH_CYCLES));
    value = {17'd0, 7'(first_fail), 5'd0, 1'b0, expect_fail, 1'b1};
    reg_check(BIST_STATUS_ADDR, value, "BIST_STATUS after the run");
    reg_check(BIST_MAP0_ADDR, expect_map[31:0], "BIST_MAP0");
    reg_check(BIST_MAP1_ADDR, expect_map[63:32], "BIST_MAP1");
    reg_check(BIST_MAP2_ADDR, {8'd0, expect_map[87:64]}, "BIST_MAP2");
  endtask

  task automatic run_bist();
    int cycles;
    int worst;
    logic [87:0] map;
    watchdog_cycles = 24000;
    power_on();

    // without bist_en nothing starts
    reg_check(BIST_STATUS_ADDR, BIST_STATUS_RESET, "BIST_STATUS at reset");
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    reg_write(BIST_CTRL_ADDR, 32'h1);
    repeat (64) @(posedge core_clk);
    reg_check(BIST_STATUS_ADDR, BIST_STATUS_RESET, "BIST_STATUS after a start without bist_en");
    reg_check(BIST_CTRL_ADDR, 32'h0, "BIST_CTRL reads 0");

    // passing runs by port and by register
    core_reset(RESET_CYCLES, 1'b1);
    wait_ready("BIST mode");
    clear_faults();
    bist_run(1'b0, 1'b0, 127, '0, 1'b1, cycles);
    worst = cycles;
    bist_run(1'b1, 1'b0, 127, '0, 1'b0, cycles);
    worst = cycles > worst ? cycles : worst;

    // one stuck bit in bank 5 of partition 2 (macro 49)
    set_fault(0, "u_part2.g_bank[5].u_bank.u_sram.u_macro", 17, 100, 1'b1);
    map = '0;
    map[49] = 1'b1;
    bist_run(1'b0, 1'b1, 49, map, 1'b0, cycles);
    worst = cycles > worst ? cycles : worst;

    // more stuck bits: pool macro 3 and bank 2 of partition 0, bank 15 of
    // partition 3; the lowest is macro 2
    set_fault(1, "u_part0.u_pool.g_macro[3].u_sram.u_macro", 5, 200, 1'b0);
    set_fault(2, "u_part3.g_bank[15].u_bank.u_sram.u_macro", 255, 0, 1'b1);
    set_fault(3, "u_part0.g_bank[2].u_bank.u_sram.u_macro", 63, 127, 1'b0);
    map[19] = 1'b1;
    map[81] = 1'b1;
    map[2]  = 1'b1;
    bist_run(1'b1, 1'b1, 2, map, 1'b0, cycles);

    // partition 1 only, in a row-buffer macro
    clear_faults();
    set_fault(0, "u_part1.u_pool.g_macro[5].u_sram.u_macro", 0, 255, 1'b1);
    map = '0;
    map[43] = 1'b1;
    bist_run(1'b0, 1'b1, 43, map, 1'b0, cycles);
    worst = cycles > worst ? cycles : worst;
    worst = cycles > worst ? cycles : worst;

    // faults removed: the map clears on the next run
    clear_faults();
    bist_run(1'b0, 1'b0, 127, '0, 1'b0, cycles);
    worst = cycles > worst ? cycles : worst;
    note($sformatf("BIST: longest run %0d cycles", worst));
    $display("FIGURE bist_cycles %0d", worst);

    // back to functional mode: tables clear and rows flow
    core_reset(RESET_CYCLES, 1'b0);
    wait_ready("functional mode");
    reg_check(BIST_STATUS_ADDR, BIST_STATUS_RESET, "BIST_STATUS after reset");
    load_tables(4);
    send_traffic(60, 70);
    drain("after BIST");
    check_idle("bist");
  endtask

  // Instance of macro k, numbered as in BIST_STATUS
  function automatic string macro_path(int k);
    int p;
    int m;
    p = k / 22;
    m = k % 22;
    if (m < 16)
      return $sformatf("u_part%0d.g_bank[%0d].u_bank.u_sram.u_macro", p, m);
    return $sformatf("u_part%0d.u_pool.g_macro[%0d].u_sram.u_macro", p, m - 16);
  endfunction

  // Stuck bit at a random word and bit of macro k
  function automatic void stick_macro(int slot, int k);
    bit pool_macro;
    pool_macro = k % 22 >= 16;
    set_fault(slot, macro_path(k), pool_macro ? $urandom_range(63) : $urandom_range(255),
              pool_macro ? $urandom_range(255) : $urandom_range(127), 1'($urandom()));
  endfunction

  // bist_map: one failing macro at a time over all 88, then pairs and triples
  task automatic run_bist_map();
    int cycles;
    int order [88];
    logic [87:0] map;
    watchdog_cycles = 320000;
    power_on(1'b1);
    foreach (order[k])
      order[k] = k;
    order.shuffle();
    foreach (order[i]) begin
      clear_faults();
      stick_macro(0, order[i]);
      map = '0;
      map[order[i]] = 1'b1;
      bist_run(1'(i % 2), 1'b1, order[i], map, 1'b0, cycles);
      if (i % 22 == 21)
        note($sformatf("bist_map: %0d single faults checked", i + 1));
    end

    // the lowest of several failing macros, in one partition and across them
    for (int i = 0; i < 10; i++) begin
      int count;
      int lowest;
      clear_faults();
      map = '0;
      count = 2 + i % 2;
      lowest = 88;
      for (int slot = 0; slot < count; slot++) begin
        int k;
        k = i < 5 ? 22 * (i % 4) + $urandom_range(21) : $urandom_range(87);
        stick_macro(slot, k);
        map[k] = 1'b1;
        lowest = k < lowest ? k : lowest;
      end
      bist_run(1'(i % 2), 1'b1, lowest, map, 1'b0, cycles);
    end
    clear_faults();
    bist_run(1'b0, 1'b0, 127, '0, 1'b0, cycles);
    note("bist_map: faults removed, map clear");
  endtask

  // registers: reset values, masks, strobes, errors, configuration in traffic
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] read_only [5];
    logic [11:0] unmapped [11];
    logic [31:0] patterns [4];
    read_only = '{STATUS_ADDR, BIST_STATUS_ADDR, BIST_MAP0_ADDR, BIST_MAP1_ADDR, BIST_MAP2_ADDR};
    unmapped  = '{12'h004, 12'h00C, 12'h024, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h174, 12'h180, 12'h1F0, 12'hFFC};
    watchdog_cycles = 40000;

    // accesses during the post-reset clear complete normally
    repeat (RESET_CYCLES + 8) @(posedge core_clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    u_core_clock.release_reset();
    repeat (8) @(posedge apb_pclk);
    reg_check(STATUS_ADDR, 32'h0, "STATUS during the clear");
    reg_check(part_addr(3, HASH_MULT_OFFSET), 32'h9E37_79B1, "HASH_MULT during the clear");
    wait_ready("registers");
    reg_check(STATUS_ADDR, 32'h3, "STATUS after the clear");

    // reset values, and errors on the unmapped words around the map
    for (int addr = 0; addr < 'h200; addr += 4) begin
      int p;
      int offset;
      bit mapped;
      logic [31:0] expected;
      mapped = 1'b1;
      expected = '0;
      p = (addr - 'h100) / 'h20;
      offset = (addr - 'h100) % 'h20;
      if (addr == 'h000)
        expected = 32'h3;
      else if (addr == 'h010 || addr == 'h018 || addr == 'h01C || addr == 'h020)
        expected = 32'h0;
      else if (addr == 'h014)
        expected = BIST_STATUS_RESET;
      else if (addr >= 'h100 && addr < 'h180 && offset <= FLUSH_OFFSET)
        expected = shadow_of(p, offset);
      else
        mapped = 1'b0;
      if (!mapped && !(addr < 'h40 || addr == 'h0FC || (addr >= 'h100 && addr < 'h180 && offset == 'h14)
                       || addr == 'h180 || addr == 'h1FC || $urandom_range(7) == 0))
        continue;
      reg_read(12'(addr | $urandom_range(3)), value, !mapped);
      if (mapped && value !== expected)
        error($sformatf("reset value of %03h is %08h, expected %08h", addr, value, expected));
    end
    for (int i = 0; i < 4; i++)
      reg_read(12'($urandom_range('hFFF, 'h200)), value, 1'b1);
    note("reset values checked");

    // writes to read-only and unmapped addresses
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    foreach (unmapped[i])
      reg_write(unmapped[i], $urandom(), 4'hF, 1'b1);
    reg_check(STATUS_ADDR, 32'h3, "STATUS after writes to read-only");
    reg_check(BIST_STATUS_ADDR, BIST_STATUS_RESET, "BIST_STATUS after writes to read-only");
    note("read-only and unmapped writes checked");

    // read and write masks: ones everywhere, then zeros everywhere
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_3C5A, 32'h5A3C_C3A4};
    foreach (patterns[i]) begin
      for (int p = 0; p < 4; p++)
        for (int offset = 0; offset <= FLUSH_OFFSET; offset += 4) begin
          shadow_write(p, offset, patterns[i] ^ (i >= 2 ? 32'(p * 'h1111_1111) : 32'h0), 4'hF);
          reg_write(12'(part_addr(p, offset) | $urandom_range(3)), patterns[i] ^ (i >= 2 ? 32'(p * 'h1111_1111) : 32'h0));
        end
      if (i == 2)
        continue;
      for (int p = 0; p < 4; p++)
        for (int offset = 0; offset <= FLUSH_OFFSET; offset += 4)
          reg_check(part_addr(p, offset), shadow_of(p, offset), $sformatf("read-back of pattern %0d", i));
    end
    note("masks checked, and the unmapped writes changed nothing");

    // byte strobes, each lane alone and in pairs
    for (int i = 0; i < 8; i++) begin
      int p;
      int offset;
      logic [3:0] strb;
      logic [31:0] pattern;
      p = i % 4;
      offset = 4 * ($urandom_range(4));
      strb = i < 4 ? 4'(1 << i) : (i == 4 ? 4'b0000 : 4'($urandom_range(14, 3)));
      pattern = $urandom();
      shadow_write(p, HASH_MULT_OFFSET, pattern, strb);
      reg_write(part_addr(p, HASH_MULT_OFFSET), pattern, strb);
      reg_check(part_addr(p, HASH_MULT_OFFSET), shadow_of(p, HASH_MULT_OFFSET), $sformatf("HASH_MULT after strobes %b", strb));
      shadow_write(p, offset, pattern, strb);
      reg_write(part_addr(p, offset), pattern, strb);
      reg_check(part_addr(p, offset), shadow_of(p, offset), $sformatf("register %02h after strobes %b", offset, strb));
    end
    note("strobes checked");

    // back-to-back accesses with no idle cycle between them
    apb_back_to_back = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] pattern;
      pattern = $urandom();
      shadow_write(i % 4, HASH_MULT_OFFSET, pattern, 4'hF);
      reg_write(part_addr(i % 4, HASH_MULT_OFFSET), pattern);
      reg_check(part_addr((i + 1) % 4, KEY_SEL_OFFSET), shadow_of((i + 1) % 4, KEY_SEL_OFFSET), "KEY_SEL back to back");
      reg_check(part_addr(i % 4, HASH_MULT_OFFSET), shadow_of(i % 4, HASH_MULT_OFFSET), "HASH_MULT back to back");
      reg_read(12'h204, value, 1'b1);
    end
    apb_back_to_back = 1'b0;
    note("back-to-back accesses checked");

    // settings other than the reset ones reach the partitions
    for (int p = 0; p < 4; p++) begin
      cfg_write(p, KEY_SEL_OFFSET, 32'(3 - p));
      cfg_write(p, SLOT_SEL_OFFSET, 32'((p + 1) % 4));
      cfg_write(p, HASH_MULT_OFFSET, $urandom() & 32'hFFFF_FFFE);
      cfg_write(p, AGE_LIMIT_OFFSET, 32'(256 + $urandom_range(500)));
      cfg_write(p, FLUSH_OFFSET, 32'($urandom_range(255)));
    end
    load_tables(6);
    send_traffic(150, 60, 1'b0);
    drain("permuted settings");

    // A multiplier whose triple is all ones sets every bit that the partial
    // products can reach.
    for (int p = 0; p < 4; p++)
      cfg_write(p, HASH_MULT_OFFSET, 32'h5555_5555);
    load_tables(6);
    send_traffic(150, 60, 1'b0);
    drain("multiplier 55555555");

    // a small AGE_LIMIT and the shortest and longest flush
    for (int p = 0; p < 4; p++)
      cfg_write(p, AGE_LIMIT_OFFSET, 32'(3 + p));
    for (int p = 0; p < 3; p++)
      cfg_write(p, FLUSH_OFFSET, 32'd0);
    cfg_write(3, FLUSH_OFFSET, 32'd255);
    send_traffic(150, 50, 1'b0);
    send_traffic(300, 95, 1'b0);
    drain("short AGE_LIMIT, flush 0 and 255");
    for (int p = 0; p < 4; p++)
      if (p != 1)
        cfg_write(p, AGE_LIMIT_OFFSET, 32'd256);

    // settings changed during traffic; partition 0 sees input beats whole
    cfg_during_traffic(0, SLOT_SEL_OFFSET, 32'((stimulus.slot_sel(0) + 2) % 4));
    cfg_during_traffic(2, SLOT_SEL_OFFSET, 32'((stimulus.slot_sel(2) + 1) % 4));
    cfg_during_traffic(3, HASH_MULT_OFFSET, shadow_mult[3] ^ 32'h0001_0000);
    cfg_during_traffic(1, KEY_SEL_OFFSET, 32'(stimulus.key_sel(2)));
    cfg_during_traffic(0, KEY_SEL_OFFSET, 32'(stimulus.key_sel(3)));
    cfg_during_traffic(0, HASH_MULT_OFFSET, 32'h0000_0001);
    drain("settings during traffic");
    check_idle("registers");
  endtask

  // Write one setting while beats flow. Rows in flight may see either
  // value, rows sent after the write has settled only the new one.
  task automatic cfg_during_traffic(input int p, input int offset, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    note($sformatf("partition %0d register %02h set to %08h during traffic", p, offset, value));
    send_traffic(20, 80, 1'b1, 12, p == 0);
    send_traffic(150, 80, 1'b1, 200, p == 0);
    repeat (30) @(posedge core_clk);
    shadow_write(p, offset, value, 4'hF);
    stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);
    stimulus.rescore_open_rows(1'b0, 1'b0, now());
    apb_transfer(1'b1, part_addr(p, offset), value, 4'hF, rdata, slverr, completed);
    if (!completed || slverr)
      error("configuration write failed");
    repeat (CFG_SETTLE) @(posedge core_clk);
    stimulus.rescore_open_rows(1'b1, 1'b1, now());
    note($sformatf("write done with %0d beats still queued", u_source.queued()));
    drain("setting changed during traffic");
    stimulus.rebuild_pools();
  endtask

  // tableload: frames to one partition and to all, clear, reserved frames, R2
  task automatic run_tableload();
    word_t words [$];
    row_t old_rows [$];
    word_t next_words [$];
    longint clear_taken;
    watchdog_cycles = 40000;
    sink_grant = 64;
    u_sink.delay_min = 1;
    u_sink.delay_max = 6;
    power_on();

    // own frames for each partition, then broadcast over part of them
    load_tables(5, 1'b0, 2);
    send_traffic(60, 60);
    drain("per-partition frames");
    for (int bank = 0; bank < 16; bank += 3) begin
      stimulus.write_frame(words, 4, bank, $urandom_range(255), 8, 0, 2);
      load_frame(words, 1, 1'b0);
    end
    stimulus.rebuild_pools();
    wait_load_guard();
    send_traffic(80, 60);
    drain("broadcast frames");

    // a write to partition 0 during traffic: each input beat probes all of
    // the old table or all of the new one
    load_during_traffic(0);
    load_during_traffic(2);

    // reserved ops and targets, each followed at once by a good frame
    for (int i = 0; i < 8; i++) begin
      word_t bad [$];
      int op;
      int target;
      op = i < 4 ? 2 + (i % 2) : $urandom_range(1);
      target = i < 4 ? $urandom_range(4) : 5 + (i % 3);
      stimulus.reserved_frame(bad, op, target);
      load_frame(bad, 0, 1'b0);
      stimulus.write_frame(words, $urandom_range(4), $urandom_range(15), $urandom_range(255), 3, 0, 4);
      load_frame(words, 0, 1'b0);
    end
    note("reserved frames sent");

    // a zero-length write, a one-word write, and a write that wraps past bucket 255
    words.delete();
    words.push_back(ref_make_header(0, 2, 9, 17, 0));
    load_frame(words, 0, 1'b0);
    stimulus.write_frame(words, 1, 12, 77, 1, 1, 6);
    load_frame(words, 0, 1'b0);
    stimulus.write_frame(words, 2, 3, 250, 258, 2, 6);
    load_frame(words, 0, 1'b0);
    stimulus.rebuild_pools();
    wait_load_guard();
    send_traffic(100, 60);
    drain("reserved frames and wrap");

    // STATUS shows a frame that waits for its data words
    stimulus.write_frame(words, 3, 4, 200, 3, 3, 6);
    next_words = words;
    next_words.delete(0);
    send_frame(words[0:0], 0);
    repeat (20) @(posedge core_clk);
    reg_check(STATUS_ADDR, 32'h2, "STATUS with a frame open");
    send_frame(next_words, 0);
    stimulus.apply_frame(words);
    stimulus.rebuild_pools();
    wait_load_guard();
    reg_check(STATUS_ADDR, 32'h3, "STATUS after the frame");

    // a clear holds the following frame back for the length of the clear
    words.delete();
    words.push_back(ref_make_header(1, 1, 0, 0, 0));
    stimulus.write_frame(next_words, 1, 6, 40, 16, 1, 0);
    send_frame(words, 0);
    clear_taken = u_tl.take_cycle[0];
    stimulus.apply_frame(words);
    reg_check(STATUS_ADDR, 32'h2, "STATUS during a clear");
    send_frame(next_words, 0);
    stimulus.apply_frame(next_words);
    if (u_tl.take_cycle[16] - clear_taken < CLEAR_CYCLES)
      error($sformatf("write after a clear finished %0d cycles after the clear header", u_tl.take_cycle[16] - clear_taken));
    note($sformatf("clear of partition 1 and 16 words took %0d cycles", u_tl.take_cycle[16] - clear_taken));
    stimulus.rebuild_pools();
    wait_load_guard();
    send_traffic(60, 70);
    drain("after clear of partition 1");
    for (int p = 0; p < 4; p++)
      park_during_load(p);
    for (int p = 0; p < 4; p++)
      park_full_beats(p);

    // the guard edge behind a clear, for all partitions and for one
    load_guard_edge(4);
    load_guard_edge(3);

    // clear every partition: rows that matched now drop
    for (int i = 0; i < 40; i++)
      old_rows.push_back(stimulus.make_row(-1));
    words.delete();
    words.push_back(ref_make_header(1, 4, 0, 0, 0));
    load_frame(words, 0);
    for (int i = 0; i < 10; i++) begin
      row_t rows [4];
      for (int r = 0; r < 4; r++)
        rows[r] = stimulus.renumber(old_rows.pop_front());
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    drain("after clear of all");

    clear_during_traffic(1);
    run_backed_up_load();
    frames_behind_clears();
    check_idle("tableload");
  endtask

  // Choose a bank of partition p that no row will probe there: one without
  // loaded keys if there is one, and drop its keys from the pool otherwise.
  function automatic int quiet_bank(int p);
    int keys_in [16];
    int bank;
    for (int i = 0; i < stimulus.pool_size(p); i++) begin
      int b;
      int k;
      ref_bank_bucket(p, stimulus.pool[p][i], b, k);
      keys_in[b]++;
    end
    bank = $urandom_range(15);
    for (int b = 0; b < 16; b++)
      if (keys_in[b] == 0)
        bank = b;
    stimulus.avoid_buckets(p, bank, 0, 256);
    return bank;
  endfunction

  // Beats of every mask park in partition p behind a 400-word write to a
  // bank that no row probes there, and must leave with their own masks. The
  // partitions before p flush partial beats at once, so that each beat
  // reaches p with the mask it was sent with. Two rounds of 56 beats cover
  // every pool entry.
  task automatic park_during_load(input int p);
    word_t       words [$];
    int          bank;
    logic [31:0] flush [4];
    bank = quiet_bank(p);
    for (int q = 0; q < p; q++) begin
      flush[q] = shadow_of(q, FLUSH_OFFSET);
      cfg_write(q, FLUSH_OFFSET, 32'd0);
    end
    for (int round = 0; round < 2; round++) begin
      stimulus.write_frame(words, p, bank, 0, 400, p, 7 + 2 * round);
      note($sformatf("partition %0d: beats of every mask parked behind a write of %0d words", p, words.size() - 1));
      fork
        send_frame(words, 0);
        begin
          repeat (20) @(posedge core_clk);
          u_source.spacing = 2;
          for (int beat = 0; beat < 56; beat++) begin
            row_t rows [4];
            logic [3:0] mask;
            mask = 4'((1 << (beat % 4 + 1)) - 1);
            for (int r = 0; r < 4; r++)
              rows[r] = stimulus.make_row(-1);
            u_source.push(stimulus.make_beat(rows, mask, 1'b0), mask);
          end
          while (u_source.queued() != 0)
            @(posedge core_clk);
          u_source.spacing = 1;
        end
      join
      stimulus.apply_frame(words);
      drain($sformatf("beats parked behind a write to partition %0d", p));
    end
    for (int q = 0; q < p; q++)
      cfg_write(q, FLUSH_OFFSET, flush[q]);
    stimulus.rebuild_pools();
  endtask

  // Rounds of full beats, each closed by a beat of one to three rows, park in
  // partition p behind a write of a whole bank, and every row must come out.
  // A pool entry that took the mask of a later beat would drop rows of a
  // full beat. The partitions before p hold partial beats for FLUSH_CYCLES
  // 255, so that full beats reach p whole and the closing beat reaches it
  // alone. The pool pointers start where earlier traffic left them, and
  // three rounds of 40 beats give every entry a full beat with a shorter one
  // parked behind it in at least one round, even when a few beats of a round
  // pass unparked.
  task automatic park_full_beats(input int p);
    word_t       words [$];
    int          bank;
    logic [31:0] flush [4];
    bank = quiet_bank(p);
    for (int q = 0; q < p; q++) begin
      flush[q] = shadow_of(q, FLUSH_OFFSET);
      cfg_write(q, FLUSH_OFFSET, 32'd255);
    end
    for (int round = 0; round < 3; round++) begin
      logic [31:0] headers [$];
      logic [3:0]  closing;
      longint      start;
      longint      first_out;
      int          missing;
      closing = 4'((1 << (round + 1)) - 1);
      stimulus.write_frame(words, p, bank, 0, 256, p, 13 + 2 * round);
      note($sformatf("partition %0d: 39 full beats and one of mask %b parked behind a write of %0d words",
                     p, closing, words.size() - 1));
      fork
        send_frame(words, 0);
        begin
          repeat (20) @(posedge core_clk);
          u_source.spacing = 2;
          for (int beat = 0; beat < 40; beat++) begin
            row_t rows [4];
            logic [3:0] mask;
            mask = beat == 39 ? closing : 4'b1111;
            for (int r = 0; r < 4; r++) begin
              rows[r] = stimulus.make_row(-1);
              if (mask[r])
                headers.push_back(rows[r][31:0]);
            end
            u_source.push(stimulus.make_beat(rows, mask, 1'b0), mask);
          end
          while (u_source.queued() != 0)
            @(posedge core_clk);
          u_source.spacing = 1;
        end
      join
      stimulus.apply_frame(words);

      // wait for every row of the round
      start = now();
      do begin
        repeat (16) @(posedge core_clk);
        missing = 0;
        foreach (headers[i])
          if (!scoreboard.seen(headers[i]))
            missing++;
      end while (missing != 0 && now() - start < 1000);
      if (missing != 0) begin
        foreach (headers[i])
          if (!scoreboard.seen(headers[i])) begin
            error($sformatf("partition %0d, round %0d: %0d of %0d rows parked behind the write never came, first %08h",
                            p, round, missing, headers.size(), headers[i]));
            break;
          end
        scoreboard.forget_pending();
      end

      // the case holds only if the beats waited for the write
      first_out = -1;
      foreach (headers[i]) begin
        longint out;
        out = scoreboard.out_cycle(headers[i]);
        if (out >= 0 && (first_out < 0 || out < first_out))
          first_out = out;
      end
      if (first_out >= 0 && first_out <= last_word_taken)
        error($sformatf("bench: partition %0d, round %0d: a row left at %0d, before the last word at %0d",
                        p, round, first_out, last_word_taken));
    end
    for (int q = 0; q < p; q++)
      cfg_write(q, FLUSH_OFFSET, flush[q]);
    stimulus.rebuild_pools();
  endtask

  // Rewrite one bank of a partition while beats that probe only that bank
  // flow. Beats taken before the guard edge may probe either table, and
  // those taken at it or later only the new one. Enough beats are queued
  // that the source is still sending at the guard edge.
  task automatic load_during_traffic(input int p);
    word_t words [$];
    int bank;
    longint sent_before;
    bank = $urandom_range(15);
    stimulus.focus_frame(p, bank, words);
    note($sformatf("partition %0d bank %0d rewritten during traffic, %0d words", p, bank, words.size() - 1));
    send_traffic(20, 90, 1'b1, 12, p == 0);
    send_traffic(400, 90, 1'b1, 420, p == 0);
    repeat (40) @(posedge core_clk);
    stimulus.apply_frame(words);
    stimulus.rescore_open_rows(1'b0, 1'b0, now());
    send_frame(words, 0);
    wait_load_guard();
    stimulus.rescore_open_rows(1'b1, 1'b1, now());
    sent_before = u_source.beats_sent;
    note($sformatf("guard edge %0d cycles after the last word, %0d beats still queued",
                   LOAD_GUARD, u_source.queued()));
    if (u_source.queued() == 0)
      error("bench: traffic ended before the guard edge");
    drain("load during traffic");
    note($sformatf("%0d beats taken after the guard edge", u_source.beats_sent - sent_before));
    stimulus.rebuild_pools();
  endtask

  // Clear one partition while beats flow through it. Beats taken before the
  // guard edge may probe either table, later ones find it empty.
  task automatic clear_during_traffic(input int p);
    word_t words [$];
    load_tables(4);
    words.push_back(ref_make_header(1, p, 0, 0, 0));
    note($sformatf("partition %0d cleared during traffic", p));
    send_traffic(20, 90, 1'b1, 12);
    send_traffic(400, 90, 1'b1, 420);
    repeat (40) @(posedge core_clk);
    stimulus.apply_frame(words);
    stimulus.rescore_open_rows(1'b0, 1'b0, now());
    send_frame(words, 0);
    wait_load_guard();
    stimulus.rescore_open_rows(1'b1, 1'b1, now());
    if (u_source.queued() == 0)
      error("bench: traffic ended before the guard edge of the clear");
    drain("clear during traffic");
  endtask

  // A write right behind a clear of the same target: beats taken exactly
  // LOAD_GUARD cycles after its last word probe the new bucket, also when
  // the top took the write early while the partitions were still clearing.
  task automatic load_guard_edge(input int target);
    word_t words [$];
    word_t frame [$];
    int bank;
    int bucket;
    int first_partition;
    logic [31:0] first_header;
    longint edge_cycle;
    bank   = $urandom_range(15);
    bucket = $urandom_range(255);
    first_partition = target < 4 ? target : 0;
    words.push_back(ref_make_header(1, target, 0, 0, 0));
    words.push_back(ref_make_header(0, target, bank, bucket, 1));
    words.push_back(ref_make_bucket(ref_key_for(first_partition, bank, bucket, 20), $urandom() | 32'd1,
                                    ref_key_for(first_partition, bank, bucket, 21), $urandom() | 32'd1));
    send_frame(words, 0);
    note($sformatf("clear and one-word write to target %0d: words taken at +0, +%0d, +%0d", target,
                   u_tl.take_cycle[1] - u_tl.take_cycle[0], u_tl.take_cycle[2] - u_tl.take_cycle[0]));
    frame = words[0:0];
    stimulus.apply_frame(frame);
    frame = words[1:2];
    stimulus.apply_frame(frame);
    stimulus.rebuild_pools();
    wait_load_guard();
    edge_cycle = last_word_taken + LOAD_GUARD;
    first_header = '0;
    for (int i = 0; i < 8; i++) begin
      row_t rows [4];
      for (int r = 0; r < 4; r++)
        rows[r] = stimulus.make_row(-1);
      if (i == 0)
        first_header = rows[0][31:0];
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    @(posedge core_clk);
    if (scoreboard.sent_cycle(first_header) != edge_cycle)
      error($sformatf("bench: first beat taken at %0d, meant for the guard edge %0d",
                      scoreboard.sent_cycle(first_header), edge_cycle));
    drain($sformatf("beats at the guard edge of target %0d", target));
  endtask

  // Apply a stream of frames to the model, one frame at a time.
  function automatic void apply_stream(word_t words [$]);
    int index;
    index = 0;
    while (index < words.size()) begin
      word_t frame [$];
      int length;
      length = ref_frame_length(words[index]);
      for (int i = 0; i < length && index + i < words.size(); i++)
        frame.push_back(words[index + i]);
      stimulus.apply_frame(frame);
      index += length;
    end
  endfunction

  // Name a stream of frames for the messages, as in "clear 2, write all bank 5 x1".
  function automatic string describe_stream(word_t words [$]);
    string text;
    int index;
    text = "";
    index = 0;
    while (index < words.size()) begin
      string target;
      target = words[index][4:2] == 3'd4 ? "all" : $sformatf("%0d", words[index][4:2]);
      if (text != "")
        text = {text, ", "};
      if (words[index][1:0] == 2'd1)
        text = {text, $sformatf("clear %s", target)};
      else
        text = {text, $sformatf("write %s bank %0d x%0d", target, words[index][11:8], words[index][28:20])};
      index += ref_frame_length(words[index]);
    end
    return text;
  endfunction

  // Send frames back to back with tl_valid held, then take one beat at rin_
  // exactly delay cycles after the last word was taken at tl_. Each row
  // carries, in every partition's key field, a key that the frames wrote
  // there and that is still in the table, or else a key loaded before, so a
  // row that misses a partition's new table drops. Rows that have not come
  // when STATUS reads idle are reported.
  task automatic guard_behind_clears(input word_t words [$], input int delay);
    logic [31:0] fresh [4][$];
    row_t        rows [4];
    logic [31:0] headers [4];
    logic [31:0] status;
    string       what;
    string       lost;
    longint      edge_cycle;
    longint      start;
    int          index;
    int          missing;
    what = describe_stream(words);
    send_frame(words, 0);
    note($sformatf("frames %s: %0d words taken from +0 to +%0d, beat %0d cycles after the last", what,
                   words.size(), u_tl.take_cycle[$] - u_tl.take_cycle[0], delay));
    apply_stream(words);
    stimulus.rebuild_pools();

    // keys that the frames left in each partition's table
    index = 0;
    while (index < words.size()) begin
      int target;
      target = int'(words[index][4:2]);
      for (int p = 0; p < 4; p++) begin
        if (target != p && target != 4)
          continue;
        if (words[index][1:0] == 2'd1)
          fresh[p].delete();
        for (int i = 1; i < ref_frame_length(words[index]); i++) begin
          fresh[p].push_back(words[index + i][31:0]);
          fresh[p].push_back(words[index + i][95:64]);
        end
      end
      index += ref_frame_length(words[index]);
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = fresh[p].size() - 1; i >= 0; i--) begin
        logic [31:0] attribute;
        if (!ref_lookup(p, fresh[p][i], attribute))
          fresh[p].delete(i);
      end
    end

    for (int r = 0; r < 4; r++) begin
      rows[r] = stimulus.make_row(-1);
      for (int p = 0; p < 4; p++)
        if (fresh[p].size() != 0)
          rows[r][32 + 32 * stimulus.key_sel(p) +: 32] = fresh[p][(r + p) % fresh[p].size()];
      headers[r] = rows[r][31:0];
    end
    if (stimulus.survivors(rows, 4'b1111) != 4)
      error($sformatf("bench: frames %s leave no key for every row", what));

    // take the beat at the chosen edge
    edge_cycle = last_word_taken + delay;
    while (now() < edge_cycle - 1)
      @(posedge core_clk);
    u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    @(posedge core_clk);
    if (scoreboard.sent_cycle(headers[0]) != edge_cycle)
      error($sformatf("bench: beat taken at %0d, meant for %0d", scoreboard.sent_cycle(headers[0]), edge_cycle));

    // wait for the rows, or for STATUS idle with rows missing
    start = now();
    do begin
      missing = 0;
      for (int r = 0; r < 4; r++)
        if (!scoreboard.seen(headers[r]))
          missing++;
      if (missing == 0)
        break;
      reg_read(STATUS_ADDR, status);
    end while (!(status[0] === 1'b1 && now() - start > TOP_LATENCY) && now() - start < 4000);
    // give up the missing rows, so that the drain below does not wait for them
    lost = "";
    missing = 0;
    for (int r = 0; r < 4; r++) begin
      if (!scoreboard.seen(headers[r])) begin
        row_t row;
        row = stimulus.row_in_of[headers[r]];
        stimulus.set_outcome(headers[r], 0, 1'b0, row);
        stimulus.set_outcome(headers[r], 1, 1'b0, row);
        lost = {lost, $sformatf(" %08h", headers[r])};
        missing++;
      end
    end
    if (missing != 0)
      error($sformatf("frames %s: %0d of 4 rows (%s ) of the beat taken at rin_ %0d cycles after the last word was taken at tl_ never came out; a beat taken %0d or more cycles after a frame's last word must probe the new table in every partition, which holds its keys",
                      what, missing, lost, delay, LOAD_GUARD));
    drain(what);
  endtask

  // Frames queued behind clears: two clears and a write of one partition,
  // a clear of all and of one with a write to all, and random mixes of
  // clears and short writes that end with a write to every partition that
  // a clear emptied.
  task automatic frames_behind_clears();
    word_t words [$];
    word_t write [$];
    int    p;
    int    q;
    p = $urandom_range(3);
    q = (p + 1 + $urandom_range(2)) % 4;
    for (int k = 0; k < 2; k++) begin
      int target;
      target = k == 0 ? p : q;
      words.delete();
      words.push_back(ref_make_header(1, target, 0, 0, 0));
      words.push_back(ref_make_header(1, target, 0, 0, 0));
      stimulus.write_frame(write, target, $urandom_range(15), $urandom_range(255), 2, target, 100 + $urandom_range(9000));
      words = {words, write};
      guard_behind_clears(words, k == 0 ? LOAD_GUARD : $urandom_range(LOAD_GUARD + 150, LOAD_GUARD + 1));
    end

    words.delete();
    words.push_back(ref_make_header(1, 4, 0, 0, 0));
    words.push_back(ref_make_header(1, p, 0, 0, 0));
    stimulus.write_frame(write, 4, $urandom_range(15), $urandom_range(255), 1, 0, 100 + $urandom_range(9000));
    words = {words, write};
    guard_behind_clears(words, LOAD_GUARD);

    for (int k = 0; k < 3; k++) begin
      bit emptied [4];
      int count;
      words.delete();
      emptied = '{0, 0, 0, 0};
      repeat ($urandom_range(3, 2)) begin
        int target;
        target = $urandom_range(4);
        if ($urandom_range(1) == 0) begin
          words.push_back(ref_make_header(1, target, 0, 0, 0));
          for (int t = 0; t < 4; t++)
            if (target == t || target == 4)
              emptied[t] = 1'b1;
        end else begin
          stimulus.write_frame(write, target, $urandom_range(15), $urandom_range(255), $urandom_range(2, 1),
                               target < 4 ? target : 0, 100 + $urandom_range(9000));
          words = {words, write};
          for (int t = 0; t < 4; t++)
            if (target == t || target == 4)
              emptied[t] = 1'b0;
        end
      end
      count = 0;
      for (int t = 0; t < 4; t++)
        count += emptied[t];
      for (int t = 0; t < 4; t++) begin
        if (count > 1 && t == 0) begin
          stimulus.write_frame(write, 4, $urandom_range(15), $urandom_range(255), 1, 0, 100 + $urandom_range(9000));
          words = {words, write};
        end else if (count == 1 && emptied[t]) begin
          stimulus.write_frame(write, t, $urandom_range(15), $urandom_range(255), 1, t, 100 + $urandom_range(9000));
          words = {words, write};
        end
      end
      guard_behind_clears(words, $urandom_range(LOAD_GUARD + 150, LOAD_GUARD));
    end
  endtask

  // R2: rows parked and rout_credit withheld for 500 cycles, broadcast
  // write in the middle, which must complete before the credits return.
  task automatic run_backed_up_load();
    word_t words [$];
    longint withheld;
    longint load_done;
    longint rows_before;
    int bank;
    load_tables(4);

    // partition 3 probes keys of bank 7 buckets 0 to 31; the others never do
    for (int p = 0; p < 3; p++)
      stimulus.avoid_buckets(p, 7, 0, 32);
    stimulus.write_frame(words, 3, 7, 0, 32, 3, 0);
    load_frame(words, 0, 1'b0);
    stimulus.r2_pool();
    wait_load_guard();

    u_sink.withhold = 1'b1;
    withheld = now();
    rows_before = u_sink.rows;
    note("R2: rout_credit withheld");
    fork
      send_traffic(330, 100, 1'b1, 24);
    join_none
    repeat (300) @(posedge core_clk);
    reg_check(STATUS_ADDR, 32'h2, "STATUS while rows are parked");

    // new attributes for even buckets, other keys in odd ones
    stimulus.r2_frame(words);
    note($sformatf("R2: broadcast write with %0d beats sent, %0d rows out", u_source.beats_sent, u_sink.rows - rows_before));
    send_frame(words, 0);
    load_done = now();
    stimulus.apply_frame(words);
    stimulus.rescore_open_rows(1'b1, 1'b0, now());
    if (load_done - withheld >= 500)
      error($sformatf("R2: broadcast write done %0d cycles after the credits stopped", load_done - withheld));
    else
      note($sformatf("R2: broadcast write done %0d cycles after the credits stopped", load_done - withheld));
    while (now() - withheld < 500)
      @(posedge core_clk);
    u_sink.withhold = 1'b0;
    note("R2: credits released");
    while (traffic_left != 0)
      @(posedge core_clk);
    drain("R2");
    stimulus.rebuild_pools();
  endtask

  // r1: 1,000 all-miss beats, then matching traffic, then 50% with credits
  // held, then two stalls longer than the head's age range
  task automatic run_r1();
    longint credits_before;
    watchdog_cycles = 50000;
    sink_grant = 48;
    u_sink.delay_min = 1;
    u_sink.delay_max = 8;
    power_on();
    load_tables(6);
    send_traffic(1000, 0, 1'b0, 16);
    drain("1,000 all-miss beats");
    if (u_sink.beats != 0)
      error($sformatf("%0d beats came out of all-miss traffic", u_sink.beats));
    wait_credits("all-miss traffic");
    send_traffic(300, 100, 1'b1, 16);
    drain("matching traffic after misses");
    fork
      send_traffic(600, 50, 1'b0, 16);
      begin
        repeat (200) @(posedge core_clk);
        u_sink.withhold = 1'b1;
        note("50% traffic: rows-out credits withheld");
        reg_check(STATUS_ADDR, 32'h2, "STATUS during traffic");
        repeat (300) @(posedge core_clk);
        u_sink.withhold = 1'b0;
        note("50% traffic: credits released");
      end
    join
    drain("50% traffic");
    check_idle("r1");
    probe_rout_credits("r1");

    // stalls of the rows-out link with AGE_LIMIT at its largest in partition 1
    cfg_write(1, AGE_LIMIT_OFFSET, 32'd4095);
    long_stall(0);
    long_stall(1);
    cfg_write(1, AGE_LIMIT_OFFSET, 32'd256);
    check_idle("long stall");
    load_stall(4095, 8192 + 300);
    check_idle("load stall");
  endtask

  // A beat parked in partition 1 through a stall of the rows-out link of more
  // than 8,192 cycles. The backlog takes the rows-out credits and fills the
  // pools of partitions 2 and 3, so that only its last beat is parked in
  // partition 1. Beats that drop there arrive every other cycle across the
  // end of the stall. The parked beat goes ahead of them only by its
  // saturated age, and only while they arrive in its issue slots, so the
  // credits return at either phase of the arrivals (shift 0 and 1).
  task automatic long_stall(input int shift);
    localparam int STALL_CYCLES = 8192 + 300;
    localparam int STREAM_LEAD  = 20;
    localparam int STREAM_TAIL  = 2600;
    row_t        rows [4];
    int          drop_at [4];
    int          share [4][4];
    int          backlog;
    logic [31:0] parked;
    longint      parked_sent;
    longint      returned;
    longint      limit;
    longint      left;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 4; p++)
        share[p][r] = -1;

    // fill the link, the downstream pools and P1 of partition 1
    backlog = int'(u_sink.outstanding()) + 2 * LINK_CREDITS + 2;
    u_sink.withhold = 1'b1;
    u_source.spacing = 2;
    drop_at = '{-1, -1, -1, -1};
    for (int b = 0; b < backlog; b++) begin
      stimulus.latency_rows(drop_at, share, rows);
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    parked = rows[0][31:0];
    while (u_source.queued() != 0)
      @(posedge core_clk);
    parked_sent = scoreboard.sent_cycle(parked);
    note($sformatf("long stall %0d: %0d beats sent with rows-out credits withheld, the last one parks in partition 1",
                   shift, backlog));

    // stream beats that drop in partition 1 across the end of the stall
    while (now() < parked_sent + STALL_CYCLES - STREAM_LEAD)
      @(posedge core_clk);
    drop_at = '{1, 1, 1, 1};
    for (int b = 0; b < (STREAM_LEAD + STREAM_TAIL) / 2; b++) begin
      stimulus.latency_rows(drop_at, share, rows);
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    repeat (STREAM_LEAD + shift) @(posedge core_clk);
    @(negedge core_clk);
    u_sink.withhold = 1'b0;
    returned = now() + 1;
    note($sformatf("long stall %0d: rows-out credits return %0d cycles after the parked beat was sent",
                   shift, returned - parked_sent));

    // Having waited past AGE_LIMIT, the parked beat leaves partition 1 within
    // 448 cycles of the return, and each later partition within its
    // AGE_LIMIT + 448.
    limit = PARK_MARGIN + shadow_age[2] + shadow_age[3] + 2 * PARK_MARGIN + LATENCY_GOAL;
    drain($sformatf("long stall %0d", shift));
    u_source.spacing = 1;
    left = scoreboard.out_cycle(parked);
    if (left < 0 || left - returned > limit)
      error($sformatf("long stall %0d: the beat parked through the stall left %0d cycles after the credits returned, limit %0d",
                      shift, left - returned, limit));
    else
      note($sformatf("long stall %0d: the parked beat left %0d cycles after the credits returned", shift, left - returned));
  endtask

  // A write to partition 1 that pauses between its words keeps beats out of
  // its hash stage, so its pool fills and the rows-out link of partition 0
  // stalls with beats parked there. Beats keep arriving at full rate after
  // the last word, for longer than the bound below. Having waited past
  // AGE_LIMIT, a beat parked in partition 0 leaves it within 448 cycles of
  // the last word and each later partition within its AGE_LIMIT + 448.
  // The rows avoid the buckets of the write.
  task automatic load_stall(input int age, input int pause);
    word_t       words [$];
    row_t        rows [4];
    int          drop_at [4];
    int          share [4][4];
    logic [31:0] headers [$];
    int          bank;
    int          bucket;
    int          backlog;
    int          stream;
    int          held;
    longint      sent_before;
    longint      first_taken;
    longint      resumed;
    longint      limit;
    longint      worst;
    logic [31:0] worst_header;
    drop_at = '{-1, -1, -1, -1};
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 4; p++)
        share[p][r] = -1;
    cfg_write(0, AGE_LIMIT_OFFSET, age);
    u_sink.delay_min = 1;
    u_sink.delay_max = 1;
    bank   = $urandom_range(15);
    bucket = $urandom_range(253);
    stimulus.avoid_buckets(1, bank, bucket, 2);
    stimulus.write_frame(words, 1, bank, bucket, 2, 1, 50);
    limit   = PARK_MARGIN + shadow_age[1] + shadow_age[2] + shadow_age[3] + 3 * PARK_MARGIN + LATENCY_GOAL;
    backlog = 3 * LINK_CREDITS;
    stream  = int'(limit + 400) / 2;

    // header and first word, then the pause with beats queued behind it
    sent_before = u_source.beats_sent;
    send_frame(words[0:1], 0);
    first_taken = u_tl.take_cycle[0];
    note($sformatf("load stall: write to partition 1 paused for %0d cycles, AGE_LIMIT %0d in partition 0", pause, age));
    for (int b = 0; b < backlog + stream; b++) begin
      stimulus.latency_rows(drop_at, share, rows);
      headers.push_back(rows[0][31:0]);
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    while (now() < first_taken + pause - 1)
      @(posedge core_clk);
    note($sformatf("load stall: %0d beats sent, %0d queued before the last word", u_source.beats_sent - sent_before,
                   u_source.queued()));
    send_frame(words[2:2], 0);
    resumed = last_word_taken;
    stimulus.apply_frame(words);
    drain("load stall");

    // beats sent before the last word, measured from it
    held = 0;
    worst = 0;
    worst_header = '0;
    foreach (headers[b]) begin
      longint sent;
      longint left;
      sent = scoreboard.sent_cycle(headers[b]);
      left = scoreboard.out_cycle(headers[b]);
      if (sent < 0 || sent >= resumed)
        continue;
      held++;
      if (left < 0 || left - resumed > worst) begin
        worst = left < 0 ? -1 : left - resumed;
        worst_header = headers[b];
      end
    end
    if (held < 2 * LINK_CREDITS)
      error($sformatf("bench: only %0d beats sent before the last word of the paused write", held));
    if (worst < 0 || worst > limit)
      error($sformatf("load stall: beat %08h, held in partition 0 or 1 through a %0d-cycle pause of a write to partition 1, left %0d cycles after the last word; having waited past AGE_LIMIT it must leave partition 0 within 448 cycles, each later partition within AGE_LIMIT + 448, limit %0d",
                      worst_header, pause, worst, limit));
    else
      note($sformatf("load stall: %0d beats held through the pause, the last left %0d cycles after the last word, limit %0d",
                     held, worst, limit));
    cfg_write(0, AGE_LIMIT_OFFSET, 32'd256);
    u_sink.delay_max = 8;
    stimulus.rebuild_pools();
  endtask

  // rout_link: credits only after rout_link_up, pulses before ignored, 32 and 64
  task automatic run_rout_link();
    longint first_link_delay;
    watchdog_cycles = 16000;
    stray_in_reset = 1'b1;
    sink_grant = 32;
    power_on();
    note($sformatf("rout_link_up rose %0d cycles after core_rst_n, %0d stray pulses", link_delay, stray_pulses));
    first_link_delay = link_delay;
    load_tables(4);
    probe_rout_credits("32 credits");
    send_traffic(200, 90, 1'b0);
    drain("traffic on 32 credits");

    stray_pulses = 0;
    sink_grant = 64;
    core_reset();
    wait_ready("second link");
    note($sformatf("rout_link_up rose %0d cycles after core_rst_n, %0d stray pulses", link_delay, stray_pulses));
    if (link_delay != first_link_delay)
      error($sformatf("bench: rout_link_up rose after %0d cycles, %0d the first time; stray pulses may have landed late",
                      link_delay, first_link_delay));
    if (stray_pulses == 0)
      error("bench: no stray pulse was sent before rout_link_up");
    stray_in_reset = 1'b0;
    load_tables(4);
    probe_rout_credits("64 credits");
    send_traffic(200, 90, 1'b0);
    drain("traffic on 64 credits");
    check_idle("rout_link");
  endtask

  // The first write after a core reset ends, set up at once (on apb_pclk
  // edge 1, 2 or 3 after core_rst_n rose) or on edge 4. The early one gives
  // pslverr and leaves the reset value, the other one lands.
  task automatic first_write_after_reset(input string what, input int p, input int offset, input bit third_edge);
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    value = ~shadow_of(p, offset);
    // Count edges on falling edges, where the count is steady.
    if (third_edge) begin
      do
        @(negedge apb_pclk);
      while (apb_edges_after_core < CORE_UP_EDGE - 1);
    end
    apb_transfer(1'b1, part_addr(p, offset), value, 4'hF, rdata, slverr, completed, 1'b1);
    if (rise_on_apb_edge) begin
      first_access_skipped++;
      note($sformatf("%s: core_rst_n rose on an apb_pclk edge, first access not judged", what));
      reg_read(part_addr(p, offset), rdata);
      shadow_write(p, offset, rdata, 4'hF);
      stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);
      return;
    end
    first_access_edges[apb_setup_edge > 7 ? 7 : apb_setup_edge]++;
    if (third_edge && apb_setup_edge != CORE_UP_EDGE)
      error($sformatf("bench: %s: access set up on APB edge %0d, meant %0d", what, apb_setup_edge, CORE_UP_EDGE));
    if (!third_edge && apb_setup_edge >= CORE_UP_EDGE)
      error($sformatf("bench: %s: first access set up on APB edge %0d", what, apb_setup_edge));
    if (!completed || slverr !== (apb_setup_edge < CORE_UP_EDGE))
      error($sformatf("%s: write set up on APB edge %0d after core_rst_n rose: completed %b pslverr %b, expected pslverr %b",
                      what, apb_setup_edge, completed, slverr, apb_setup_edge < CORE_UP_EDGE));
    // The read-back holds the outcome to pslverr: an error has no effect.
    if (completed && !slverr) begin
      shadow_write(p, offset, value, 4'hF);
      stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);
    end
    reg_check(part_addr(p, offset), shadow_of(p, offset), $sformatf("%s: register after the first write", what));
  endtask

  // Core reset during a write: sweep the assertion over the transfer.
  task automatic run_reset_core_apb();
    int length;
    int step;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    watchdog_cycles = 60000;
    power_on();

    // length of an undisturbed write in core cycles
    apb_transfer(1'b1, part_addr(0, FLUSH_OFFSET), 32'h55, 4'hF, rdata, slverr, completed);
    length = int'(apb_done_cycle - apb_setup_cycle);
    note($sformatf("a write takes %0d core cycles", length));
    shadow_write(0, FLUSH_OFFSET, 32'h55, 4'hF);
    step = 1;
    for (int offset = 0; offset <= length + 16; offset += step) begin
      int p;
      int reg_offset;
      logic [31:0] value;
      bit reset_seen;
      bit done_before;
      bit released;
      p = offset % 4;
      reg_offset = 4 * ((offset / 4) % 5);
      released = 1'b0;
      value = ~shadow_of(p, reg_offset);
      reset_seen = 1'b0;
      done_before = 1'b0;
      fork
        begin
          apb_transfer(1'b1, part_addr(p, reg_offset), value, 4'hF, rdata, slverr, completed);
          if (!completed)
            error($sformatf("sweep %0d: write abandoned without an APB reset", offset));
          done_before = !reset_seen;
          if (done_before && slverr)
            error($sformatf("sweep %0d: write completed before the reset with pslverr", offset));
          if (released)
            error($sformatf("sweep %0d: write still open when the core reset ended", offset));
        end
        begin
          wait (apb_started);
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          reset_seen = 1'b1;
          u_core_clock.rst_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          u_core_clock.rst_n = 1'b1;
          released = 1'b1;
        end
      join

      // first access in the first apb_pclk cycle, or on edge 4 every third time
      if (offset % 3 != 2)
        @(negedge apb_pclk);
      first_write_after_reset($sformatf("sweep %0d", offset), p, reg_offset, offset % 3 == 2);
      if (offset % 16 == 0)
        note($sformatf("sweep %0d of %0d", offset, length + 16));
    end

    note($sformatf("first accesses set up on APB edge 1: %0d, edge 2: %0d, edge 3: %0d, edge 4: %0d, not judged: %0d",
                   first_access_edges[1], first_access_edges[2], first_access_edges[3], first_access_edges[4], first_access_skipped));

    // recovery and credits after the last reset
    wait_ready("after sweep");
    load_tables(4);
    send_traffic(100, 80, 1'b0);
    drain("after sweep");
    check_idle("reset_core_apb");
    probe_rout_credits("after sweep");
  endtask

  // APB reset alone and both resets together during a write
  task automatic run_reset_apb();
    int length;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    watchdog_cycles = 60000;
    power_on();
    load_tables(4);
    apb_transfer(1'b1, part_addr(1, HASH_MULT_OFFSET), 32'h1234_5677, 4'hF, rdata, slverr, completed);
    length = int'(apb_done_cycle - apb_setup_cycle);
    shadow_write(1, HASH_MULT_OFFSET, 32'h1234_5677, 4'hF);
    stimulus.set_cfg(1, int'(shadow_key[1]), int'(shadow_slot[1]), shadow_mult[1]);
    note($sformatf("a write takes %0d core cycles", length));

    // APB reset alone: the write lands whole or not at all
    for (int offset = 0; offset <= length + 16; offset++) begin
      int p;
      logic [31:0] old_value;
      logic [31:0] value;
      bit done_before;
      bit reset_seen;
      p = offset % 4;
      old_value = shadow_of(p, HASH_MULT_OFFSET);
      value = ~old_value | 32'd1;
      done_before = 1'b0;
      reset_seen = 1'b0;
      fork
        begin
          apb_transfer(1'b1, part_addr(p, HASH_MULT_OFFSET), value, 4'hF, rdata, slverr, completed);
          done_before = completed && !reset_seen;
          if (completed && slverr)
            error($sformatf("APB sweep %0d: write completed with pslverr", offset));
        end
        begin
          wait (apb_started);
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          reset_seen = 1'b1;
          apb_presetn = 1'b0;
          #20;
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      apb_transfer(1'b0, part_addr(p, HASH_MULT_OFFSET), 32'h0, 4'h0, rdata, slverr, completed, 1'b1);
      if (!completed || slverr)
        error($sformatf("APB sweep %0d: read in the first cycle after APB reset: pslverr %b", offset, slverr));
      if (rdata !== old_value && rdata !== value)
        error($sformatf("APB sweep %0d: register %08h is neither old %08h nor new %08h", offset, rdata, old_value, value));
      if (done_before && rdata !== value)
        error($sformatf("APB sweep %0d: completed write lost", offset));
      shadow_write(p, HASH_MULT_OFFSET, rdata, 4'hF);
      if (offset % 16 == 0)
        note($sformatf("APB reset sweep %0d of %0d", offset, length + 16));
    end
    for (int p = 0; p < 4; p++)
      stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);

    // the core kept running through the APB resets, with the multipliers written
    load_tables(4);
    send_traffic(60, 80, 1'b0);
    drain("core traffic across APB resets");

    // both resets together
    for (int offset = 0; offset <= length + 16; offset += 3) begin
      int p;
      logic [31:0] value;
      p = offset % 4;
      value = ~shadow_of(p, AGE_LIMIT_OFFSET) & 32'hFFF;
      fork
        apb_transfer(1'b1, part_addr(p, AGE_LIMIT_OFFSET), value, 4'hF, rdata, slverr, completed);
        begin
          wait (apb_started);
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          u_core_clock.rst_n = 1'b0;
          apb_presetn = 1'b0;
          repeat (RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          u_core_clock.rst_n = 1'b1;
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      first_write_after_reset($sformatf("both sweep %0d", offset), p, AGE_LIMIT_OFFSET, offset % 6 == 3);
    end
    note($sformatf("both resets swept, first accesses set up on APB edge 1: %0d, edge 2: %0d, edge 3: %0d, edge 4: %0d, not judged: %0d",
                   first_access_edges[1], first_access_edges[2], first_access_edges[3], first_access_edges[4], first_access_skipped));

    wait_ready("after both resets");
    load_tables(4);
    send_traffic(80, 80, 1'b0);
    drain("after both resets");
    check_idle("reset_apb");
  endtask

  // Core reset in mid-traffic and mid-frame, during the clear and during
  // the credit announcement.
  task automatic run_reset_traffic();
    word_t words [$];
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    row_t old_rows [$];
    watchdog_cycles = 30000;
    sink_grant = 40;
    u_sink.delay_min = 1;
    u_sink.delay_max = 12;
    power_on();
    load_tables(6);
    cfg_write(2, SLOT_SEL_OFFSET, 32'd0);
    for (int i = 0; i < 40; i++)
      old_rows.push_back(stimulus.make_row(-1));

    // reset while beats are parked and a frame is half sent
    fork
      send_traffic(1000, 70, 1'b0, 16);
      begin
        repeat (150) @(posedge core_clk);
        u_sink.withhold = 1'b1;
        repeat (100) @(posedge core_clk);
        stimulus.write_frame(words, 4, 11, 30, 120, 0, 0);
        fork
          load_frame(words, 0, 1'b0);
        join_none
        repeat (40) @(posedge core_clk);
        note($sformatf("core reset with %0d beats sent, %0d rows out", u_source.beats_sent, u_sink.rows));
        traffic_stop = 1'b1;
        u_source.send_in_reset = 1'b1;
        stray_in_reset = 1'b1;
        fork
          core_reset(200);
          begin
            repeat (2) @(posedge apb_pclk);
            reg_read(part_addr(0, KEY_SEL_OFFSET), rdata, 1'b1);
            reg_write(part_addr(0, KEY_SEL_OFFSET), 32'h3, 4'hF, 1'b1);
          end
        join
        u_source.send_in_reset = 1'b0;
        stray_in_reset = 1'b0;
        u_sink.withhold = 1'b0;
      end
    join
    traffic_stop = 1'b0;
    u_source.clear();
    if (!u_tl.aborted)
      error("frame in flight was not abandoned by the core reset");
    wait_ready("after reset in traffic");
    reg_check(part_addr(0, KEY_SEL_OFFSET), 32'h0, "KEY_SEL after the reset");
    reg_check(part_addr(2, SLOT_SEL_OFFSET), 32'h2, "SLOT_SEL after the reset");

    // tables are empty: rows that matched before now drop
    for (int i = 0; i < 10; i++) begin
      row_t rows [4];
      for (int r = 0; r < 4; r++)
        rows[r] = stimulus.renumber(old_rows.pop_front());
      u_source.push(stimulus.make_beat(rows, 4'b1111, 1'b0), 4'b1111);
    end
    drain("old rows after reset");
    if (u_sink.beats != 0)
      error($sformatf("%0d beats came from cleared tables", u_sink.beats));

    // reload and run
    load_tables(6);
    send_traffic(200, 70, 1'b0);
    drain("traffic after reset");
    check_idle("after reset in traffic");
    probe_rout_credits("after reset in traffic");

    // reset in the cycle after a beat left at rout_, which must fall at once
    fork
      send_traffic(200, 100, 1'b1, 16);
    join_none
    do
      @(negedge core_clk);
    while (rout_valid !== 1'b1);
    note("core reset with a beat on rout_valid");
    traffic_stop = 1'b1;
    u_core_clock.rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    u_core_clock.rst_n = 1'b1;
    wait (traffic_left == 0);
    traffic_stop = 1'b0;
    u_source.clear();
    wait_ready("after reset with rout_valid high");

    // reset during the clear, then during the credit announcement
    core_reset();
    repeat (120) @(posedge core_clk);
    note("core reset during the clear");
    core_reset();
    wait (announced >= 20);
    note("core reset during the credit announcement");
    core_reset();
    wait_ready("after resets in the clear and announcement");
    load_tables(4);
    send_traffic(150, 70, 1'b0);
    drain("traffic after the last reset");
    check_idle("reset_traffic");
    probe_rout_credits("reset_traffic");
  endtask

  // Assert core_rst_n for a number of rising edges from a falling edge.
  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    u_core_clock.rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    u_core_clock.rst_n = 1'b1;
  endtask

  // Assert apb_presetn across exactly two rising edges of apb_pclk.
  task automatic apb_reset_pulse();
    @(negedge apb_pclk);
    apb_reset_from_now();
  endtask

  // Assert apb_presetn at once and release it on the falling edge after two
  // rising edges of apb_pclk.
  task automatic apb_reset_from_now();
    apb_presetn = 1'b0;
    repeat (APB_RESET_EDGES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // Write a register and mirror it in the shadows and the model.
  task automatic set_register(input int p, input int offset, input logic [31:0] value);
    shadow_write(p, offset, value, 4'hF);
    reg_write(part_addr(p, offset), value);
    stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);
  endtask

  // Rows whose key in every field is one key of a broadcast frame.
  function automatic beat_data_t frame_beat(word_t words [$], int first_word);
    row_t rows [4];
    for (int r = 0; r < 4; r++) begin
      logic [31:0] key;
      key = words[1 + (first_word + r) % (words.size() - 1)][31:0];
      rows[r] = stimulus.random_row();
      for (int field = 0; field < 4; field++)
        rows[r][32 + 32 * field +: 32] = key;
    end
    return stimulus.make_beat(rows, 4'b1111, 1'b0);
  endfunction

  // Core reset in each cycle of a table-load frame. The load source
  // abandons the frame and starts again with a header after the clear, and
  // only the frame sent after the reset may be in the tables.
  task automatic frame_reset_sweep();
    word_t cut [$];
    word_t again [$];
    int span;
    int cut_frames;
    cut_frames = 0;
    u_tl.gap_max = 1;
    stimulus.write_frame(cut, 4, 3, 100, 8, 0, 0);
    send_frame(cut, 1);
    stimulus.apply_frame(cut);
    span = int'(u_tl.take_cycle[$] - u_tl.offer_cycle[0]) + 10;
    note($sformatf("frame reset sweep over %0d cycles of a %0d-word frame", span, cut.size()));
    for (int offset = 0; offset <= span; offset++) begin
      int bank;
      int bucket;
      bank = offset % 16;
      bucket = (16 * offset) % 256;
      stimulus.write_frame(cut, offset % 5, bank, bucket, 8, 0, 2 + offset % 4);
      fork
        send_frame(cut, offset % 2);
        begin
          wait (tl_valid === 1'b1);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(RESET_CYCLES);
        end
      join
      if (!u_tl.aborted && u_tl.take_cycle.size() != cut.size())
        error($sformatf("frame sweep %0d: frame neither taken nor abandoned", offset));
      if (u_tl.aborted)
        cut_frames++;
      wait_ready($sformatf("frame sweep %0d", offset));

      // start again with a header: the same buckets with other attributes
      again = cut;
      again[0] = ref_make_header(0, 4, bank, bucket, 8);
      for (int w = 1; w < again.size(); w++) begin
        again[w][63:32]  = again[w][63:32] ^ 32'h0F0F_0F0E;
        again[w][127:96] = again[w][127:96] ^ 32'h3C3C_3C3C;
      end
      if (offset % 3 == 0) begin
        load_frame(again, offset % 3);
        for (int beat = 0; beat < 4; beat++)
          u_source.push(frame_beat(again, 2 * beat), 4'b1111);
      end else begin
        // a different bank: rows keyed by the cut frame must drop
        again[0] = ref_make_header(0, 4, (bank + 5) % 16, bucket, 8);
        for (int w = 1; w < again.size(); w++) begin
          again[w][31:0]  = ref_key_for(0, (bank + 5) % 16, (bucket + w - 1) % 256, 1);
          again[w][95:64] = ref_key_for(0, (bank + 5) % 16, (bucket + w - 1) % 256, 2);
        end
        load_frame(again, offset % 3);
        for (int beat = 0; beat < 2; beat++) begin
          u_source.push(frame_beat(again, 3 * beat), 4'b1111);
          u_source.push(frame_beat(cut, 3 * beat), 4'b1111);
        end
      end
      drain($sformatf("frame sweep %0d", offset));
    end
    note($sformatf("frame sweep: %0d of %0d frames cut by the reset", cut_frames, span + 1));
    if (cut_frames == 0)
      error("bench: the frame sweep cut no frame");
    u_tl.gap_max = 0;
  endtask

  // Bridge with the core clock at 5 ns, half the APB period. The
  // acknowledge then falls more than one APB edge after the request, so the
  // four-phase order, and not the 14:1 clock ratio, keeps accesses apart.
  // At 6.3 ns and slower an APB reset during a write can leave the bridge a
  // response behind (+slow_core_ns=N sets the period).
  task automatic slow_core_bridge();
    real fast_ns;
    real slow_ns;
    fast_ns = u_core_clock.period_ns;
    slow_ns = SLOW_CORE_NS;
    void'($value$plusargs("slow_core_ns=%f", slow_ns));
    @(negedge core_clk);
    u_core_clock.period_ns = slow_ns;
    note($sformatf("core clock at %0.3f ns", slow_ns));
    for (int p = 0; p < 4; p++) begin
      set_register(p, HASH_MULT_OFFSET, 32'h1357_0001 + 32'(p) * 32'h2222_2222);
      set_register(p, FLUSH_OFFSET, 32'(17 + 40 * p));
    end

    // back-to-back accesses to registers of different values
    apb_back_to_back = 1'b1;
    for (int i = 0; i < 16; i++) begin
      int p;
      p = i % 4;
      reg_check(part_addr(p, HASH_MULT_OFFSET), shadow_of(p, HASH_MULT_OFFSET), "slow core: HASH_MULT back to back");
      reg_check(part_addr((p + 1) % 4, FLUSH_OFFSET), shadow_of((p + 1) % 4, FLUSH_OFFSET), "slow core: FLUSH_CYCLES back to back");
      if (i % 4 == 3) begin
        shadow_write(p, AGE_LIMIT_OFFSET, 32'(300 + i), 4'hF);
        reg_write(part_addr(p, AGE_LIMIT_OFFSET), 32'(300 + i));
        reg_check(part_addr(p, AGE_LIMIT_OFFSET), shadow_of(p, AGE_LIMIT_OFFSET), "slow core: AGE_LIMIT after a write");
      end
    end
    apb_back_to_back = 1'b0;
    note("slow core: back-to-back accesses checked");

    // An APB reset at every half nanosecond of a write's first 60 ns, then a
    // write to another register in the first APB cycle after it. Each write
    // lands whole or not at all.
    for (int offset = 0; offset < 120; offset++)
      cut_write_then_write(offset % 4, (offset % 4 + 2) % 4, 0.5 * offset, 1'b0,
                           $sformatf("slow core sweep %0d", offset));
    note("slow core: APB reset swept over a write");
    slow_core_hold();
    for (int p = 0; p < 4; p++)
      stimulus.set_cfg(p, int'(shadow_key[p]), int'(shadow_slot[p]), shadow_mult[p]);

    @(negedge core_clk);
    u_core_clock.period_ns = fast_ns;
    note($sformatf("core clock back at %0.3f ns", fast_ns));
  endtask

  // Write HASH_MULT of partition p, cut it with an APB reset reset_ns after
  // the first apb_pclk edge of its request, then write FLUSH_CYCLES of
  // partition q in the first APB cycle after the reset. The cut write must
  // land whole or not at all, and the next one where it was sent.
  task automatic cut_write_then_write(input int p, input int q, input real reset_ns, input bit at_once,
                                      input string label);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] other;
    old_value = shadow_of(p, HASH_MULT_OFFSET);
    value = ~old_value | 32'd1;
    other = ~shadow_of(q, FLUSH_OFFSET) & 32'hFF;
    fork
      apb_transfer(1'b1, part_addr(p, HASH_MULT_OFFSET), value, 4'hF, rdata, slverr, completed, at_once);
      begin
        wait (apb_started);
        @(posedge apb_pclk);
        #(reset_ns);
        apb_reset_from_now();
      end
    join
    apb_transfer(1'b1, part_addr(q, FLUSH_OFFSET), other, 4'hF, rdata, slverr, completed, 1'b1);
    if (!completed || slverr)
      error($sformatf("%s: write in the first cycle after the APB reset: completed %b pslverr %b",
                      label, completed, slverr));
    shadow_write(q, FLUSH_OFFSET, other, 4'hF);
    reg_read(part_addr(p, HASH_MULT_OFFSET), rdata);
    if (rdata !== old_value && rdata !== value)
      error($sformatf("%s: HASH_MULT %08h is neither old %08h nor new %08h", label, rdata, old_value, value));
    shadow_write(p, HASH_MULT_OFFSET, rdata, 4'hF);
    reg_check(part_addr(q, FLUSH_OFFSET), shadow_of(q, FLUSH_OFFSET), {label, ": FLUSH_CYCLES after the APB reset"});
  endtask

  // Bridge with the core clock at 8.4 ns. An APB reset early in a write cuts
  // its request to one apb_pclk period, and the write in the first cycle
  // after the reset is loaded into the held registers one core cycle after
  // the core captured the cut one. Each request rises 6.6 to 7.4 ns before
  // a core edge, so that the core's acknowledge of the cut write falls
  // between two apb_pclk edges. Below about 6 ns the bridge falls a response
  // behind. The phases of the two clocks fall on a 0.4 ns grid, so the
  // window always holds one.
  task automatic slow_core_hold();
    localparam real HOLD_CORE_NS = 8.4;
    localparam real HOLD_LEAD_NS = 7.0;
    real lead_ns;
    real gap_ns;
    real last_ns;
    int  searched;
    last_ns = u_core_clock.period_ns;
    @(negedge core_clk);
    u_core_clock.period_ns = HOLD_CORE_NS;
    repeat (4) @(posedge core_clk);
    note($sformatf("core clock at %0.3f ns, write requests %0.1f to %0.1f ns before a core edge",
                   HOLD_CORE_NS, HOLD_LEAD_NS - 0.4, HOLD_LEAD_NS + 0.4));

    for (int p = 0; p < 4; p++) begin
      int q;
      q = (p + 1) % 4;

      // find an apb_pclk cycle whose rising edge leads a core edge by 6.6 to 7.4 ns
      searched = 0;
      do begin
        @(negedge apb_pclk);
        gap_ns = $realtime + u_apb_clock.period_ns / 2.0 - core_edge_time;
        lead_ns = HOLD_CORE_NS - (gap_ns - HOLD_CORE_NS * $floor(gap_ns / HOLD_CORE_NS));
        searched++;
      end while ((lead_ns < HOLD_LEAD_NS - 0.4 || lead_ns > HOLD_LEAD_NS + 0.4) && searched < 100);
      if (lead_ns < HOLD_LEAD_NS - 0.4 || lead_ns > HOLD_LEAD_NS + 0.4) begin
        error("bench: slow core hold: no apb_pclk edge at the wanted phase");
        break;
      end

      note($sformatf("slow core hold %0d: write request %0.3f ns before a core edge", p, lead_ns));

      // cut the write with an APB reset 2 ns after its request rises
      cut_write_then_write(p, q, 2.0, 1'b1, $sformatf("slow core hold %0d", p));
    end
    note("slow core hold: writes cut by an APB reset checked");

    @(negedge core_clk);
    u_core_clock.period_ns = last_ns;
  endtask

  // Each reset at its minimum length: alone and together, in mid-traffic,
  // with an access in the first cycle after it; a core reset in each cycle
  // of a load frame, and both resets in the core cycles of a write that
  // reset_apb leaves out; the bridge with a slow core clock.
  task automatic run_reset_min();
    word_t words [$];
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int length;
    watchdog_cycles = 90000;
    sink_grant = 48;
    u_sink.delay_min = 1;
    u_sink.delay_max = 10;

    // Both resets at their minimum lengths from power-on. They are high from
    // 10 to 50 ps, so that the synchronizers' edge-sensitive clears see them
    // fall, as a flop's level-sensitive clear acts from power-on. A random
    // start may otherwise leave a synchronizer released until its first edge.
    #0.01;
    u_core_clock.rst_n = 1'b1;
    apb_presetn = 1'b1;
    #0.04;
    u_core_clock.rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        u_core_clock.rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_EDGES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    note("power-on resets at their minimum lengths");
    wait_ready("power-on at minimum lengths");
    reg_check(STATUS_ADDR, 32'h3, "STATUS after the shortest power-on");
    for (int p = 0; p < 4; p++)
      reg_check(part_addr(p, HASH_MULT_OFFSET), 32'h9E37_79B1, "HASH_MULT after the shortest power-on");
    load_tables(4);
    send_traffic(60, 80, 1'b0);
    drain("after the shortest power-on");

    // core reset alone at its minimum length: rows parked and in flight, a
    // frame half sent, a write open; a header and a write right after it
    set_register(1, FLUSH_OFFSET, 32'd3);
    stimulus.write_frame(words, 2, 9, 40, 60, 0, 0);
    fork
      send_traffic(400, 70, 1'b0, 16);
      begin
        repeat (120) @(posedge core_clk);
        u_sink.withhold = 1'b1;
        repeat (80) @(posedge core_clk);
        fork
          send_frame(words, 1);
        join_none
        repeat (20) @(posedge core_clk);
        note($sformatf("core reset of %0d cycles with %0d beats sent, %0d rows out", RESET_CYCLES,
                       u_source.beats_sent, u_sink.rows));
        traffic_stop = 1'b1;
        u_source.send_in_reset = 1'b1;
        stray_in_reset = 1'b1;
        fork
          apb_transfer(1'b1, part_addr(0, KEY_SEL_OFFSET), 32'h3, 4'hF, rdata, slverr, completed);
          begin
            wait (apb_started);
            repeat (5) @(posedge core_clk);
            core_reset_pulse(RESET_CYCLES);
          end
        join
        u_source.send_in_reset = 1'b0;
        stray_in_reset = 1'b0;
        u_sink.withhold = 1'b0;
      end
    join
    traffic_stop = 1'b0;
    u_source.clear();
    if (!u_tl.aborted)
      error("core reset of minimum length: the frame in flight was not abandoned");

    // A write set up on the first APB edge gives pslverr and has no effect,
    // and a header offered on the first core edge waits for the clear.
    fork
      begin
        @(negedge apb_pclk);
        first_write_after_reset("core reset of minimum length", 1, FLUSH_OFFSET, 1'b0);
      end
      begin
        stimulus.write_frame(words, 4, 2, 7, 4, 0, 0);
        load_frame(words, 0);
      end
    join
    if (u_tl.take_cycle[0] - release_cycle < CLEAR_CYCLES)
      error($sformatf("core reset of minimum length: header taken %0d cycles after the release",
                      u_tl.take_cycle[0] - release_cycle));
    wait_ready("after the core reset of minimum length");
    reg_check(part_addr(0, KEY_SEL_OFFSET), 32'h0, "KEY_SEL after the core reset of minimum length");
    reg_check(part_addr(1, FLUSH_OFFSET), shadow_of(1, FLUSH_OFFSET), "FLUSH_CYCLES after the core reset of minimum length");
    load_tables(4);
    send_traffic(100, 70, 1'b0);
    drain("after the core reset of minimum length");
    check_idle("after the core reset of minimum length");

    // APB reset alone at its minimum length, with rows, a frame and a write
    // in flight; the core must not notice, and the first access after it
    // completes normally
    set_register(2, KEY_SEL_OFFSET, 32'(stimulus.key_sel(2)));
    stimulus.write_frame(words, 3, 4, 200, 30, 3, 2);
    stimulus.avoid_buckets(3, 4, 200, 30);
    fork
      send_traffic(300, 70, 1'b0, 16);
      begin
        repeat (60) @(posedge core_clk);
        fork
          load_frame(words, 1, 1'b0);
        join_none
        fork
          apb_transfer(1'b1, part_addr(3, AGE_LIMIT_OFFSET), 32'd999, 4'hF, rdata, slverr, completed);
          begin
            wait (apb_started);
            repeat (9) @(posedge core_clk);
            apb_reset_pulse();
          end
        join
        note($sformatf("APB reset of %0d periods with %0d beats sent", APB_RESET_EDGES, u_source.beats_sent));
        apb_transfer(1'b0, part_addr(3, AGE_LIMIT_OFFSET), 32'h0, 4'h0, rdata, slverr, completed, 1'b1);
        if (!completed || slverr)
          error($sformatf("APB reset of minimum length: read in the first cycle after it: completed %b pslverr %b",
                          completed, slverr));
        if (rdata !== shadow_of(3, AGE_LIMIT_OFFSET) && rdata !== 32'd999)
          error($sformatf("APB reset of minimum length: AGE_LIMIT %08h is neither old nor new", rdata));
        shadow_write(3, AGE_LIMIT_OFFSET, rdata, 4'hF);
      end
    join
    drain("rows across the APB reset of minimum length");
    wait_load_guard();
    stimulus.rebuild_pools();
    send_traffic(60, 80, 1'b0);
    drain("after the APB reset of minimum length");
    check_idle("after the APB reset of minimum length");

    // both resets at their minimum lengths in mid-traffic
    fork
      send_traffic(300, 70, 1'b0, 16);
      begin
        repeat (150) @(posedge core_clk);
        traffic_stop = 1'b1;
        u_source.send_in_reset = 1'b1;
        fork
          core_reset_pulse(RESET_CYCLES);
          apb_reset_pulse();
        join
        u_source.send_in_reset = 1'b0;
      end
    join
    traffic_stop = 1'b0;
    u_source.clear();
    @(negedge apb_pclk);
    first_write_after_reset("both resets of minimum length", 2, AGE_LIMIT_OFFSET, 1'b0);
    wait_ready("after both resets of minimum length");
    load_tables(4);
    send_traffic(80, 70, 1'b0);
    drain("after both resets of minimum length");

    // both resets in the core cycles of a write that reset_apb skips
    apb_transfer(1'b1, part_addr(0, FLUSH_OFFSET), 32'h21, 4'hF, rdata, slverr, completed);
    length = int'(apb_done_cycle - apb_setup_cycle);
    shadow_write(0, FLUSH_OFFSET, 32'h21, 4'hF);
    for (int offset = 0; offset <= length + 16; offset++) begin
      int p;
      logic [31:0] value;
      if (offset % 3 == 0)
        continue;
      p = offset % 4;
      value = ~shadow_of(p, AGE_LIMIT_OFFSET) & 32'hFFF;
      fork
        apb_transfer(1'b1, part_addr(p, AGE_LIMIT_OFFSET), value, 4'hF, rdata, slverr, completed);
        begin
          wait (apb_started);
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          u_core_clock.rst_n = 1'b0;
          apb_presetn = 1'b0;
          repeat (RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          u_core_clock.rst_n = 1'b1;
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      first_write_after_reset($sformatf("both sweep %0d", offset), p, AGE_LIMIT_OFFSET, offset % 6 == 4);
    end
    note("both resets swept over the remaining cycles of a write");

    // core reset in each core cycle of a read; the data crosses back
    wait_ready("before the read sweep");
    for (int offset = 0; offset <= length + 16; offset++) begin
      int p;
      p = offset % 4;
      fork
        apb_transfer(1'b0, part_addr(p, HASH_MULT_OFFSET), 32'h0, 4'h0, rdata, slverr, completed);
        begin
          wait (apb_started);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(RESET_CYCLES);
        end
      join
      if (!completed)
        error($sformatf("read sweep %0d: read abandoned without an APB reset", offset));
      else if (slverr && rdata !== '0)
        error($sformatf("read sweep %0d: read with pslverr returned %08h", offset, rdata));
      else if (!slverr && rdata !== shadow_of(p, HASH_MULT_OFFSET) && rdata !== 32'h9E37_79B1)
        error($sformatf("read sweep %0d: HASH_MULT read %08h, expected %08h", offset, rdata, shadow_of(p, HASH_MULT_OFFSET)));
      @(negedge apb_pclk);
      first_write_after_reset($sformatf("read sweep %0d", offset), p, HASH_MULT_OFFSET, 1'b0);
    end
    note("core reset swept over a read");

    // frame sweep, then the bridge with a slow core
    wait_ready("before the frame sweep");
    frame_reset_sweep();
    slow_core_bridge();
    load_tables(4);
    send_traffic(120, 70, 1'b0);
    drain("reset_min");
    check_idle("reset_min");
    probe_rout_credits("reset_min");
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench_name = test_name;
    scoreboard = new;
    stimulus = new(scoreboard, seed);
    u_source.scoreboard = scoreboard;
    u_sink.scoreboard = scoreboard;
    stimulus.model_init();
    reset_shadows();
    clear_faults();
    note($sformatf("run %s, seed %0d", test_name, seed));
    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "bist":           run_bist();
      "bist_map":       run_bist_map();
      "registers":      run_registers();
      "tableload":      run_tableload();
      "r1":             run_r1();
      "rout_link":      run_rout_link();
      "reset_core_apb": run_reset_core_apb();
      "reset_apb":      run_reset_apb();
      "reset_traffic":  run_reset_traffic();
      "reset_min":      run_reset_min();
      default:          error($sformatf("unknown run %s", test_name));
    endcase
    scoreboard.finish();
    scoreboard.summary();
    note($sformatf("%0d core resets (%0d released with an APB access open), %0d beats sent, %0d beats received",
                   core_resets, releases_not_judged, u_source.beats_sent, u_sink.beats_total));
    if (falls_judged > 0)
      note($sformatf("port outputs judged at %0d falls of core_rst_n, %0d of them with an output high",
                     falls_judged, falls_with_output));
    bench_finish();
  end

endmodule
