// ----------------------------------------------------------------------------
// fakeram_256x128.v    Behavioural model of the fakeram_256x128 macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output reg   [127:0] rd_out,
  input  wire  [7:0]   addr_in,
  input  wire          we_in,
  input  wire  [127:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [127:0] mem [0:255];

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
