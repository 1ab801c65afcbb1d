// ----------------------------------------------------------------------------
// xprop_bad_completion_mux.sv    Completion port with a lost reset
// ----------------------------------------------------------------------------

module completion_mux (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic [127:0] retire_data,

  input  logic         fault_valid,
  output logic         fault_ready,
  input  logic [127:0] fault_data,

  input  logic         readback_valid,
  output logic         readback_ready,
  input  logic [127:0] readback_data,

  input  logic         reject_valid,
  output logic         reject_ready,
  input  logic [127:0] reject_data,

  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [127:0] completion_data
);

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------

  logic [3:0]   request;
  logic [1:0]   last_index;
  logic [1:0]   grant_index;
  logic         any_request;
  logic [3:0]   grant;
  logic         room;
  logic         push;
  logic [127:0] push_data;

  assign request = {reject_valid, readback_valid, fault_valid, retire_valid};

  // The source after the last grant comes first.
  always_comb begin
    grant_index = last_index;
    any_request = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_index + 2'(offset))]) begin
        grant_index = 2'(last_index + 2'(offset));
        any_request = 1'b1;
      end
    end
  end

  assign grant = {4{any_request & room}} & (4'b0001 << grant_index);
  assign push  = |grant;

  assign retire_ready   = grant[0];
  assign fault_ready    = grant[1];
  assign readback_ready = grant[2];
  assign reject_ready   = grant[3];

  assign push_data = {128{grant[0]}} & retire_data
          | {128{grant[1]}} & fault_data
          | {128{grant[2]}} & readback_data
          | {128{grant[3]}} & reject_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= 2'd3;
    end else if (push) begin
      last_index <= grant_index;
    end
  end

  // --------------------------------------------------------------------------
  // Port register and skid register
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic         skid_valid;
  logic         pop;
  logic         load_port;
  logic         load_skid;
  logic         port_from_skid;
  logic         port_clk;
  logic         skid_clk;
  logic [127:0] port_data;
  logic [127:0] skid_data;

  // Room is taken from registered state alone, so completion_ready never
  // reaches a source's ready in the same cycle.
  assign room = ~skid_valid;

  assign pop            = port_valid & completion_ready;
  assign port_from_skid = skid_valid & (pop | ~port_valid);
  assign load_port      = port_from_skid | push & ~skid_valid & (pop | ~port_valid);
  assign load_skid      = push & ~load_port;

  always_ff @(posedge clk) begin
    // The skid valid bit has lost its reset.
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= load_port | port_valid & ~pop;
      skid_valid <= load_skid | skid_valid & ~port_from_skid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_from_skid) begin
      port_data <= skid_data;
    end else begin
      port_data <= push_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  // The port drops at once when the core reset is asserted.
  assign completion_valid = port_valid & ~rst;
  assign completion_data  = port_data;

endmodule
