// ----------------------------------------------------------------------------
// fakeregfile_64x64.v    Behavioural model of the two-clock register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  wire         wclk,
  input  wire         wen_in,
  input  wire  [5:0]  waddr_in,
  input  wire  [63:0] wdata_in,
  input  wire  [63:0] wmask_in,
  input  wire         rclk,
  input  wire         ren_in,
  input  wire  [5:0]  raddr_in,
  output reg   [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Random power-up contents with +macro_seed=N, so that a run can show that
  // nothing read from the macro is used before it is written. Each instance
  // draws its own words from the seed and its hierarchical name.
  function [31:0] next_random(input [31:0] value);
    reg [31:0] x;
    begin
      x           = value;
      x           = x ^ (x << 13);
      x           = x ^ (x >> 17);
      x           = x ^ (x << 5);
      next_random = x;
    end
  endfunction

  initial begin : power_up
    integer      seed;
    integer      i;
    integer      j;
    reg [1023:0] path;
    reg [31:0]   state;
    reg [63:0]   word;
    if ($value$plusargs("macro_seed=%d", seed)) begin
      $sformat(path, "%m");
      state = seed;
      for (i = 0; i < 128; i = i + 1)
        state = (state * 33) ^ path[8*i +: 8];
      if (state == 0)
        state = 1;
      for (i = 0; i < 64; i = i + 1) begin
        for (j = 0; j < 2; j = j + 1) begin
          state            = next_random(state);
          word[32*j +: 32] = state;
        end
        mem[i] = word;
      end
      rdata_out = word;
    end
  end

  // Masked bits keep their old value
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read data is unknown after a cycle without a read, as in the kit's
  // model, so that no design relies on the output being held
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
