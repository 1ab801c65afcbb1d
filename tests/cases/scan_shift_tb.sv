// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // -------------------------------------------------------------------------
  // Shift clocks and ports
  // -------------------------------------------------------------------------

  localparam real SHIFT_PERIOD_NS = 10.0;

  int           shift_cycles = 3000;

  logic         core_clk   = 1'b0;
  logic         pcie_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pcie_rst_n = 1'b0;

  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          ingress_ready;
  wire          read_desc_ready;
  wire          egress_valid;
  wire          egress_first;
  wire          egress_last;
  wire  [127:0] egress_desc;
  wire  [255:0] egress_data;
  wire          ack_ready;
  wire          completion_valid;
  wire  [127:0] completion_data;

  rance_rwe dut (
    .core_clk         (core_clk),
    .pcie_clk         (pcie_clk),
    .core_rst_n       (core_rst_n),
    .pcie_rst_n       (pcie_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ingress_valid    (1'b0),
    .ingress_ready    (ingress_ready),
    .ingress_data     (256'd0),
    .ingress_be       (32'd0),
    .ingress_hdr      (64'd0),
    .ingress_last     (1'b0),
    .read_desc_valid  (1'b0),
    .read_desc_ready  (read_desc_ready),
    .read_desc_data   (128'd0),
    .egress_valid     (egress_valid),
    .egress_ready     (1'b0),
    .egress_first     (egress_first),
    .egress_last      (egress_last),
    .egress_desc      (egress_desc),
    .egress_data      (egress_data),
    .ack_valid        (1'b0),
    .ack_ready        (ack_ready),
    .ack_data         (64'd0),
    .completion_valid (completion_valid),
    .completion_ready (1'b0),
    .completion_data  (completion_data)
  );

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // Both clocks shift together. scan_in changes and scan_out is sampled at
  // the falling edge, so each line holds the bits around one rising edge.
  logic [31:0] lfsr [16];

  initial begin : main
    void'($value$plusargs("cycles=%d", shift_cycles));
    for (int chain = 0; chain < 16; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    // A short reset, then shift with scan_en held high
    repeat (4) begin
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      pcie_clk = ~pcie_clk;
    end
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      pcie_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      pcie_clk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END %0d", shift_cycles);
    $finish;
  end

endmodule
