// ----------------------------------------------------------------------------
// rance_rwe.sv    Posted-write to RDMA conversion and ordering block
// ----------------------------------------------------------------------------

module rance_rwe
  import rwe_pkg::*;
#(
  parameter int NUM_QP        = 48,
  parameter int CHUNK_BEATS   = 8,
  parameter bit CHAIN_AT_TAKE = 1'b1,
  parameter bit SHORTAGE_WAIT = 1'b0
) (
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

  // Beat buffer read latency and the operations that release may have in
  // flight towards egress, from the pick to the last beat at the port.
  localparam int READ_LATENCY = 2;
  localparam int OP_SLOTS     = READ_LATENCY + 5;

  // Beat buffer chunks
  localparam int CHUNKS        = BUFFER_BEATS / CHUNK_BEATS;
  localparam int CHUNK_W       = $clog2(CHUNKS);
  localparam int BEAT_W        = $clog2(CHUNK_BEATS);
  localparam int CHUNK_COUNT_W = $clog2(CHUNKS + 1);
  localparam int STORE_CHUNK_W = $clog2(MAX_BEATS / CHUNK_BEATS + 1);

  // Coarse clock gates
  localparam int GATE_CHECK    = 0;
  localparam int GATE_CONVERT  = 1;
  localparam int GATE_BUFFER   = 2;
  localparam int GATE_EGRESS   = 3;
  localparam int GATE_ORDERING = 4;
  localparam int NUM_GATES     = 5;

  // Scan chains are stitched after placement.
  assign scan_out = 16'b0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic                 core_rst;
  logic                 pcie_stop;
  logic                 ingress_hold;
  logic                 fifo_write_rst;
  logic                 fifo_write_clear;
  logic                 fifo_core_rst;
  logic                 fifo_read_stop;
  logic [NUM_GATES-1:0] gate_request;
  logic [NUM_GATES-1:0] gated_clk;
  logic [NUM_GATES-1:0] clock_on;

  clock_reset #(
    .NUM_GATES (NUM_GATES)
  ) u_clock_reset (
    .core_clk         (core_clk),
    .pcie_clk         (pcie_clk),
    .core_rst_n       (core_rst_n),
    .pcie_rst_n       (pcie_rst_n),
    .scan_en          (scan_en),
    .gate_request     (gate_request),
    .core_rst         (core_rst),
    .pcie_stop        (pcie_stop),
    .ingress_hold     (ingress_hold),
    .fifo_write_rst   (fifo_write_rst),
    .fifo_write_clear (fifo_write_clear),
    .fifo_core_rst    (fifo_core_rst),
    .fifo_read_stop   (fifo_read_stop),
    .gated_clk        (gated_clk),
    .clock_on         (clock_on)
  );

  // --------------------------------------------------------------------------
  // Ingress FIFO
  // --------------------------------------------------------------------------

  logic              in_valid;
  logic              in_ready;
  logic              in_cut;
  logic [DATA_W-1:0] in_data;
  logic [BE_W-1:0]   in_be;
  logic [HDR_W-1:0]  in_hdr;
  logic              in_last;
  logic              fifo_active;

  ingress_fifo u_ingress_fifo (
    .pcie_clk         (pcie_clk),
    .pcie_stop        (pcie_stop),
    .ingress_hold     (ingress_hold),
    .fifo_write_rst   (fifo_write_rst),
    .fifo_write_clear (fifo_write_clear),
    .scan_en          (scan_en),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_be       (ingress_be),
    .ingress_hdr      (ingress_hdr),
    .ingress_last     (ingress_last),
    .core_clk         (core_clk),
    .fifo_core_rst    (fifo_core_rst),
    .fifo_read_stop   (fifo_read_stop),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_cut           (in_cut),
    .in_data          (in_data),
    .in_be            (in_be),
    .in_hdr           (in_hdr),
    .in_last          (in_last),
    .active           (fifo_active)
  );

  // --------------------------------------------------------------------------
  // Region check and configuration
  // --------------------------------------------------------------------------

  logic                     chk_valid;
  logic                     chk_ready;
  logic                     chk_cut;
  logic                     chk_first;
  logic                     chk_last;
  logic [DATA_W-1:0]        chk_data;
  logic [LANE_W-1:0]        chk_lane_start;
  logic [LANE_W-1:0]        chk_lane_end;
  logic [5:0]               chk_bytes;
  logic [QP_W-1:0]          chk_qp;
  logic [RADDR_W-1:0]       chk_raddr;
  logic [RKEY_W-1:0]        chk_rkey;
  logic [PAGE_W-1:0]        chk_page;
  logic [OFFSET_W-1:0]      chk_offset;
  logic                     chk_close;
  logic                     chk_fence;
  logic [3:0]               chk_fault;
  logic [STORE_CHUNK_W-1:0] chk_chunks;
  logic [2:0]               rc_stores;
  logic                     rc_open;
  logic                     cfg_valid;
  logic                     cfg_ready;
  logic [2:0]               cfg_function;
  logic [7:0]               cfg_index;
  logic [63:0]              cfg_value;
  logic                     fault_valid;
  logic                     fault_ready;
  logic [RECORD_W-1:0]      fault_record;
  logic                     fault_event;
  logic                     check_active;
  logic                     readback_valid;
  logic                     readback_ready;
  logic [RECORD_W-1:0]      readback_record;
  logic [15:0]              idle_timeout;
  logic [15:0]              stale_acks;
  logic [8:0]               outstanding;
  logic                     config_active;

  region_check #(
    .NUM_QP      (NUM_QP),
    .CHUNK_BEATS (CHUNK_BEATS)
  ) u_region_check (
    .clk            (gated_clk[GATE_CHECK]),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .clock_on       (clock_on[GATE_CHECK]),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_cut         (in_cut),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_hdr         (in_hdr),
    .in_last        (in_last),
    .chk_valid      (chk_valid),
    .chk_ready      (chk_ready),
    .chk_cut        (chk_cut),
    .chk_first      (chk_first),
    .chk_last       (chk_last),
    .chk_data       (chk_data),
    .chk_lane_start (chk_lane_start),
    .chk_lane_end   (chk_lane_end),
    .chk_bytes      (chk_bytes),
    .chk_qp         (chk_qp),
    .chk_raddr      (chk_raddr),
    .chk_rkey       (chk_rkey),
    .chk_page       (chk_page),
    .chk_offset     (chk_offset),
    .chk_close      (chk_close),
    .chk_fence      (chk_fence),
    .chk_fault      (chk_fault),
    .chk_chunks     (chk_chunks),
    .rc_stores      (rc_stores),
    .rc_open        (rc_open),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_function   (cfg_function),
    .cfg_index      (cfg_index),
    .cfg_value      (cfg_value),
    .fault_valid    (fault_valid),
    .fault_ready    (fault_ready),
    .fault_record   (fault_record),
    .fault_event    (fault_event),
    .active         (check_active)
  );

  config_regs #(
    .NUM_QP (NUM_QP)
  ) u_config_regs (
    .clk             (gated_clk[GATE_CHECK]),
    .rst             (core_rst),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_function    (cfg_function),
    .cfg_index       (cfg_index),
    .cfg_value       (cfg_value),
    .fault_event     (fault_event),
    .stale_acks      (stale_acks),
    .outstanding     (outstanding),
    .readback_valid  (readback_valid),
    .readback_ready  (readback_ready),
    .readback_record (readback_record),
    .idle_timeout    (idle_timeout),
    .active          (config_active)
  );

  // --------------------------------------------------------------------------
  // Converter and beat buffer
  // --------------------------------------------------------------------------

  logic                     enq_valid;
  logic                     enq_ready;
  logic [DESC_W-1:0]        enq_desc;
  logic [8:0]               pool_free;
  logic                     reject_valid;
  logic                     reject_ready;
  logic [RECORD_W-1:0]      reject_record;
  logic                     bb_wr_valid;
  logic                     bb_wr_ready;
  logic [CHUNK_W-1:0]       bb_wr_chunk;
  logic [BEAT_W-1:0]        bb_wr_beat;
  logic [DATA_W-1:0]        bb_wr_data;
  logic                     chunk_alloc;
  logic [CHUNK_W-1:0]       chunk_alloc_id;
  logic                     chunk_alloc_ok;
  logic [CHUNK_COUNT_W-1:0] chunk_free_count;
  logic                     chunk_link_valid;
  logic [CHUNK_W-1:0]       chunk_link_from;
  logic [CHUNK_W-1:0]       chunk_link_to;
  logic                     conv_free_valid;
  logic [CHUNKS-1:0]        conv_free_mask;
  logic                     convert_active;
  logic                     convert_beat_active;

  converter #(
    .NUM_QP        (NUM_QP),
    .CHUNK_BEATS   (CHUNK_BEATS),
    .SHORTAGE_WAIT (SHORTAGE_WAIT)
  ) u_converter (
    .clk              (gated_clk[GATE_CONVERT]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .clock_on         (clock_on[GATE_CONVERT]),
    .chk_valid        (chk_valid),
    .chk_ready        (chk_ready),
    .chk_cut          (chk_cut),
    .chk_first        (chk_first),
    .chk_last         (chk_last),
    .chk_data         (chk_data),
    .chk_lane_start   (chk_lane_start),
    .chk_lane_end     (chk_lane_end),
    .chk_bytes        (chk_bytes),
    .chk_qp           (chk_qp),
    .chk_raddr        (chk_raddr),
    .chk_rkey         (chk_rkey),
    .chk_page         (chk_page),
    .chk_offset       (chk_offset),
    .chk_close        (chk_close),
    .chk_fence        (chk_fence),
    .chk_fault        (chk_fault),
    .chk_chunks       (chk_chunks),
    .rc_stores        (rc_stores),
    .rc_open          (rc_open),
    .read_desc_valid  (read_desc_valid),
    .read_desc_ready  (read_desc_ready),
    .read_desc_data   (read_desc_data),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_desc         (enq_desc),
    .pool_free        (pool_free),
    .reject_valid     (reject_valid),
    .reject_ready     (reject_ready),
    .reject_record    (reject_record),
    .bb_wr_valid      (bb_wr_valid),
    .bb_wr_ready      (bb_wr_ready),
    .bb_wr_chunk      (bb_wr_chunk),
    .bb_wr_beat       (bb_wr_beat),
    .bb_wr_data       (bb_wr_data),
    .chunk_alloc      (chunk_alloc),
    .chunk_alloc_id   (chunk_alloc_id),
    .chunk_alloc_ok   (chunk_alloc_ok),
    .chunk_free_count (chunk_free_count),
    .chunk_link_valid (chunk_link_valid),
    .chunk_link_from  (chunk_link_from),
    .chunk_link_to    (chunk_link_to),
    .conv_free_valid  (conv_free_valid),
    .conv_free_mask   (conv_free_mask),
    .idle_timeout     (idle_timeout),
    .active           (convert_active),
    .beat_active      (convert_beat_active)
  );

  logic               rd_next_valid;
  logic [CHUNK_W-1:0] rd_next_chunk;
  logic [BEAT_W-1:0]  rd_next_beat;
  logic               rd_stall;
  logic               rd_data_valid;
  logic [DATA_W-1:0]  rd_data;
  logic [CHUNK_W-1:0] chain_query_chunk;
  logic [CHUNK_W-1:0] chain_next_chunk;
  logic               eg_free_valid;
  logic [CHUNK_W-1:0] eg_free_chunk;
  logic               buffer_active;

  beat_buffer #(
    .CHUNK_BEATS (CHUNK_BEATS)
  ) u_beat_buffer (
    .clk               (gated_clk[GATE_BUFFER]),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .clock_on          (clock_on[GATE_BUFFER]),
    .bb_wr_valid       (bb_wr_valid),
    .bb_wr_ready       (bb_wr_ready),
    .bb_wr_chunk       (bb_wr_chunk),
    .bb_wr_beat        (bb_wr_beat),
    .bb_wr_data        (bb_wr_data),
    .chunk_alloc       (chunk_alloc),
    .chunk_alloc_id    (chunk_alloc_id),
    .chunk_alloc_ok    (chunk_alloc_ok),
    .chunk_free_count  (chunk_free_count),
    .chunk_link_valid  (chunk_link_valid),
    .chunk_link_from   (chunk_link_from),
    .chunk_link_to     (chunk_link_to),
    .conv_free_valid   (conv_free_valid),
    .conv_free_mask    (conv_free_mask),
    .rd_next_valid     (rd_next_valid),
    .rd_next_chunk     (rd_next_chunk),
    .rd_next_beat      (rd_next_beat),
    .rd_stall          (rd_stall),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .chain_query_chunk (chain_query_chunk),
    .chain_next_chunk  (chain_next_chunk),
    .eg_free_valid     (eg_free_valid),
    .eg_free_chunk     (eg_free_chunk),
    .active            (buffer_active)
  );

  // --------------------------------------------------------------------------
  // Pending queue, release and scoreboard
  // --------------------------------------------------------------------------

  logic                         issue_valid;
  logic                         issue_soon;
  logic [TAG_W-1:0]             issue_tag;
  logic [DESC_W-1:0]            issue_desc;
  logic [NUM_QP-1:0]            candidate_valid;
  logic [NUM_QP-1:0]            candidate_read;
  logic                         grant_valid;
  logic [NUM_QP-1:0]            grant;
  logic                         retire_grant_valid;
  logic [NUM_QP-1:0]            retire_grant;
  logic [NUM_QP-1:0]            head_valid;
  logic [NUM_QP-1:0][TAG_W-1:0] head_tag;
  logic [TAG_W-1:0]             retire_tag;
  logic                         head_moved;
  logic [TAG_W-1:0]             head_moved_tag;
  logic                         credit_return;
  logic                         op_done;
  logic                         sent_valid;
  logic [TAG_W-1:0]             sent_tag;
  logic                         retire_valid;
  logic                         retire_ready;
  logic [RECORD_W-1:0]          retire_record;
  logic                         queue_active;
  logic                         release_active;
  logic                         scoreboard_active;
  logic                         egress_active;

  pending_queue #(
    .NUM_QP (NUM_QP)
  ) u_pending_queue (
    .clk                (gated_clk[GATE_ORDERING]),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .clock_on           (clock_on[GATE_ORDERING]),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_desc           (enq_desc),
    .pool_free          (pool_free),
    .outstanding        (outstanding),
    .candidate_valid    (candidate_valid),
    .candidate_read     (candidate_read),
    .grant_valid        (grant_valid),
    .grant              (grant),
    .retire_grant_valid (retire_grant_valid),
    .retire_grant       (retire_grant),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .retire_tag         (retire_tag),
    .head_moved         (head_moved),
    .head_moved_tag     (head_moved_tag),
    .issue_soon         (issue_soon),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .issue_desc         (issue_desc),
    .active             (queue_active)
  );

  release_pick #(
    .NUM_QP   (NUM_QP),
    .OP_SLOTS (OP_SLOTS)
  ) u_release_pick (
    .clk             (gated_clk[GATE_ORDERING]),
    .rst             (core_rst),
    .candidate_valid (candidate_valid),
    .candidate_read  (candidate_read),
    .credit_return   (credit_return),
    .op_done         (op_done),
    .grant_valid     (grant_valid),
    .grant           (grant),
    .active          (release_active)
  );

  scoreboard #(
    .NUM_QP (NUM_QP)
  ) u_scoreboard (
    .clk                (gated_clk[GATE_ORDERING]),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .clock_on           (clock_on[GATE_ORDERING]),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_data           (ack_data),
    .sent_valid         (sent_valid),
    .sent_tag           (sent_tag),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .issue_desc         (issue_desc),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .retire_tag         (retire_tag),
    .head_moved         (head_moved),
    .head_moved_tag     (head_moved_tag),
    .retire_grant_valid (retire_grant_valid),
    .retire_grant       (retire_grant),
    .credit_return      (credit_return),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_record      (retire_record),
    .stale_acks         (stale_acks),
    .active             (scoreboard_active)
  );

  // --------------------------------------------------------------------------
  // Egress and completions
  // --------------------------------------------------------------------------

  egress #(
    .READ_LATENCY  (READ_LATENCY),
    .OP_SLOTS      (OP_SLOTS),
    .CHUNK_BEATS   (CHUNK_BEATS),
    .CHAIN_AT_TAKE (CHAIN_AT_TAKE)
  ) u_egress (
    .clk               (gated_clk[GATE_EGRESS]),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_desc        (issue_desc),
    .op_done           (op_done),
    .active            (egress_active),
    .rd_next_valid     (rd_next_valid),
    .rd_next_chunk     (rd_next_chunk),
    .rd_next_beat      (rd_next_beat),
    .rd_stall          (rd_stall),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .chain_query_chunk (chain_query_chunk),
    .chain_next_chunk  (chain_next_chunk),
    .eg_free_valid     (eg_free_valid),
    .eg_free_chunk     (eg_free_chunk),
    .sent_valid        (sent_valid),
    .sent_tag          (sent_tag),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_first      (egress_first),
    .egress_last       (egress_last),
    .egress_desc       (egress_desc),
    .egress_data       (egress_data)
  );

  completion_mux u_completion_mux (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_data      (retire_record),
    .fault_valid      (fault_valid),
    .fault_ready      (fault_ready),
    .fault_data       (fault_record),
    .readback_valid   (readback_valid),
    .readback_ready   (readback_ready),
    .readback_data    (readback_record),
    .reject_valid     (reject_valid),
    .reject_ready     (reject_ready),
    .reject_data      (reject_record),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data)
  );

  // --------------------------------------------------------------------------
  // Clock gate requests
  // --------------------------------------------------------------------------

  // Each request is raised a cycle before its unit needs an edge, from the
  // registered status of the unit and of the stage that feeds it.
  assign gate_request[GATE_CHECK]    = fifo_active | check_active | config_active;
  assign gate_request[GATE_CONVERT]  = convert_active | check_active | read_desc_valid;
  assign gate_request[GATE_BUFFER]   = buffer_active | convert_beat_active | egress_active | issue_valid;
  assign gate_request[GATE_EGRESS]   = egress_active | issue_valid | issue_soon;
  assign gate_request[GATE_ORDERING] = queue_active | release_active | scoreboard_active | convert_active | ack_valid;

endmodule
