// ----------------------------------------------------------------------------
// egress_read_miter.sv    Egress and beat buffer against mutant 95
// ----------------------------------------------------------------------------

module egress_read_miter
  import rwe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Converter
  input  logic               bb_wr_valid,
  input  logic [CHUNK_W-1:0] bb_wr_chunk,
  input  logic [BEAT_W-1:0]  bb_wr_beat,
  input  logic [DATA_W-1:0]  bb_wr_data,
  input  logic               chunk_alloc,
  input  logic               chunk_link_valid,
  input  logic [CHUNK_W-1:0] chunk_link_from,
  input  logic [CHUNK_W-1:0] chunk_link_to,
  input  logic               conv_free_valid,
  input  logic [CHUNKS-1:0]  conv_free_mask,
  input  logic               convert_beat_active,

  // Pending queue
  input  logic               issue_valid,
  input  logic               issue_soon,
  input  logic [TAG_W-1:0]   issue_tag,
  input  logic [DESC_W-1:0]  issue_desc,

  // Transport
  input  logic               egress_ready
);

  localparam int READ_LATENCY = 2;
  localparam int OP_SLOTS     = 7;

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------

  logic               design_buffer_on;
  logic               design_egress_on;
  logic               design_buffer_active;
  logic               design_egress_active;
  logic               design_rd_next_valid;
  logic [CHUNK_W-1:0] design_rd_next_chunk;
  logic [BEAT_W-1:0]  design_rd_next_beat;
  logic               design_rd_stall;
  logic               design_rd_data_valid;
  logic [DATA_W-1:0]  design_rd_data;
  logic [CHUNK_W-1:0] design_chain_query_chunk;
  logic [CHUNK_W-1:0] design_chain_next_chunk;
  logic               design_eg_free_valid;
  logic [CHUNK_W-1:0] design_eg_free_chunk;
  logic               design_bb_wr_ready;
  logic [CHUNK_W-1:0] design_chunk_alloc_id;
  logic               design_chunk_alloc_ok;
  logic [6:0]         design_chunk_free_count;
  logic               design_op_done;
  logic               design_sent_valid;
  logic [TAG_W-1:0]   design_sent_tag;
  logic               design_egress_valid;
  logic               design_egress_first;
  logic               design_egress_last;
  logic [DESC_W-1:0]  design_egress_desc;
  logic [DATA_W-1:0]  design_egress_data;

  logic               mutant_buffer_on;
  logic               mutant_egress_on;
  logic               mutant_buffer_active;
  logic               mutant_egress_active;
  logic               mutant_rd_next_valid;
  logic [CHUNK_W-1:0] mutant_rd_next_chunk;
  logic [BEAT_W-1:0]  mutant_rd_next_beat;
  logic               mutant_rd_stall;
  logic               mutant_rd_data_valid;
  logic [DATA_W-1:0]  mutant_rd_data;
  logic [CHUNK_W-1:0] mutant_chain_query_chunk;
  logic [CHUNK_W-1:0] mutant_chain_next_chunk;
  logic               mutant_eg_free_valid;
  logic [CHUNK_W-1:0] mutant_eg_free_chunk;
  logic               mutant_bb_wr_ready;
  logic [CHUNK_W-1:0] mutant_chunk_alloc_id;
  logic               mutant_chunk_alloc_ok;
  logic [6:0]         mutant_chunk_free_count;
  logic               mutant_op_done;
  logic               mutant_sent_valid;
  logic [TAG_W-1:0]   mutant_sent_tag;
  logic               mutant_egress_valid;
  logic               mutant_egress_first;
  logic               mutant_egress_last;
  logic [DESC_W-1:0]  mutant_egress_desc;
  logic [DATA_W-1:0]  mutant_egress_data;

  // Unit clock gates of the top: enables registered from the requests
  always_ff @(posedge clk) begin
    design_buffer_on <= design_buffer_active | convert_beat_active | design_egress_active | issue_valid | rst;
    design_egress_on <= design_egress_active | issue_valid | issue_soon | rst;
    mutant_buffer_on <= mutant_buffer_active | convert_beat_active | mutant_egress_active | issue_valid | rst;
    mutant_egress_on <= mutant_egress_active | issue_valid | issue_soon | rst;
  end

  beat_buffer_proof u_design_buffer (
    .clk               (clk),
    .unit_on           (design_buffer_on),
    .rst               (rst),
    .scan_en           (1'b0),
    .clock_on          (design_buffer_on),
    .bb_wr_valid       (bb_wr_valid),
    .bb_wr_ready       (design_bb_wr_ready),
    .bb_wr_chunk       (bb_wr_chunk),
    .bb_wr_beat        (bb_wr_beat),
    .bb_wr_data        (bb_wr_data),
    .chunk_alloc       (chunk_alloc),
    .chunk_alloc_id    (design_chunk_alloc_id),
    .chunk_alloc_ok    (design_chunk_alloc_ok),
    .chunk_free_count  (design_chunk_free_count),
    .chunk_link_valid  (chunk_link_valid),
    .chunk_link_from   (chunk_link_from),
    .chunk_link_to     (chunk_link_to),
    .conv_free_valid   (conv_free_valid),
    .conv_free_mask    (conv_free_mask),
    .rd_next_valid     (design_rd_next_valid),
    .rd_next_chunk     (design_rd_next_chunk),
    .rd_next_beat      (design_rd_next_beat),
    .rd_stall          (design_rd_stall),
    .rd_data           (design_rd_data),
    .rd_data_valid     (design_rd_data_valid),
    .chain_query_chunk (design_chain_query_chunk),
    .chain_next_chunk  (design_chain_next_chunk),
    .eg_free_valid     (design_eg_free_valid),
    .eg_free_chunk     (design_eg_free_chunk),
    .active            (design_buffer_active)
  );

  egress_design #(
    .READ_LATENCY (READ_LATENCY),
    .OP_SLOTS     (OP_SLOTS)
  ) u_design_egress (
    .clk               (clk),
    .unit_on           (design_egress_on),
    .rst               (rst),
    .scan_en           (1'b0),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_desc        (issue_desc),
    .op_done           (design_op_done),
    .active            (design_egress_active),
    .rd_next_valid     (design_rd_next_valid),
    .rd_next_chunk     (design_rd_next_chunk),
    .rd_next_beat      (design_rd_next_beat),
    .rd_stall          (design_rd_stall),
    .rd_data_valid     (design_rd_data_valid),
    .rd_data           (design_rd_data),
    .chain_query_chunk (design_chain_query_chunk),
    .chain_next_chunk  (design_chain_next_chunk),
    .eg_free_valid     (design_eg_free_valid),
    .eg_free_chunk     (design_eg_free_chunk),
    .sent_valid        (design_sent_valid),
    .sent_tag          (design_sent_tag),
    .egress_valid      (design_egress_valid),
    .egress_ready      (egress_ready),
    .egress_first      (design_egress_first),
    .egress_last       (design_egress_last),
    .egress_desc       (design_egress_desc),
    .egress_data       (design_egress_data)
  );

  beat_buffer_proof u_mutant_buffer (
    .clk               (clk),
    .unit_on           (mutant_buffer_on),
    .rst               (rst),
    .scan_en           (1'b0),
    .clock_on          (mutant_buffer_on),
    .bb_wr_valid       (bb_wr_valid),
    .bb_wr_ready       (mutant_bb_wr_ready),
    .bb_wr_chunk       (bb_wr_chunk),
    .bb_wr_beat        (bb_wr_beat),
    .bb_wr_data        (bb_wr_data),
    .chunk_alloc       (chunk_alloc),
    .chunk_alloc_id    (mutant_chunk_alloc_id),
    .chunk_alloc_ok    (mutant_chunk_alloc_ok),
    .chunk_free_count  (mutant_chunk_free_count),
    .chunk_link_valid  (chunk_link_valid),
    .chunk_link_from   (chunk_link_from),
    .chunk_link_to     (chunk_link_to),
    .conv_free_valid   (conv_free_valid),
    .conv_free_mask    (conv_free_mask),
    .rd_next_valid     (mutant_rd_next_valid),
    .rd_next_chunk     (mutant_rd_next_chunk),
    .rd_next_beat      (mutant_rd_next_beat),
    .rd_stall          (mutant_rd_stall),
    .rd_data           (mutant_rd_data),
    .rd_data_valid     (mutant_rd_data_valid),
    .chain_query_chunk (mutant_chain_query_chunk),
    .chain_next_chunk  (mutant_chain_next_chunk),
    .eg_free_valid     (mutant_eg_free_valid),
    .eg_free_chunk     (mutant_eg_free_chunk),
    .active            (mutant_buffer_active)
  );

  egress_mutant #(
    .READ_LATENCY (READ_LATENCY),
    .OP_SLOTS     (OP_SLOTS)
  ) u_mutant_egress (
    .clk               (clk),
    .unit_on           (mutant_egress_on),
    .rst               (rst),
    .scan_en           (1'b0),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_desc        (issue_desc),
    .op_done           (mutant_op_done),
    .active            (mutant_egress_active),
    .rd_next_valid     (mutant_rd_next_valid),
    .rd_next_chunk     (mutant_rd_next_chunk),
    .rd_next_beat      (mutant_rd_next_beat),
    .rd_stall          (mutant_rd_stall),
    .rd_data_valid     (mutant_rd_data_valid),
    .rd_data           (mutant_rd_data),
    .chain_query_chunk (mutant_chain_query_chunk),
    .chain_next_chunk  (mutant_chain_next_chunk),
    .eg_free_valid     (mutant_eg_free_valid),
    .eg_free_chunk     (mutant_eg_free_chunk),
    .sent_valid        (mutant_sent_valid),
    .sent_tag          (mutant_sent_tag),
    .egress_valid      (mutant_egress_valid),
    .egress_ready      (egress_ready),
    .egress_first      (mutant_egress_first),
    .egress_last       (mutant_egress_last),
    .egress_desc       (mutant_egress_desc),
    .egress_data       (mutant_egress_data)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The core reset synchroniser holds core_rst for at least three cycles,
  // and every run starts in reset.
  logic [1:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started || reset_cycles == 2'd1 || reset_cycles == 2'd2) begin
      assume (rst);
    end
  end

`ifdef WRITE_BEFORE_READ
  // --------------------------------------------------------------------------
  // Converter writes ahead of egress reads
  // --------------------------------------------------------------------------

  // A write is released only after its last beat is in the buffer, so
  // egress reads a chunk no sooner than 8 cycles after its last write.
  logic [3:0] chunk_age [CHUNKS];

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      if (bb_wr_valid && design_bb_wr_ready && bb_wr_chunk == CHUNK_W'(chunk)) begin
        chunk_age[chunk] <= '0;
      end else if (chunk_age[chunk] != 4'd15) begin
        chunk_age[chunk] <= chunk_age[chunk] + 4'd1;
      end
    end
  end

  always_comb begin
    if (design_rd_next_valid) begin
      assume (chunk_age[design_rd_next_chunk] >= 4'd8);
      assume (!(bb_wr_valid && bb_wr_chunk == design_rd_next_chunk));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Unit outputs
  // --------------------------------------------------------------------------

  // egress_data is undefined on a read's beat, which is the beat with
  // egress_first set and type 2 in egress_desc.
  logic read_beat;

  assign read_beat = design_egress_valid & design_egress_first & design_egress_desc[DESC_TYPE_LSB +: 2] == TYPE_READ;

  always_comb begin
    assert (design_egress_valid == mutant_egress_valid);
    assert (design_egress_first == mutant_egress_first);
    assert (design_egress_last == mutant_egress_last);
    assert (design_egress_desc == mutant_egress_desc);
    assert (design_op_done == mutant_op_done);
    assert (design_sent_valid == mutant_sent_valid);
    assert (design_sent_tag == mutant_sent_tag);
    assert (design_bb_wr_ready == mutant_bb_wr_ready);
    assert (design_chunk_alloc_id == mutant_chunk_alloc_id);
    assert (design_chunk_alloc_ok == mutant_chunk_alloc_ok);
    assert (design_chunk_free_count == mutant_chunk_free_count);
`ifdef MACRO_MEMORY
    if (design_egress_valid && !read_beat) begin
      assert (design_egress_data == mutant_egress_data);
    end
`endif
  end

  // The mutant's extra read is reached
  always_comb begin
    cover (!rst && mutant_rd_next_valid && !design_rd_next_valid && !mutant_rd_stall);
  end

endmodule
