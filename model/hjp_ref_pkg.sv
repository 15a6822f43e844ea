// Lochinver-HJP reference model

package hjp_ref_pkg;

  typedef logic [383:0] row_t;
  typedef logic [127:0] word_t;

  localparam int PARTITIONS = 4;
  localparam int BANKS      = 16;
  localparam int BUCKETS    = 256;

  localparam logic [1:0]  OP_WRITE        = 2'd0;
  localparam logic [1:0]  OP_CLEAR        = 2'd1;
  localparam int          TARGET_ALL      = 4;
  localparam logic [31:0] HASH_MULT_RESET = 32'h9E37_79B1;

  function automatic logic [31:0] ref_hash(logic [31:0] key, logic [31:0] mult);
    logic [31:0] odd_mult;
    odd_mult = mult | 32'd1;
    return key * odd_mult;
  endfunction

  // Invert an odd multiplier modulo 2^32 by Newton iteration.
  function automatic logic [31:0] ref_inverse(logic [31:0] mult);
    logic [31:0] odd_mult;
    logic [31:0] x;
    odd_mult = mult | 32'd1;
    x = odd_mult;
    for (int i = 0; i < 5; i++)
      x = x * (32'd2 - odd_mult * x);
    return x;
  endfunction

  // Return the number of words a frame takes from the stream, header included.
  function automatic int ref_frame_length(word_t header);
    if (header[1:0] == OP_WRITE)
      return 1 + int'(header[28:20]);
    return 1;
  endfunction

  function automatic word_t ref_make_header(int op, int target, int bank, int bucket, int count);
    word_t header;
    header        = '0;
    header[1:0]   = op[1:0];
    header[4:2]   = target[2:0];
    header[11:8]  = bank[3:0];
    header[19:12] = bucket[7:0];
    header[28:20] = count[8:0];
    return header;
  endfunction

  function automatic word_t ref_make_bucket(logic [31:0] key0, logic [31:0] attr0, logic [31:0] key1, logic [31:0] attr1);
    return {attr1, key1, attr0, key0};
  endfunction

  // Tables and registers of the four partitions. The state lives in a class
  // so that the simulator compiles each operation once instead of copying
  // it into every caller.
  class hjp_ref_model;

    word_t       table_words [PARTITIONS][BANKS][BUCKETS];
    int          key_sel     [PARTITIONS];
    int          slot_sel    [PARTITIONS];
    logic [31:0] hash_mult   [PARTITIONS];

    function new();
      init();
    endfunction

    function void clear(int p);
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < BUCKETS; k++)
          table_words[p][b][k] = '0;
    endfunction

    function void set_cfg(int p, int key_sel_value, int slot_sel_value, logic [31:0] mult);
      key_sel[p]   = key_sel_value & 3;
      slot_sel[p]  = slot_sel_value & 3;
      hash_mult[p] = mult | 32'd1;
    endfunction

    function void init();
      for (int p = 0; p < PARTITIONS; p++) begin
        clear(p);
        set_cfg(p, p, p, HASH_MULT_RESET);
      end
    endfunction

    function void write_bucket(int p, int bank, int bucket, word_t value);
      table_words[p][bank & 15][bucket & 255] = value;
    endfunction

    function word_t read_bucket(int p, int bank, int bucket);
      return table_words[p][bank & 15][bucket & 255];
    endfunction

    // Apply one frame at a partition. A write frame shorter than its count
    // applies the words it has, as for a frame that a reset cut short.
    function void frame(int p, word_t words [$]);
      word_t      header;
      int         bank;
      int         bucket;
      int         count;
      if (words.size() == 0)
        return;
      header = words[0];
      bank   = int'(header[11:8]);
      bucket = int'(header[19:12]);
      count  = int'(header[28:20]);
      if (header[1:0] == OP_CLEAR) begin
        clear(p);
      end else if (header[1:0] == OP_WRITE) begin
        for (int i = 0; i < count && i + 1 < words.size(); i++)
          write_bucket(p, bank, (bucket + i) % BUCKETS, words[i + 1]);
      end
    endfunction

    function void frame_top(word_t words [$]);
      int target;
      if (words.size() == 0)
        return;
      target = int'(words[0][4:2]);
      if (target < PARTITIONS) begin
        frame(target, words);
      end else if (target == TARGET_ALL) begin
        for (int p = 0; p < PARTITIONS; p++)
          frame(p, words);
      end
    endfunction

    function void bank_bucket(int p, logic [31:0] key, output int bank, output int bucket);
      logic [31:0] h;
      h      = ref_hash(key, hash_mult[p]);
      bank   = int'(h[31:28]);
      bucket = int'(h[27:20]);
    endfunction

    function logic [31:0] row_key(int p, row_t row);
      return row[32 + 32 * key_sel[p] +: 32];
    endfunction

    // Look a key up in its bucket; entry 0 wins when both entries hold it.
    function bit lookup(int p, logic [31:0] key, output logic [31:0] attribute);
      int    bank;
      int    bucket;
      word_t word;
      attribute = '0;
      if (key == '0)
        return 0;
      bank_bucket(p, key, bank, bucket);
      word = table_words[p][bank][bucket];
      if (word[31:0] == key) begin
        attribute = word[63:32];
        return 1;
      end
      if (word[95:64] == key) begin
        attribute = word[127:96];
        return 1;
      end
      return 0;
    endfunction

    function bit probe(int p, row_t row_in, output row_t row_out);
      logic [31:0] attribute;
      row_out = row_in;
      if (!lookup(p, row_key(p, row_in), attribute))
        return 0;
      row_out[256 + 32 * slot_sel[p] +: 32] = attribute;
      return 1;
    endfunction

    function bit subsystem(row_t row_in, output row_t row_out);
      row_t row;
      row = row_in;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!probe(p, row, row)) begin
          row_out = row;
          return 0;
        end
      end
      row_out = row;
      return 1;
    endfunction

    // Return the nth nonzero key (nth counted from 0) whose hash under
    // partition p's multiplier has the given bank and bucket. Keys are taken
    // in order of the low 20 hash bits, so nth must stay below 2^20 - 1.
    function logic [31:0] key_for(int p, int bank, int bucket, int nth);
      logic [31:0] h;
      int          low;
      low = nth;
      if (bank == 0 && bucket == 0)
        low = nth + 1;
      h = {bank[3:0], bucket[7:0], low[19:0]};
      return h * ref_inverse(hash_mult[p]);
    endfunction

  endclass

  hjp_ref_model model = null;

  function automatic hjp_ref_model ref_model();
    if (model == null)
      model = new();
    return model;
  endfunction

  // API

  function automatic void ref_init();
    ref_model().init();
  endfunction

  function automatic void ref_set_cfg(int p, int key_sel, int slot_sel, logic [31:0] hash_mult);
    ref_model().set_cfg(p, key_sel, slot_sel, hash_mult);
  endfunction

  function automatic void ref_write_bucket(int p, int bank, int bucket, word_t value);
    ref_model().write_bucket(p, bank, bucket, value);
  endfunction

  function automatic word_t ref_read_bucket(int p, int bank, int bucket);
    return ref_model().read_bucket(p, bank, bucket);
  endfunction

  function automatic void ref_clear(int p);
    ref_model().clear(p);
  endfunction

  function automatic void ref_frame(int p, word_t words [$]);
    ref_model().frame(p, words);
  endfunction

  function automatic void ref_frame_top(word_t words [$]);
    ref_model().frame_top(words);
  endfunction

  function automatic void ref_bank_bucket(int p, logic [31:0] key, output int bank, output int bucket);
    ref_model().bank_bucket(p, key, bank, bucket);
  endfunction

  function automatic logic [31:0] ref_row_key(int p, row_t row);
    return ref_model().row_key(p, row);
  endfunction

  function automatic bit ref_lookup(int p, logic [31:0] key, output logic [31:0] attribute);
    return ref_model().lookup(p, key, attribute);
  endfunction

  function automatic bit ref_probe(int p, row_t row_in, output row_t row_out);
    return ref_model().probe(p, row_in, row_out);
  endfunction

  function automatic bit ref_subsystem(row_t row_in, output row_t row_out);
    return ref_model().subsystem(row_in, row_out);
  endfunction

  function automatic logic [31:0] ref_key_for(int p, int bank, int bucket, int nth);
    return ref_model().key_for(p, bank, bucket, nth);
  endfunction

  function automatic int ref_get_key_sel(int p);
    return ref_model().key_sel[p];
  endfunction

  function automatic int ref_get_slot_sel(int p);
    return ref_model().slot_sel[p];
  endfunction

  function automatic logic [31:0] ref_get_hash_mult(int p);
    return ref_model().hash_mult[p];
  endfunction

endpackage
