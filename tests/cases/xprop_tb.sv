// ---------------------------------------------------------------------------
// xprop_tb.sv    Unknown control outputs after each reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.943396;
  localparam real PCIE_PERIOD_NS = 1.0;
  localparam int  GATE_WAIT      = 6000;

  logic         core_clk   = 1'b0;
  logic         pcie_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pcie_rst_n = 1'b0;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         ingress_valid = 1'b0;
  wire          ingress_ready;
  logic [255:0] ingress_data  = '0;
  logic [31:0]  ingress_be    = '0;
  logic [63:0]  ingress_hdr   = '0;
  logic         ingress_last  = 1'b0;

  logic         read_desc_valid = 1'b0;
  wire          read_desc_ready;
  logic [127:0] read_desc_data  = '0;

  wire          egress_valid;
  logic         egress_ready = 1'b1;
  wire          egress_first;
  wire          egress_last;
  wire  [127:0] egress_desc;
  wire  [255:0] egress_data;

  logic         ack_valid = 1'b0;
  wire          ack_ready;
  logic [63:0]  ack_data  = '0;

  wire          completion_valid;
  logic         completion_ready = 1'b1;
  wire  [127:0] completion_data;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PCIE_PERIOD_NS / 2.0) pcie_clk = ~pcie_clk;

  // XPROP_QP96 selects the NUM_QP 96 derivative's wrapper in place of the
  // base block; its core instance then holds the clock gates.
