// ----------------------------------------------------------------------------
// icg_model.sv    Latch and gate model of the clock gate cell
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_state;

  always_latch begin
    if (!CLK) begin
      open_state = ENA | SE;
    end
  end

  assign GCLK = CLK & open_state;

endmodule
