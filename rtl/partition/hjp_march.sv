// March C- engine

module hjp_march
  import hjp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,

  // Operation for every macro, registered
  output logic                   running,
  output logic                   op_enable,
  output logic                   op_pool_enable,
  output logic                   op_write,
  output logic [BUCKET_W-1:0]    op_address,
  output logic                   op_data,

  // Read checks, aligned with the read data of the macros
  output logic                   compare_bank,
  output logic                   compare_pool,
  output logic                   compare_expect,
  input  logic [PART_MACROS-1:0] mismatch,

  // Result
  output logic                   done,
  output logic                   fail,
  output logic [PART_MACROS-1:0] fail_map
);

  // March C- elements up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;
  localparam int TAIL = 4;

  logic [2:0]          element;
  logic [BUCKET_W-1:0] address;
  logic                phase;
  logic                issuing;
  logic [2:0]          tail;

  // Current operation
  logic single;
  logic descending;
  logic is_write;
  logic value;
  logic last_address;

  assign single = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_write = (element == 3'd0) || (!single && phase);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);

  always_comb begin
    case (element)
      3'd1:    value = phase;
      3'd2:    value = !phase;
      3'd3:    value = phase;
      3'd4:    value = !phase;
      default: value = 1'b0;
    endcase
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      address <= '0;
      phase   <= 1'b0;
      tail    <= '0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        issuing <= 1'b1;
        element <= '0;
        address <= '0;
        phase   <= 1'b0;
      end
    end else if (issuing) begin
      if (!single && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_address) begin
          if (element == 3'(ELEMENTS - 1)) begin
            issuing <= 1'b0;
            tail    <= 3'(TAIL);
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
          end
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end else if (tail != 3'd0) begin
      tail <= tail - 3'd1;
    end else begin
      running <= 1'b0;
    end
  end

  // Register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_enable      <= 1'b0;
      op_pool_enable <= 1'b0;
      op_write       <= 1'b0;
    end else begin
      op_enable      <= running && issuing;
      op_pool_enable <= running && issuing && (address < 8'(POOL_DEPTH));
      op_write       <= is_write;
    end
  end

  always_ff @(posedge clk) begin
    op_address <= address;
    op_data    <= value;
  end

  // Delay the read checks by the load register and the macro
  logic compare_bank_early;
  logic compare_pool_early;
  logic expect_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_bank_early <= 1'b0;
      compare_pool_early <= 1'b0;
      compare_bank       <= 1'b0;
      compare_pool       <= 1'b0;
    end else begin
      compare_bank_early <= op_enable && !op_write;
      compare_pool_early <= op_pool_enable && !op_write;
      compare_bank       <= compare_bank_early;
      compare_pool       <= compare_pool_early;
    end
  end

  always_ff @(posedge clk) begin
    expect_early   <= op_data;
    compare_expect <= expect_early;
  end

  // Collect the failures of the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= '0;
    end else if (!running && start) begin
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= '0;
    end else if (running) begin
      fail_map <= fail_map | mismatch;
      if (!issuing && tail == 3'd0) begin
        done <= 1'b1;
        fail <= |fail_map;
      end
    end
  end

endmodule