`ifdef XPROP_QP96
  `define XPROP_CORE dut.u_block
  rance_rwe_qp96 dut (
`else
  `define XPROP_CORE dut
  rance_rwe dut (
`endif
    .core_clk         (core_clk),
    .pcie_clk         (pcie_clk),
    .core_rst_n       (core_rst_n),
    .pcie_rst_n       (pcie_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_be       (ingress_be),
    .ingress_hdr      (ingress_hdr),
    .ingress_last     (ingress_last),
    .read_desc_valid  (read_desc_valid),
    .read_desc_ready  (read_desc_ready),
    .read_desc_data   (read_desc_data),
    .egress_valid     (egress_valid),
    .egress_ready     (egress_ready),
    .egress_first     (egress_first),
    .egress_last      (egress_last),
    .egress_desc      (egress_desc),
    .egress_data      (egress_data),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready),
    .ack_data         (ack_data),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data)
  );

  // -------------------------------------------------------------------------
  // Unknown-value monitor
  // -------------------------------------------------------------------------

  // Checking starts once both resets have been low for three edges of their
  // clocks, and never stops.
  bit     core_armed;
  bit     pcie_armed;
  int     core_low_edges;
  int     pcie_low_edges;
  longint core_checks;
  longint pcie_checks;
  int     unknowns;
  string  phase = "power-on";

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_low_edges < 3)
      core_low_edges++;
    if (core_low_edges >= 3)
      core_armed = 1'b1;
  end

  always @(posedge pcie_clk) begin
    if (pcie_rst_n === 1'b0 && pcie_low_edges < 3)
      pcie_low_edges++;
    if (pcie_low_edges >= 3)
      pcie_armed = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({read_desc_ready, ack_ready, egress_valid, egress_first, egress_last, completion_valid})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("unknown at %t in %s: read_desc_ready %b ack_ready %b egress_valid %b egress_first %b egress_last %b completion_valid %b",
                   $realtime, phase, read_desc_ready, ack_ready, egress_valid, egress_first, egress_last, completion_valid);
      end
    end
  end

  always @(negedge pcie_clk) begin
    if (pcie_armed) begin
      pcie_checks++;
      if ($isunknown(ingress_ready)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("unknown at %t in %s: ingress_ready %b", $realtime, phase, ingress_ready);
      end
    end
  end

  // Traffic seen, so that a run with nothing moving cannot pass
  longint egress_ops;
  longint completions;

  always @(posedge core_clk) begin
    if (egress_valid === 1'b1 && egress_ready === 1'b1 && egress_first === 1'b1)
      egress_ops++;
    if (completion_valid === 1'b1 && completion_ready === 1'b1)
      completions++;
  end

  // -------------------------------------------------------------------------
  // Transport engine
  // -------------------------------------------------------------------------

  // Acks every operation a few cycles after its first beat, and drops what
  // it holds on a core reset, as the integration rules require.
  logic [7:0] ack_tags[$];
  logic [7:0] stale_tags[$];
  int         ack_wait;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      ack_tags.delete();
      ack_wait = 0;
      ack_valid <= 1'b0;
    end else begin
      if (egress_valid === 1'b1 && egress_ready === 1'b1 && egress_first === 1'b1)
        ack_tags.push_back(egress_desc[18:11]);
      if (ack_valid === 1'b1 && ack_ready === 1'b1)
        ack_valid <= 1'b0;
      else if (ack_valid !== 1'b1 && stale_tags.size() > 0) begin
        ack_data  <= {48'd0, 8'd0, stale_tags.pop_front()};
        ack_valid <= 1'b1;
      end else if (ack_valid !== 1'b1 && ack_tags.size() > 0) begin
        ack_wait++;
        if (ack_wait >= 4) begin
          ack_wait  = 0;
          ack_data  <= {48'd0, 8'd0, ack_tags.pop_front()};
          ack_valid <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sources
  // -------------------------------------------------------------------------

  // One beat on the ingress port, held until it is taken.
  task automatic send_beat(logic [63:0] hdr, logic [255:0] data, logic [31:0] be, logic last);
    @(posedge pcie_clk);
    ingress_valid <= 1'b1;
    ingress_hdr   <= hdr;
    ingress_data  <= data;
    ingress_be    <= be;
    ingress_last  <= last;
    do
      @(posedge pcie_clk);
    while (ingress_ready !== 1'b1);
    ingress_valid <= 1'b0;
  endtask

  // Region of one QP, writable, 16 MB long
  task automatic write_region(int page, int qp);
    logic [127:0] entry;
    entry = {6'd0, 1'b1, 1'b1, 8'(qp), 32'h0000_1234, 24'hFF_FFFF, 56'h0010_0000};
    send_beat({31'd0, 1'b1, 16'd0, 3'd0, 8'(page), 5'd0}, {128'd0, entry}, '1, 1'b1);
  endtask

  // Full-lane store of some beats, closed after its last beat
  task automatic store(int page, int offset, int beats);
    for (int b = 0; b < beats; b++)
      send_beat({31'd0, 1'b0, 8'(page), 19'(offset + b), 3'd0, 1'b0, 1'b1},
                {8{32'(offset + b)}}, '1, b == beats - 1);
  endtask

  task automatic read_desc(int qp, int length);
    @(posedge core_clk);
    read_desc_valid <= 1'b1;
    read_desc_data  <= {8'd0, 32'h0000_1234, 56'h0020_0000, 13'(length), 8'd0, 8'(qp), 1'b0, 2'd2};
    do
      @(posedge core_clk);
    while (read_desc_ready !== 1'b1);
    read_desc_valid <= 1'b0;
  endtask

  task automatic traffic(int page);
    fork
      begin
        write_region(page, page);
        store(page, 16, 3);
        store(page, 40, 1);
      end
      read_desc(page, 64);
    join
  endtask

  // -------------------------------------------------------------------------
  // Reset sequences
  // -------------------------------------------------------------------------

  task automatic wait_gates_closed();
    int n;
    n = 0;
    while (`XPROP_CORE.u_clock_reset.clock_on !== '0) begin
      @(posedge core_clk);
      n++;
      if (n > GATE_WAIT) begin
        $display("unit clock gates still open after %0d cycles of idle (clock_on %b)",
                 GATE_WAIT, `XPROP_CORE.u_clock_reset.clock_on);
        unknowns++;
        return;
      end
    end
    repeat (20) @(posedge core_clk);
    $display("phase %s: every unit clock gate closed after %0d idle cycles", phase, n);
  endtask

  // Sources raise valid as reset is released and hold it, so every port is
  // offered a transfer in the first cycle after reset ends.
  task automatic core_reset(int cycles, bit with_traffic);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    stale_tags.push_back(8'd200);
    if (with_traffic)
      traffic(3);
  endtask

  task automatic pcie_reset(int cycles, bit with_traffic);
    @(negedge pcie_clk);
    pcie_rst_n = 1'b0;
    repeat (cycles) @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
    if (with_traffic)
      traffic(4);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 12);

    phase = "power-on";
    repeat (10) @(posedge core_clk);
    fork
      begin
        @(negedge pcie_clk);
        pcie_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge core_clk);
    traffic(1);
    traffic(2);
`ifdef XPROP_QP96
    // The derivative's highest queue pair, above the base's range
    traffic(95);
`endif

    phase = "core reset while gated";
    wait_gates_closed();
    core_reset(6, 1'b1);

    phase = "pcie reset while gated";
    wait_gates_closed();
    pcie_reset(6, 1'b1);

    phase = "core reset in traffic";
    fork
      traffic(5);
      begin
        repeat (6) @(posedge core_clk);
        core_reset(4, 1'b0);
      end
    join

    phase = "pcie reset in traffic";
    fork
      traffic(6);
      begin
        repeat (3) @(posedge pcie_clk);
        pcie_reset(4, 1'b0);
      end
    join

    phase = "both resets while gated";
    wait_gates_closed();
    fork
      core_reset(5, 1'b1);
      pcie_reset(5, 1'b0);
    join

    phase = "drain";
    repeat (400) @(posedge core_clk);

    if (unknowns == 0 && core_checks > 0 && pcie_checks > 0 && egress_ops > 0 && completions > 0) begin
      $display("XPROP PASS: %0d core and %0d pcie cycles checked, %0d operations and %0d completions, no unknown control output",
               core_checks, pcie_checks, egress_ops, completions);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d unknown samples over %0d core and %0d pcie cycles, %0d operations and %0d completions",
               unknowns, core_checks, pcie_checks, egress_ops, completions);
      $fatal(1, "xprop_tb: unknown control outputs");
    end
  end

  initial begin : watchdog
    #200000;
    $display("XPROP FAIL: watchdog at %t in %s", $realtime, phase);
    $fatal(1, "xprop_tb: watchdog");
  end

endmodule
