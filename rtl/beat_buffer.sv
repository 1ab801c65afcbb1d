// ----------------------------------------------------------------------------
// beat_buffer.sv    Write data store of chunks in two banks
// ----------------------------------------------------------------------------

module beat_buffer
  import rwe_pkg::*;
#(
  parameter  int CHUNK_BEATS   = 8,
  localparam int CHUNKS        = BUFFER_BEATS / CHUNK_BEATS,
  localparam int CHUNK_W       = $clog2(CHUNKS),
  localparam int BEAT_W        = $clog2(CHUNK_BEATS),
  localparam int CHUNK_COUNT_W = $clog2(CHUNKS + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     clock_on,

  // Writes from the converter
  input  logic                     bb_wr_valid,
  output logic                     bb_wr_ready,
  input  logic [CHUNK_W-1:0]       bb_wr_chunk,
  input  logic [BEAT_W-1:0]        bb_wr_beat,
  input  logic [DATA_W-1:0]        bb_wr_data,

  // Chunk allocation and chains
  input  logic                     chunk_alloc,
  output logic [CHUNK_W-1:0]       chunk_alloc_id,
  output logic                     chunk_alloc_ok,
  output logic [CHUNK_COUNT_W-1:0] chunk_free_count,
  input  logic                     chunk_link_valid,
  input  logic [CHUNK_W-1:0]       chunk_link_from,
  input  logic [CHUNK_W-1:0]       chunk_link_to,
  input  logic                     conv_free_valid,
  input  logic [CHUNKS-1:0]        conv_free_mask,

  // Reads from egress
  input  logic                     rd_next_valid,
  input  logic [CHUNK_W-1:0]       rd_next_chunk,
  input  logic [BEAT_W-1:0]        rd_next_beat,
  output logic                     rd_stall,
  output logic [DATA_W-1:0]        rd_data,
  output logic                     rd_data_valid,
  input  logic [CHUNK_W-1:0]       chain_query_chunk,
  output logic [CHUNK_W-1:0]       chain_next_chunk,
  input  logic                     eg_free_valid,
  input  logic [CHUNK_W-1:0]       eg_free_chunk,

  output logic                     active
);

  localparam int SKID   = 4;
  localparam int ROW_W  = CHUNK_W + BEAT_W - 1;
  localparam int ROWS   = 1 << ROW_W;
  localparam int BEAT_ADDR_W = CHUNK_W + BEAT_W;

  // ---------------------------------------------------------------------------
  // Chunk free list and chains
  // ---------------------------------------------------------------------------

  logic [CHUNKS-1:0]        free_map;
  logic [CHUNKS-1:0]        candidates;
  logic [CHUNK_W-1:0]       next_id;
  logic                     next_ok;
  logic [CHUNK_COUNT_W-1:0] free_total;
  logic [CHUNK_W-1:0]       chain [CHUNKS];

  // The candidate never repeats the current one, so an allocation at this
  // edge cannot be offered again in the next cycle.
  assign candidates = free_map & ~(chunk_alloc_ok ? (CHUNKS'(1) << chunk_alloc_id) : '0);

  always_comb begin
    next_id = '0;
    next_ok = 1'b0;
    for (int i = CHUNKS - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        next_id = CHUNK_W'(i);
        next_ok = 1'b1;
      end
    end
  end

  always_comb begin
    free_total = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      free_total = free_total + CHUNK_COUNT_W'(free_map[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map         <= '1;
      chunk_alloc_ok   <= 1'b0;
      chunk_free_count <= CHUNK_COUNT_W'(CHUNKS);
    end else begin
      free_map <= (free_map & ~(chunk_alloc ? (CHUNKS'(1) << chunk_alloc_id) : '0))
                | (eg_free_valid ? (CHUNKS'(1) << eg_free_chunk) : '0)
                | (conv_free_valid ? conv_free_mask : '0);
      chunk_alloc_ok   <= next_ok;
      chunk_free_count <= free_total;
    end
  end

  always_ff @(posedge clk) begin
    chunk_alloc_id <= next_id;
  end

  always_ff @(posedge clk) begin
    if (chunk_link_valid) begin
      chain[chunk_link_from] <= chunk_link_to;
    end
  end

  assign chain_next_chunk = chain[chain_query_chunk];

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0]        pair_bank;
  logic                   skid_valid [SKID];
  logic                   skid_bank [SKID];
  logic [BEAT_ADDR_W-1:0] skid_addr [SKID];
  logic [DATA_W-1:0]      skid_data [SKID];
  logic [SKID-1:0]        skid_older [SKID];
  logic                   read_hit;
  logic [ROW_W-1:0]       request_row;
  logic                   read_valid;
  logic [ROW_W-1:0]       read_row;
  logic                   read_bank;
  logic                   out_valid;
  logic                   out_bank;
  logic [DATA_W-1:0]      bank_read [2];

  // A beat still waiting for its bank is not read: egress presents it again
  always_comb begin
    read_hit = bb_wr_valid && {bb_wr_chunk, bb_wr_beat} == {rd_next_chunk, rd_next_beat};
    for (int i = 0; i < SKID; i++) begin
      if (skid_valid[i] && skid_addr[i] == {rd_next_chunk, rd_next_beat}) begin
        read_hit = 1'b1;
      end
    end
  end

  assign rd_stall    = ~clock_on | read_hit;
  assign request_row = {rd_next_chunk, rd_next_beat[BEAT_W-1:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      read_valid <= rd_next_valid & ~rd_stall;
      out_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_next_valid && !rd_stall) begin
      read_row  <= request_row;
      read_bank <= pair_bank[request_row] ^ rd_next_beat[0];
    end
    if (read_valid) begin
      out_bank <= read_bank;
    end
  end

  assign rd_data       = out_bank ? bank_read[1] : bank_read[0];
  assign rd_data_valid = out_valid;

  // ---------------------------------------------------------------------------
  // Write arbitration
  // ---------------------------------------------------------------------------

  logic                   read_busy [2];
  logic                   skid_has [2];
  logic [SKID-1:0]        oldest [2];
  logic                   drain [2];
  logic                   incoming;
  logic                   incoming_bank;
  logic                   incoming_direct;
  logic                   incoming_push;
  logic [ROW_W-1:0]       incoming_row;
  logic [SKID-1:0]        free_slot;
  logic                   bank_write [2];
  logic [ROW_W-1:0]       write_row [2];
  logic [DATA_W-1:0]      write_data [2];
  logic                   skid_full;

  always_comb begin
    skid_full = 1'b1;
    for (int i = 0; i < SKID; i++) begin
      skid_full = skid_full & skid_valid[i];
    end
  end

  assign bb_wr_ready  = clock_on & ~skid_full;
  assign incoming     = bb_wr_valid & bb_wr_ready;
  assign incoming_row = {bb_wr_chunk, bb_wr_beat[BEAT_W-1:1]};

  // Oldest waiting beat of each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_busy[b] = read_valid & (read_bank == b[0]);
      skid_has[b]  = 1'b0;
      oldest[b]    = '0;
      for (int i = 0; i < SKID; i++) begin
        if (skid_valid[i] && skid_bank[i] == b[0]) begin
          skid_has[b] = 1'b1;
        end
      end
      for (int i = 0; i < SKID; i++) begin
        oldest[b][i] = skid_valid[i] & (skid_bank[i] == b[0]);
        for (int j = 0; j < SKID; j++) begin
          if (skid_older[i][j] && skid_valid[j] && skid_bank[j] == b[0]) begin
            oldest[b][i] = 1'b0;
          end
        end
      end
      drain[b] = ~read_busy[b] & skid_has[b];
    end
  end

  // The first beat of a pair takes the bank that the read leaves free; the
  // second takes the other bank of its pair.
  always_comb begin
    if (bb_wr_beat[0]) begin
      incoming_bank = ~pair_bank[incoming_row];
    end else if (read_valid) begin
      incoming_bank = ~read_bank;
    end else begin
      incoming_bank = skid_has[0];
    end
  end

  assign incoming_direct = incoming & ~read_busy[incoming_bank] & ~skid_has[incoming_bank];
  assign incoming_push   = incoming & ~incoming_direct;

  always_comb begin
    free_slot = '0;
    for (int i = SKID - 1; i >= 0; i--) begin
      if (!skid_valid[i]) begin
        free_slot = SKID'(1) << i;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = drain[b] | (incoming_direct & incoming_bank == b[0]);
      write_row[b]  = incoming_row;
      write_data[b] = bb_wr_data;
      for (int i = 0; i < SKID; i++) begin
        if (drain[b] && oldest[b][i]) begin
          write_row[b]  = skid_addr[i][BEAT_ADDR_W-1:1];
          write_data[b] = skid_data[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_bank <= '0;
    end else if (incoming && !bb_wr_beat[0]) begin
      pair_bank[incoming_row] <= incoming_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic              push;
    logic              drained;
    logic              entry_clk;
    logic [DATA_W-1:0] entry;

    assign push    = incoming_push & free_slot[i];
    assign drained = (drain[0] & oldest[0][i]) | (drain[1] & oldest[1][i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_valid[i] <= 1'b0;
      end else if (push) begin
        skid_valid[i] <= 1'b1;
      end else if (drained) begin
        skid_valid[i] <= 1'b0;
      end
    end

    // Every beat still waiting is older than a new one
    always_ff @(posedge clk) begin
      if (push) begin
        skid_bank[i] <= incoming_bank;
        skid_addr[i] <= {bb_wr_chunk, bb_wr_beat};
        for (int j = 0; j < SKID; j++) begin
          skid_older[i][j] <= skid_valid[j] & ~(drain[0] & oldest[0][j]) & ~(drain[1] & oldest[1][j]);
        end
      end else begin
        for (int j = 0; j < SKID; j++) begin
          if (incoming_push && free_slot[j]) begin
            skid_older[i][j] <= 1'b0;
          end
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bb_wr_data;
    end

    assign skid_data[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      sram_256x64 u_data (
        .clk          (clk),
        .enable       (read_busy[b] | bank_write[b]),
        .write_enable (bank_write[b]),
        .addr         (read_busy[b] ? read_row : write_row[b]),
        .write_data   (write_data[b][m*64 +: 64]),
        .read_data    (bank_read[b][m*64 +: 64])
      );
    end
  end

  always_comb begin
    active = read_valid | out_valid;
    for (int i = 0; i < SKID; i++) begin
      active = active | skid_valid[i];
    end
  end

endmodule
