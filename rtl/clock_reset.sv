// ----------------------------------------------------------------------------
// clock_reset.sv    Reset synchronisers, FIFO reset handshake, clock gates
// ----------------------------------------------------------------------------

module clock_reset #(
  parameter int NUM_GATES = 8
) (
  input  logic                 core_clk,
  input  logic                 pcie_clk,
  input  logic                 core_rst_n,
  input  logic                 pcie_rst_n,
  input  logic                 scan_en,
  input  logic [NUM_GATES-1:0] gate_request,
  output logic                 core_rst,
  output logic                 pcie_stop,
  output logic                 ingress_hold,
  output logic                 fifo_write_rst,
  output logic                 fifo_write_clear,
  output logic                 fifo_core_rst,
  output logic                 fifo_read_stop,
  output logic [NUM_GATES-1:0] gated_clk,
  output logic [NUM_GATES-1:0] clock_on
);

  // ---------------------------------------------------------------------------
  // Reset of each domain
  // ---------------------------------------------------------------------------

  logic pcie_rst_n_sync;

  reset_sync u_core_rst (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // Sampled, not used as a clear, so that ingress_ready falls on a pcie_clk
  // edge and before anything behind the port stops.
  sync_2ff u_pcie_rst_sync (
    .clk (pcie_clk),
    .d   (pcie_rst_n),
    .q   (pcie_rst_n_sync)
  );

  assign pcie_stop = ~pcie_rst_n_sync;

  // ---------------------------------------------------------------------------
  // FIFO reset handshake
  // ---------------------------------------------------------------------------

  // A core reset empties the FIFO in four steps, each seen by the other
  // domain through its own synchroniser before the next: the port closes and
  // the write side stops, the read side resets, the write pointer clears,
  // then both sides leave reset in the reverse order. No pointer changes
  // while the other side can read it, and the request is held until the
  // read side has answered, so a short core reset still reaches pcie_clk.
  logic       flush_request;
  logic       request_pcie;
  logic       read_reset_pcie;
  logic       write_reset;
  logic [1:0] clear_settled;

  always_ff @(posedge core_clk) begin
    flush_request <= core_rst | (flush_request & ~fifo_core_rst);
  end

  sync_2ff u_request_sync (
    .clk (pcie_clk),
    .d   (flush_request),
    .q   (request_pcie)
  );

  sync_2ff u_read_reset_sync (
    .clk (pcie_clk),
    .d   (fifo_core_rst),
    .q   (read_reset_pcie)
  );

  assign fifo_write_clear = write_reset & read_reset_pcie;

  // The write side leaves reset two cycles after the pointer last changed,
  // so the read side sees the cleared pointer before its own release.
  always_ff @(posedge pcie_clk) begin
    clear_settled <= {clear_settled[0] & fifo_write_clear, fifo_write_clear};
    write_reset   <= request_pcie | (write_reset & ~clear_settled[1]);
  end

  sync_2ff u_write_reset_sync (
    .clk (core_clk),
    .d   (write_reset),
    .q   (fifo_core_rst)
  );

  assign fifo_write_rst = write_reset;
  assign ingress_hold   = request_pcie | write_reset | read_reset_pcie;
  assign fifo_read_stop = flush_request | fifo_core_rst;

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  // Enables are registered next to the gates and held open through reset,
  // so every gated register sees the synchronous reset.
  always_ff @(posedge core_clk) begin
    clock_on <= gate_request | {NUM_GATES{core_rst}};
  end

  for (genvar i = 0; i < NUM_GATES; i++) begin : g_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_on[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );
  end

endmodule
