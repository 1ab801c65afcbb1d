// ----------------------------------------------------------------------------
// sram_256x64_proof.sv    Beat buffer macro with the unit clock enable
// ----------------------------------------------------------------------------

module sram_256x64_proof (
  input  logic        clk,
  input  logic        unit_on,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

`ifdef MACRO_MEMORY
  // Kit behaviour: a read registers the word, and the output is unknown
  // after a write or an idle cycle. Both copies start from zero contents.
  logic [63:0] words [256];
  logic [63:0] word;
  logic        word_valid;
  logic [63:0] unknown;

  initial begin
    for (int i = 0; i < 256; i++) begin
      words[i] = '0;
    end
  end

  always_ff @(posedge clk) if (unit_on) begin
    word_valid <= enable & ~write_enable;
    if (enable && write_enable) begin
      words[addr] <= write_data;
    end
    if (enable && !write_enable) begin
      word <= words[addr];
    end
  end

  assign read_data = word_valid ? word : unknown;
`else
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & unit_on),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );
`endif

endmodule
