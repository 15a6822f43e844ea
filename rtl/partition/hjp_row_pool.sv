// Row buffer pool

module hjp_row_pool
  import hjp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [11:0]              age_limit,

  // Beat from P0
  input  logic                     arrive_valid,
  input  logic [ROWS-1:0]          arrive_mask,
  input  logic [BEAT_W-1:0]        arrive_data,

  // Issue register
  input  logic                     can_take,
  output logic                     issue_load,
  output logic [ROWS-1:0]          issue_mask,
  output logic [BEAT_W-1:0]        issue_data,

  // BIST
  input  logic                     bist_select,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [POOL_ADDR_W-1:0]   bist_address,
  input  logic                     bist_data,
  input  logic                     bist_compare,
  input  logic                     bist_expect,
  output logic [POOL_MACROS-1:0]   bist_mismatch,

  output logic                     empty
);

  localparam int STAMP_W = 13;

  // Arrival time stamps
  // A beat is stamped with the cycle before its arrival, so that the head's age counts
  // the arrival cycle as waited and the age compare needs no adder of its own.
  logic [STAMP_W-1:0] now;
  logic [STAMP_W-1:0] stamp_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now       <= '0;
      stamp_now <= '1;
    end else begin
      now       <= now + STAMP_W'(1);
      stamp_now <= stamp_now + STAMP_W'(1);
    end
  end

  // Head state
  logic               head_valid;
  logic               head_aged;
  logic [STAMP_W-1:0] head_age;
  logic [ROWS-1:0]    head_mask;
  logic [BEAT_W-1:0]  head_data;
  logic               in_flight;

  // Choose the source of P1 from registers alone. Only the load of P1 and
  // the pool write wait for can_take, which comes late from the replay.
  logic select_head;
  logic take_head;
  logic bypass;
  logic write;
  logic read;
  logic [POOL_ADDR_W:0] count;

  assign select_head = head_valid && (head_aged || !arrive_valid);
  assign take_head = can_take && select_head;
  assign bypass = can_take && arrive_valid && !select_head;
  assign write = arrive_valid && !bypass;
  assign read = !write && (count != '0) && !in_flight && (!head_valid || take_head);

  assign issue_load = can_take && (head_valid || arrive_valid);
  assign issue_data = select_head ? head_data : arrive_data;
  assign issue_mask = select_head ? head_mask : arrive_mask;

  // FIFO pointers
  logic [POOL_ADDR_W-1:0] write_pointer;
  logic [POOL_ADDR_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_flight     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + POOL_ADDR_W'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + POOL_ADDR_W'(1);
      end
      count     <= count + (POOL_ADDR_W+1)'(write) - (POOL_ADDR_W+1)'(read);
      in_flight <= read;
    end
  end

  // Masks and time stamps of the parked beats
  logic [ROWS-1:0]    mask_array  [POOL_DEPTH];
  logic [STAMP_W-1:0] stamp_array [POOL_DEPTH];

  for (genvar e = 0; e < POOL_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer == POOL_ADDR_W'(e)) begin
        mask_array[e]  <= arrive_mask;
        stamp_array[e] <= stamp_now;
      end
    end
  end

  // Count the parked beats by the 2,048-cycle marks that have passed them
  // A beat that waits 8,192 cycles or more would read back its age modulo
  // 8,192. With three marks past it a beat has waited over 4,096 cycles, so
  // beyond any AGE_LIMIT, and with fewer under 6,150, where the stamp
  // difference is exact. The pool is in order, so the beats past more marks
  // are read first, and four counts do the work of a lap count in each entry.
  logic                 lap_mark;
  logic [POOL_ADDR_W:0] lap_count [4];
  logic [POOL_ADDR_W:0] lap_left  [4];
  logic [3:0]           lap_read;

  assign lap_mark = (now[10:0] == 11'd0);

  always_comb begin
    lap_read[3] = read && (lap_count[3] != '0);
    lap_read[2] = read && (lap_count[3] == '0) && (lap_count[2] != '0);
    lap_read[1] = read && (lap_count[3] == '0) && (lap_count[2] == '0) && (lap_count[1] != '0);
    lap_read[0] = read && (lap_count[3] == '0) && (lap_count[2] == '0) && (lap_count[1] == '0);
    for (int k = 0; k < 4; k++) begin
      lap_left[k] = lap_count[k] - (POOL_ADDR_W+1)'(lap_read[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        lap_count[k] <= '0;
      end
    end else if (lap_mark) begin
      lap_count[3] <= lap_left[3] + lap_left[2];
      lap_count[2] <= lap_left[1];
      lap_count[1] <= lap_left[0];
      lap_count[0] <= (POOL_ADDR_W+1)'(write);
    end else begin
      lap_count[3] <= lap_left[3];
      lap_count[2] <= lap_left[2];
      lap_count[1] <= lap_left[1];
      lap_count[0] <= lap_left[0] + (POOL_ADDR_W+1)'(write);
    end
  end

  // Read the mask, stamp and marks of the entry along with the macros
  logic [ROWS-1:0]    read_mask;
  logic [STAMP_W-1:0] read_stamp;
  logic               read_old;

  always_ff @(posedge clk) begin
    read_mask  <= mask_array[read_pointer];
    read_stamp <= stamp_array[read_pointer];
    read_old   <= lap_read[3];
  end

  // Macros
  logic                   sram_enable;
  logic                   sram_write;
  logic [POOL_ADDR_W-1:0] sram_address;
  logic [BEAT_W-1:0]      sram_read;

  // Register the BIST operation beside the macros
  logic                   bist_enable_q;
  logic                   bist_write_q;
  logic [POOL_ADDR_W-1:0] bist_address_q;
  logic                   bist_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    bist_data_q    <= bist_data;
  end

  assign sram_enable = bist_select ? bist_enable_q : (write || read);
  assign sram_write = bist_select ? (bist_enable_q && bist_write_q) : write;
  assign sram_address = bist_select ? bist_address_q : (write ? write_pointer : read_pointer);

  for (genvar k = 0; k < POOL_MACROS; k++) begin : g_macro
    logic [POOL_WORD_W-1:0] write_data;
    logic [POOL_WORD_W-1:0] read_data;

    assign write_data = bist_select ? {POOL_WORD_W{bist_data_q}} : arrive_data[POOL_WORD_W*k +: POOL_WORD_W];

    hjp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_enable),
      .we    (sram_write),
      .addr  (sram_address),
      .wdata (write_data),
      .rdata (read_data)
    );

    assign sram_read[POOL_WORD_W*k +: POOL_WORD_W] = read_data;

    // Reduce the word both ways, then let the expected bit choose
    logic any_one;
    logic any_zero;

    assign any_one = |read_data;
    assign any_zero = !(&read_data);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_mismatch[k] <= 1'b0;
      end else begin
        bist_mismatch[k] <= bist_compare && (bist_expect ? any_zero : any_one);
      end
    end
  end

  // Capture the read data one cycle after the read
  hjp_row_reg #(
    .WIDTH (BEAT_W)
  ) u_row_head (
    .clk       (clk),
    .enable    (in_flight),
    .test_mode (test_mode),
    .d         (sram_read),
    .q         (head_data)
  );

  always_ff @(posedge clk) begin
    if (in_flight) begin
      head_mask <= read_mask;
    end
  end

  // Age of the head beat since it arrived, saturating. The flag is computed
  // from the next age, so a head loaded with an old beat is aged at once and
  // the late take only enters at the last gate.
  logic [STAMP_W-1:0] head_age_next;
  logic               age_reached;

  always_comb begin
    if (in_flight && read_old) begin
      head_age_next = '1;
    end else if (in_flight) begin
      head_age_next = now - read_stamp;
    end else if (head_age != '1) begin
      head_age_next = head_age + STAMP_W'(1);
    end else begin
      head_age_next = head_age;
    end
  end

  assign age_reached = (head_age_next >= STAMP_W'(age_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_age   <= '0;
      head_aged  <= 1'b0;
    end else begin
      if (in_flight) begin
        head_valid <= 1'b1;
      end else if (take_head) begin
        head_valid <= 1'b0;
      end
      head_age  <= head_age_next;
      head_aged <= age_reached && (in_flight || (head_valid && !take_head));
    end
  end

  assign empty = (count == '0) && !head_valid && !in_flight;

`ifndef SYNTHESIS
  // The checks judge the state only once the reset has acted: from a random
  // start the reset input reaches the partition an edge late, and that edge
  // takes random state.
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // The mark counts add up to the parked beats
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    lap_count[0] + lap_count[1] + lap_count[2] + lap_count[3] == count);

  // A sender that keeps to its credits never overflows the pool
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) write |-> count < (POOL_ADDR_W+1)'(POOL_DEPTH));
`endif

endmodule
