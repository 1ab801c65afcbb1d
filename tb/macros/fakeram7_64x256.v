// ----------------------------------------------------------------------------
// fakeram7_64x256.v    Behavioural model of the fakeram7_64x256 macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output reg   [255:0] rd_out,
  input  wire  [5:0]   addr_in,
  input  wire          we_in,
  input  wire  [255:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [255:0] mem [0:63];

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
    reg [255:0]  word;
    if ($value$plusargs("macro_seed=%d", seed)) begin
      $sformat(path, "%m");
      state = seed;
      for (i = 0; i < 128; i = i + 1)
        state = (state * 33) ^ path[8*i +: 8];
      if (state == 0)
        state = 1;
      for (i = 0; i < 64; i = i + 1) begin
        for (j = 0; j < 8; j = j + 1) begin
          state            = next_random(state);
          word[32*j +: 32] = state;
        end
        mem[i] = word;
      end
      rd_out = word;
    end
  end

  // Write replaces the word; a read registers the word at the clock edge.
  // Read data is unknown after a write or an idle cycle, as in the kit's
  // model, so that no design relies on the output being held.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
