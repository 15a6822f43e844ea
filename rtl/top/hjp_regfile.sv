// Register file

module hjp_regfile
  import hjp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // bridge handshake
  input  logic                              apb_request,
  output logic                              request_sync,
  input  logic [9:0]                        bridge_addr,
  input  logic [31:0]                       bridge_wdata,
  input  logic                              bridge_write,
  input  logic [3:0]                        bridge_strb,
  output logic                              core_ack,
  output logic [31:0]                       core_rdata,
  output logic                              core_error,

  // status
  input  logic [PARTITIONS-1:0]             part_idle,
  input  logic [PARTITIONS-1:0]             part_ready,
  input  logic                              stations_busy,
  input  logic                              dist_empty,

  // BIST
  input  logic                              bist_done,
  input  logic                              bist_fail,
  input  logic                              bist_running,
  input  logic [6:0]                        bist_first,
  input  logic [TOP_MACROS-1:0]             bist_map,
  output logic                              bist_start_write,

  // configuration
  output logic [PARTITIONS-1:0][1:0]        cfg_key_sel,
  output logic [PARTITIONS-1:0][1:0]        cfg_slot_sel,
  output logic [PARTITIONS-1:0][31:0]       cfg_hash_mult,
  output logic [PARTITIONS-1:0][11:0]       cfg_age_limit,
  output logic [PARTITIONS-1:0][7:0]        cfg_flush_cycles
);

  localparam logic [9:0] WORD_STATUS      = 10'h000;
  localparam logic [9:0] WORD_BIST_CTRL   = 10'h004;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h005;
  localparam logic [9:0] WORD_BIST_MAP0   = 10'h006;
  localparam logic [9:0] WORD_BIST_MAP1   = 10'h007;
  localparam logic [9:0] WORD_BIST_MAP2   = 10'h008;
  localparam logic [4:0] PART_BASE        = 5'b00010;

  localparam logic [2:0] OFFSET_KEY_SEL   = 3'd0;
  localparam logic [2:0] OFFSET_SLOT_SEL  = 3'd1;
  localparam logic [2:0] OFFSET_HASH_MULT = 3'd2;
  localparam logic [2:0] OFFSET_AGE_LIMIT = 3'd3;
  localparam logic [2:0] OFFSET_FLUSH     = 3'd4;

  logic                        request_seen;
  logic                        access_start;
  logic                        stage_a;
  logic                        stage_b;
  logic [9:0]                  addr;
  logic [31:0]                 wdata;
  logic                        write;
  logic [3:0]                  strb;

  logic                        sel_status;
  logic                        sel_bist_ctrl;
  logic                        sel_bist_status;
  logic [2:0]                  sel_map;
  logic [PARTITIONS-1:0]       sel_key_sel;
  logic [PARTITIONS-1:0]       sel_slot_sel;
  logic [PARTITIONS-1:0]       sel_hash_mult;
  logic [PARTITIONS-1:0]       sel_age_limit;
  logic [PARTITIONS-1:0]       sel_flush;
  logic                        mapped;
  logic                        read_only;

  logic                        access_error;
  logic                        write_enable;
  logic [31:0]                 read_value;

  logic [PARTITIONS-1:0]       part_idle_q;
  logic [PARTITIONS-1:0]       part_ready_q;
  logic                        stations_busy_q;
  logic                        busy;
  logic [1:0]                  idle_count;
  logic                        status_idle;
  logic                        status_ready;

  logic [PARTITIONS-1:0][1:0]  key_sel;
  logic [PARTITIONS-1:0][1:0]  slot_sel;
  logic [PARTITIONS-1:0][31:1] hash_mult;
  logic [PARTITIONS-1:0][11:0] age_limit;
  logic [PARTITIONS-1:0][7:0]  flush_cycles;

  logic [PARTITIONS-1:0][1:0]  key_sel_stage;
  logic [PARTITIONS-1:0][1:0]  slot_sel_stage;
  logic [PARTITIONS-1:0][31:0] hash_mult_stage;
  logic [PARTITIONS-1:0][11:0] age_limit_stage;
  logic [PARTITIONS-1:0][7:0]  flush_cycles_stage;

  // synchronize the request
  hjp_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_sync)
  );

  // A request that is already high when the reset ends counts as old.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign access_start = request_sync & ~request_seen;

  // capture the held bridge registers
  always_ff @(posedge clk) begin
    if (access_start) begin
      addr  <= bridge_addr;
      wdata <= bridge_wdata;
      write <= bridge_write;
      strb  <= bridge_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a <= 1'b0;
      stage_b <= 1'b0;
    end else begin
      stage_a <= access_start;
      stage_b <= stage_a;
    end
  end

  // decode the address
  always_ff @(posedge clk) begin
    sel_status      <= (addr == WORD_STATUS);
    sel_bist_ctrl   <= (addr == WORD_BIST_CTRL);
    sel_bist_status <= (addr == WORD_BIST_STATUS);
    sel_map[0]      <= (addr == WORD_BIST_MAP0);
    sel_map[1]      <= (addr == WORD_BIST_MAP1);
    sel_map[2]      <= (addr == WORD_BIST_MAP2);
    for (int p = 0; p < PARTITIONS; p++) begin
      sel_key_sel[p]   <= (addr == {PART_BASE, 2'(p), OFFSET_KEY_SEL});
      sel_slot_sel[p]  <= (addr == {PART_BASE, 2'(p), OFFSET_SLOT_SEL});
      sel_hash_mult[p] <= (addr == {PART_BASE, 2'(p), OFFSET_HASH_MULT});
      sel_age_limit[p] <= (addr == {PART_BASE, 2'(p), OFFSET_AGE_LIMIT});
      sel_flush[p]     <= (addr == {PART_BASE, 2'(p), OFFSET_FLUSH});
    end
  end

  assign read_only = sel_status | sel_bist_status | (|sel_map);
  assign mapped    = read_only | sel_bist_ctrl | (|sel_key_sel) | (|sel_slot_sel)
                   | (|sel_hash_mult) | (|sel_age_limit) | (|sel_flush);

  assign access_error = ~mapped | (write & read_only);
  assign write_enable = stage_b & write & ~access_error;

  // select the read data, an AND-OR of one-hot selects
  always_comb begin
    read_value = '0;
    read_value |= {32{sel_status}} & {30'd0, status_ready, status_idle};
    read_value |= {32{sel_bist_status}} & {17'd0, bist_first, 5'd0, bist_running, bist_fail, bist_done};
    read_value |= {32{sel_map[0]}} & bist_map[31:0];
    read_value |= {32{sel_map[1]}} & bist_map[63:32];
    read_value |= {32{sel_map[2]}} & {8'd0, bist_map[87:64]};
    for (int p = 0; p < PARTITIONS; p++) begin
      read_value |= {32{sel_key_sel[p]}} & {30'd0, key_sel[p]};
      read_value |= {32{sel_slot_sel[p]}} & {30'd0, slot_sel[p]};
      read_value |= {32{sel_hash_mult[p]}} & {hash_mult[p], 1'b1};
      read_value |= {32{sel_age_limit[p]}} & {20'd0, age_limit[p]};
      read_value |= {32{sel_flush[p]}} & {24'd0, flush_cycles[p]};
    end
  end

  // Hold the response until the next access
  // The data and error have no reset, so a core reset that meets an access
  // leaves them as the APB side may still read them under the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (stage_b) begin
      core_ack <= 1'b1;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_b) begin
      core_rdata <= write ? '0 : read_value;
      core_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_write <= 1'b0;
    end else begin
      bist_start_write <= write_enable & sel_bist_ctrl & strb[0] & wdata[0];
    end
  end

  // write the partition registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        key_sel[p]      <= 2'(p);
        slot_sel[p]     <= 2'(p);
        hash_mult[p]    <= HASH_MULT_RESET[31:1];
        age_limit[p]    <= AGE_LIMIT_RESET;
        flush_cycles[p] <= FLUSH_CYCLES_RESET;
      end
    end else if (write_enable) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (sel_key_sel[p] & strb[0]) begin
          key_sel[p] <= wdata[1:0];
        end
        if (sel_slot_sel[p] & strb[0]) begin
          slot_sel[p] <= wdata[1:0];
        end
        if (sel_hash_mult[p] & strb[0]) begin
          hash_mult[p][7:1] <= wdata[7:1];
        end
        if (sel_hash_mult[p] & strb[1]) begin
          hash_mult[p][15:8] <= wdata[15:8];
        end
        if (sel_hash_mult[p] & strb[2]) begin
          hash_mult[p][23:16] <= wdata[23:16];
        end
        if (sel_hash_mult[p] & strb[3]) begin
          hash_mult[p][31:24] <= wdata[31:24];
        end
        if (sel_age_limit[p] & strb[0]) begin
          age_limit[p][7:0] <= wdata[7:0];
        end
        if (sel_age_limit[p] & strb[1]) begin
          age_limit[p][11:8] <= wdata[11:8];
        end
        if (sel_flush[p] & strb[0]) begin
          flush_cycles[p] <= wdata[7:0];
        end
      end
    end
  end

  // Pass the configuration through two stages, because the partitions sit
  // far from this strip.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      key_sel_stage[p]      <= key_sel[p];
      slot_sel_stage[p]     <= slot_sel[p];
      hash_mult_stage[p]    <= {hash_mult[p], 1'b1};
      age_limit_stage[p]    <= age_limit[p];
      flush_cycles_stage[p] <= flush_cycles[p];
      cfg_key_sel[p]        <= key_sel_stage[p];
      cfg_slot_sel[p]       <= slot_sel_stage[p];
      cfg_hash_mult[p]      <= hash_mult_stage[p];
      cfg_age_limit[p]      <= age_limit_stage[p];
      cfg_flush_cycles[p]   <= flush_cycles_stage[p];
    end
  end

  // register the status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_idle_q     <= '0;
      part_ready_q    <= '0;
      stations_busy_q <= 1'b0;
      status_ready    <= 1'b0;
    end else begin
      part_idle_q     <= part_idle;
      part_ready_q    <= part_ready;
      stations_busy_q <= stations_busy;
      status_ready    <= &part_ready_q;
    end
  end

  // Report idle only after three quiet cycles in a row. The station, distributor
  // and partition flags are sampled at different points of a beat's path, and a
  // beat crossing between them can leave all of them clear for a cycle.
  assign busy = ~&part_idle_q | stations_busy_q | ~dist_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (busy) begin
      idle_count <= '0;
    end else if (idle_count != 2'd3) begin
      idle_count <= idle_count + 2'd1;
    end
  end

  assign status_idle = (idle_count == 2'd3);

endmodule
