// ----------------------------------------------------------------------------
// ingress_fifo.sv    Two-clock store FIFO, pcie_clk to core_clk
// ----------------------------------------------------------------------------

module ingress_fifo
  import rwe_pkg::*;
(
  // pcie_clk side
  input  logic                 pcie_clk,
  input  logic                 pcie_stop,
  input  logic                 ingress_hold,
  input  logic                 fifo_write_rst,
  input  logic                 fifo_write_clear,
  input  logic                 scan_en,
  input  logic                 ingress_valid,
  output logic                 ingress_ready,
  input  logic [DATA_W-1:0]    ingress_data,
  input  logic [BE_W-1:0]      ingress_be,
  input  logic [HDR_W-1:0]     ingress_hdr,
  input  logic                 ingress_last,

  // core_clk side
  input  logic                 core_clk,
  input  logic                 fifo_core_rst,
  input  logic                 fifo_read_stop,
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
  localparam int CUT    = FIFO_WORD_W;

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
  logic                   port_cut;
  logic [FIFO_WORD_W-1:0] port_word;
  logic [FIFO_PTR_W-1:0]  wr_ptr;
  logic [FIFO_PTR_W-1:0]  wr_ptr_next;
  logic [FIFO_PTR_W-1:0]  wr_gray;
  logic [FIFO_PTR_W-1:0]  rd_gray;
  logic [FIFO_PTR_W-1:0]  rd_gray_pcie;
  logic [FIFO_PTR_W-1:0]  rd_ptr_pcie;
  logic [FIFO_PTR_W-1:0]  used_next;
  logic                   ready_q;
  logic                   store_open;
  logic                   store_open_next;
  logic                   cut_owed;
  logic                   load_cut;
  logic                   close;

  // ingress_ready is the flop itself, so it moves only on pcie_clk edges
  assign ingress_ready = ready_q;
  assign port_accept   = ingress_valid & ready_q;

  // cut_owed is set only while the port is closed, so a cut word never
  // meets an accepted beat.
  assign load_cut = cut_owed & (used_next < FIFO_PTR_W'(64));

  clock_gate u_port_gate (
    .clk         (pcie_clk),
    .enable      (port_accept | load_cut | fifo_write_rst),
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

  assign used_next       = wr_ptr_next - rd_ptr_pcie;
  assign store_open_next = port_accept ? ~ingress_last : store_open;
  assign close           = ingress_hold | pcie_stop | cut_owed;

  // Room is kept for the beat in the port register and one more. The write
  // pointer survives an ingress reset, because beats already taken are
  // still delivered; a store left open is ended by a cut word.
  always_ff @(posedge pcie_clk) begin
    if (fifo_write_rst) begin
      port_valid  <= 1'b0;
      port_cut    <= 1'b0;
      store_open  <= 1'b0;
      cut_owed    <= 1'b0;
      rd_ptr_pcie <= '0;
      ready_q     <= 1'b0;
    end else begin
      port_valid  <= port_accept | load_cut;
      port_cut    <= load_cut;
      rd_ptr_pcie <= from_gray(rd_gray_pcie);
      ready_q     <= ~close & (used_next < FIFO_PTR_W'(63));
      if (pcie_stop && store_open_next) begin
        store_open <= 1'b0;
        cut_owed   <= 1'b1;
      end else begin
        store_open <= store_open_next;
        cut_owed   <= cut_owed & ~load_cut;
      end
    end
  end

  always_ff @(posedge pcie_clk) begin
    if (fifo_write_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Register files
  // ---------------------------------------------------------------------------

  logic [WORD_W-1:0]     write_word;
  logic [WORD_W-1:0]     read_word;
  logic [FIFO_PTR_W-1:0] rd_ptr_next;
  logic                  read_enable;

  assign write_word = {{(WORD_W-FIFO_WORD_W-1){1'b0}}, port_cut, port_word};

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
  // core_clk: read pointer and replayed reads
  // ---------------------------------------------------------------------------

  logic [FIFO_PTR_W-1:0] wr_gray_core;
  logic [FIFO_PTR_W-1:0] wr_ptr_core;
  logic [FIFO_PTR_W-1:0] rd_ptr;
  logic                  pending;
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
  assign take         = pending & in_ready;
  assign rd_ptr_plus1 = rd_ptr + FIFO_PTR_W'(1);
  assign rd_ptr_next  = take ? rd_ptr_plus1 : rd_ptr;
  assign not_empty    = take ? (rd_ptr_plus1 != wr_ptr_core) : (rd_ptr != wr_ptr_core);

  // Reads stop from the start of a core reset until the read side leaves its
  // own reset, so no beat from before the reset reaches region_check.
  assign read_enable  = not_empty & ~fifo_read_stop;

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

  assign in_valid = pending;
  assign in_cut   = pending & read_word[CUT];
  assign in_data  = read_word[0 +: DATA_W];
  assign in_be    = read_word[DATA_W +: BE_W];
  assign in_hdr   = read_word[DATA_W + BE_W +: HDR_W];
  assign in_last  = read_word[DATA_W + BE_W + HDR_W];
  assign active   = ~fifo_read_stop & (pending | (rd_ptr != wr_ptr_core));

endmodule
