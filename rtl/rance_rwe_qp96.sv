// ----------------------------------------------------------------------------
// rance_rwe_qp96.sv    Rance-RWE derivative with 96 queue pairs
// ----------------------------------------------------------------------------

module rance_rwe_qp96 (
  input  logic         core_clk,
  input  logic         pcie_clk,
  input  logic         core_rst_n,
  input  logic         pcie_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_data,
  input  logic [31:0]  ingress_be,
  input  logic [63:0]  ingress_hdr,
  input  logic         ingress_last,

  input  logic         read_desc_valid,
  output logic         read_desc_ready,
  input  logic [127:0] read_desc_data,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic         egress_first,
  output logic         egress_last,
  output logic [127:0] egress_desc,
  output logic [255:0] egress_data,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,

  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [127:0] completion_data
);

  rance_rwe #(
    .NUM_QP        (96),
    .CHUNK_BEATS   (4),
    .CHAIN_AT_TAKE (1'b1),
    .SHORTAGE_WAIT (1'b1)
  ) u_block (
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

endmodule
