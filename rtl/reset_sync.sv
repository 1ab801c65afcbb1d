// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchroniser, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  assign rst = ~chain[STAGES-1];

endmodule
