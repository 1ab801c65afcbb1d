// ----------------------------------------------------------------------------
// gating_bad_tb.sv    Load and idle windows for gating_bad
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gating_bad_tb;

  logic       clk   = 1'b0;
  logic       tick  = 1'b0;
  logic       valid = 1'b0;
  logic [3:0] data  = '0;
  wire  [1:0] result;
  wire  [1:0] count;

  always #0.471698 clk = ~clk;

  always @(negedge clk)
    tick <= ~tick;

  gating_bad dut (
    .clk    (clk),
    .tick   (tick),
    .valid  (valid),
    .data   (data),
    .result (result),
    .count  (count)
  );

  real load_start;
  real load_end;
  real idle_start;
  real idle_end;

  initial begin
    repeat (20) @(negedge clk);

    // Load
    load_start = $realtime;
    repeat (400) begin
      @(negedge clk);
      valid = 1'b1;
      data  = 4'($urandom);
    end
    load_end = $realtime;

    // Idle
    @(negedge clk);
    valid = 1'b0;
    repeat (20) @(negedge clk);
    idle_start = $realtime;
    repeat (400) @(negedge clk);
    idle_end = $realtime;

    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("BENCH PASS");
    $finish;
  end

endmodule
