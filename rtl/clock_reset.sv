// ----------------------------------------------------------------------------
// clock_reset.sv    Reset synchronisers and unit clock gates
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
  output logic                 pcie_rst,
  output logic                 fifo_core_rst,
  output logic [NUM_GATES-1:0] gated_clk,
  output logic [NUM_GATES-1:0] clock_on
);

  logic both_rst_n;

  assign both_rst_n = core_rst_n & pcie_rst_n;

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  reset_sync u_core_rst (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // A core reset also holds the ingress side, so ingress_ready drops at once
  reset_sync u_pcie_rst (
    .clk   (pcie_clk),
    .rst_n (both_rst_n),
    .rst   (pcie_rst)
  );

  reset_sync u_fifo_core_rst (
    .clk   (core_clk),
    .rst_n (both_rst_n),
    .rst   (fifo_core_rst)
  );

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
