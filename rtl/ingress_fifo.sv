// ----------------------------------------------------------------------------
// ingress_fifo.sv    Two-clock store FIFO, pcie_clk to core_clk
// ----------------------------------------------------------------------------

module ingress_fifo
  import rwe_pkg::*;
(
  // pcie_clk side
  input  logic                 pcie_clk,
  input  logic                 pcie_rst,
  input  logic                 scan_en,
  input  logic                 ingress_valid,
  output logic                 ingress_ready,
  input  logic [DATA_W-1:0]    ingress_data,
  input  logic [BE_W-1:0]      ingress_be,
  input  logic [HDR_W-1:0]     ingress_hdr,
  input  logic                 ingress_last,

  // core_clk side
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 fifo_core_rst,
  output logic                 in_valid,
  input  logic                 in_ready,
  output logic                 in_cut,
  output logic [DATA_W-1:0]    in_data,
  output logic [BE_W-1:0]      in_be,
  output logic [HDR_W-1:0]     in_hdr,
  output logic                 in_last,
  output logic                 active
);

  localparam int MACROS = 6;
  localparam int WORD_W = MACROS * 64;

  function automatic logic [FIFO_PTR_W-1:0] to_gray(input logic [FIFO_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR_W-1:0] from_gray(input logic [FIFO_PTR_W-1:0] gray);
    logic [FIFO_PTR_W-1:0] value;
    value[FIFO_PTR_W-1] = gray[FIFO_PTR_W-1];
    for (int i = FIFO_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // pcie_clk: port register and write pointer
  // ---------------------------------------------------------------------------

  logic                   port_accept;
  logic                   port_clk;
  logic                   port_valid;
  logic [FIFO_WORD_W-1:0] port_word;
  logic [FIFO_PTR_W-1:0]  wr_ptr;
  logic [FIFO_PTR_W-1:0]  wr_ptr_next;
  logic [FIFO_PTR_W-1:0]  wr_gray;
  logic [FIFO_PTR_W-1:0]  rd_gray;
  logic [FIFO_PTR_W-1:0]  rd_gray_pcie;
  logic [FIFO_PTR_W-1:0]  rd_ptr_pcie;
  logic [FIFO_PTR_W-1:0]  used_next;
  logic                   ready_q;

  assign ingress_ready = ready_q & ~pcie_rst;
  assign port_accept   = ingress_valid & ingress_ready;

  clock_gate u_port_gate (
    .clk         (pcie_clk),
    .enable      (port_accept | pcie_rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= {ingress_last, ingress_hdr, ingress_be, ingress_data};
  end

  assign wr_ptr_next = wr_ptr + {{(FIFO_PTR_W-1){1'b0}}, port_valid};

  sync_2ff #(.WIDTH(FIFO_PTR_W)) u_rd_sync (
    .clk (pcie_clk),
    .d   (rd_gray),
    .q   (rd_gray_pcie)
  );

  assign used_next = wr_ptr_next - rd_ptr_pcie;

  // Room is kept for the beat in the port register and one more
  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      port_valid  <= 1'b0;
      rd_ptr_pcie <= '0;
      wr_ptr      <= '0;
      wr_gray     <= '0;
      ready_q     <= 1'b0;
    end else begin
      port_valid  <= port_accept;
      rd_ptr_pcie <= from_gray(rd_gray_pcie);
      wr_ptr      <= wr_ptr_next;
      wr_gray     <= to_gray(wr_ptr_next);
      ready_q     <= used_next < FIFO_PTR_W'(63);
    end
  end

  // ---------------------------------------------------------------------------
  // Register files
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]     write_word;
  logic [WORD_W-1:0]     read_word;
  logic [FIFO_PTR_W-1:0] rd_ptr_next;
  logic                  read_enable;

  assign write_word = {{(WORD_W-FIFO_WORD_W){1'b0}}, port_word};

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_regfile_64x64 u_regfile (
      .write_clk    (pcie_clk),
      .write_enable (port_valid),
      .write_addr   (wr_ptr[5:0]),
      .write_data   (write_word[i*64 +: 64]),
      .read_clk     (core_clk),
      .read_enable  (read_enable),
      .read_addr    (rd_ptr_next[5:0]),
      .read_data    (read_word[i*64 +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // core_clk: read pointer, replayed reads and cut token
  // ---------------------------------------------------------------------------

  logic [FIFO_PTR_W-1:0] wr_gray_core;
  logic [FIFO_PTR_W-1:0] wr_ptr_core;
  logic [FIFO_PTR_W-1:0] rd_ptr;
  logic                  pending;
  logic                  cut_pending;
  logic                  mid_store;
  logic [FIFO_PTR_W-1:0] rd_ptr_plus1;
  logic                  take;
  logic                  not_empty;

  sync_2ff #(.WIDTH(FIFO_PTR_W)) u_wr_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign wr_ptr_core = from_gray(wr_gray_core);

  // The read data is the macro output itself: a read that is not taken is
  // issued again at the same address in the next cycle.
  // Both outcomes are compared ahead, so in_ready, which arrives late, only
  // selects between them.
  assign take         = pending & in_ready & ~cut_pending;
  assign rd_ptr_plus1 = rd_ptr + FIFO_PTR_W'(1);
  assign rd_ptr_next  = take ? rd_ptr_plus1 : rd_ptr;
  assign not_empty    = take ? (rd_ptr_plus1 != wr_ptr_core) : (rd_ptr != wr_ptr_core);
  assign read_enable  = not_empty & ~cut_pending & ~fifo_core_rst;

  always_ff @(posedge core_clk) begin
    if (fifo_core_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
      pending <= 1'b0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
      pending <= read_enable;
    end
  end

  // A store cut off by the ingress reset after some of its beats were passed
  // on is closed by a cut token, so the converter can trim it. The reset
  // asserts within a cycle whose beat may still be taken, so that beat
  // decides whether the store was left open.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mid_store   <= 1'b0;
      cut_pending <= 1'b0;
    end else if (fifo_core_rst) begin
      mid_store   <= 1'b0;
      cut_pending <= (cut_pending & ~in_ready) | (take ? ~in_last : mid_store);
    end else if (cut_pending) begin
      cut_pending <= ~in_ready;
    end else if (take) begin
      mid_store   <= ~in_last;
    end
  end

  assign in_valid = pending | cut_pending;
  assign in_cut   = cut_pending;
  assign in_data  = read_word[0 +: DATA_W];
  assign in_be    = read_word[DATA_W +: BE_W];
  assign in_hdr   = read_word[DATA_W + BE_W +: HDR_W];
  assign in_last  = read_word[DATA_W + BE_W + HDR_W];
  assign active   = pending | cut_pending | (rd_ptr != wr_ptr_core);

endmodule
