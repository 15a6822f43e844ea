// Table-load sender

module hjp_tl_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] data,
  output logic         valid,
  input  logic         ready
);

  import hjp_tb_pkg::*;

  // controls
  int gap_max = 0;
  bit noise   = 1'b1;

  // results of the last frame
  bit     aborted = 1'b0;
  longint take_cycle [$];
  longint offer_cycle [$];
  longint words_taken = 0;
  bit     busy = 1'b0;

  longint cycle       = 0;
  int     reset_edges = 0;
  bit     armed       = 1'b0;

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1'b1;
      if (reset_edges >= 2 && ready !== 1'b0)
        bench_error($sformatf("tl: tl_ready is %b during reset at cycle %0d", ready, cycle));
    end else begin
      reset_edges = 0;
      if (armed && ready !== 1'b0 && ready !== 1'b1)
        bench_error($sformatf("tl: tl_ready is %b at cycle %0d", ready, cycle));
    end
  end

  task automatic idle();
    valid = 1'b0;
    if (noise)
      for (int i = 0; i < 4; i++)
        data[32 * i +: 32] = $urandom();
  endtask

  // Send one frame with random gaps between words. Each word stays on the
  // port until it is taken. A reset abandons the frame.
  task automatic send_frame(hjp_ref_pkg::word_t words [$]);
    busy    = 1'b1;
    aborted = 1'b0;
    take_cycle.delete();
    offer_cycle.delete();
    foreach (words[i]) begin
      int gap;
      gap = gap_max > 0 ? $urandom_range(gap_max) : 0;
      repeat (gap) begin
        @(negedge clk);
        idle();
      end
      @(negedge clk);
      valid = 1'b1;
      data  = words[i];
      offer_cycle.push_back(cycle + 1);
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (ready === 1'b1) begin
          take_cycle.push_back(cycle);
          words_taken++;
          break;
        end
      end
      if (aborted)
        break;
    end
    @(negedge clk);
    idle();
    busy = 1'b0;
  endtask

endmodule
