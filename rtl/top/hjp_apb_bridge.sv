// APB4 bridge

module hjp_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic        apb_request,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  output logic [3:0]  bridge_strb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic apb_rst_n;
  logic core_view_n;
  logic core_view_q;
  logic core_up;
  logic setup_core_down;
  logic refuse;
  logic ack_sync;
  logic start;
  logic pready_q;
  logic pslverr_q;

  // synchronize the resets of this domain
  hjp_reset_sync u_apb_rst_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Sample the core reset as data
  // The core counts as up from the third edge after its reset ends, and as
  // down from the second edge after it is asserted. Only registers of this
  // domain feed core_up, so a reset that falls near an edge cannot split one
  // response between two outcomes.
  hjp_sync u_core_sync (
    .clk (apb_pclk),
    .d   (core_rst_n),
    .q   (core_view_n)
  );

  always_ff @(posedge apb_pclk) begin
    core_view_q <= core_view_n;
  end

  assign core_up = core_view_n & core_view_q;

  // Judge an access by the core state at its setup phase. After both resets
  // the setup can come while this bridge is still held by its own reset
  // synchronizer, and the access phase that it then starts must not see a
  // core that came up in between. The setup phase comes once per transfer,
  // so this register needs no reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_psel & ~apb_penable) begin
      setup_core_down <= ~core_up;
    end
  end

  assign refuse = ~core_up | (apb_penable & setup_core_down);

  // synchronize the acknowledge
  hjp_sync u_ack_sync (
    .clk (apb_pclk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // Start only after the previous acknowledge has dropped, so that the held
  // registers never change under an active handshake.
  assign start = apb_psel & ~apb_request & ~pready_q & ~ack_sync;

  always_ff @(posedge apb_pclk) begin
    if (start & ~refuse) begin
      bridge_addr  <= apb_paddr;
      bridge_wdata <= apb_pwdata;
      bridge_write <= apb_pwrite;
      bridge_strb  <= apb_pstrb;
    end
  end

  // run the handshake and complete the access
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_request <= 1'b0;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      if (apb_request) begin
        if (!core_up) begin
          apb_request <= 1'b0;
          pready_q    <= 1'b1;
          pslverr_q   <= 1'b1;
          apb_prdata  <= '0;
        end else if (ack_sync) begin
          apb_request <= 1'b0;
          pready_q    <= 1'b1;
          pslverr_q   <= core_error;
          apb_prdata  <= core_rdata;
        end
      end else if (start) begin
        if (refuse) begin
          pready_q    <= 1'b1;
          pslverr_q   <= 1'b1;
          apb_prdata  <= '0;
        end else begin
          apb_request <= 1'b1;
        end
      end
    end
  end

  // keep the response low through an APB reset
  assign apb_pready  = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q & apb_rst_n;

endmodule
