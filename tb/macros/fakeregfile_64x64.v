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
