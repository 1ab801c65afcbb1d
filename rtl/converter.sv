// ----------------------------------------------------------------------------
// converter.sv    Merges stores into RDMA writes per queue pair
// ----------------------------------------------------------------------------

module converter
  import rwe_pkg::*;
#(
  parameter  int NUM_QP        = 64,
  parameter  int CHUNK_BEATS   = 8,
  parameter  bit SHORTAGE_WAIT = 1'b0,
  localparam int CHUNKS        = BUFFER_BEATS / CHUNK_BEATS,
  localparam int CHUNK_W       = $clog2(CHUNKS),
  localparam int BEAT_W        = $clog2(CHUNK_BEATS),
  localparam int CHUNK_COUNT_W = $clog2(CHUNKS + 1),
  localparam int STORE_CHUNK_W = $clog2(MAX_BEATS / CHUNK_BEATS + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     clock_on,

  // Checked beats
  input  logic                     chk_valid,
  output logic                     chk_ready,
  input  logic                     chk_cut,
  input  logic                     chk_first,
  input  logic                     chk_last,
  input  logic [DATA_W-1:0]        chk_data,
  input  logic [LANE_W-1:0]        chk_lane_start,
  input  logic [LANE_W-1:0]        chk_lane_end,
  input  logic [5:0]               chk_bytes,
  input  logic [QP_W-1:0]          chk_qp,
  input  logic [RADDR_W-1:0]       chk_raddr,
  input  logic [RKEY_W-1:0]        chk_rkey,
  input  logic [PAGE_W-1:0]        chk_page,
  input  logic [OFFSET_W-1:0]      chk_offset,
  input  logic                     chk_close,
  input  logic                     chk_fence,
  input  logic [3:0]               chk_fault,
  input  logic [STORE_CHUNK_W-1:0] chk_chunks,
  input  logic [2:0]               rc_stores,
  input  logic                     rc_open,

  // Read descriptors
  input  logic                     read_desc_valid,
  output logic                     read_desc_ready,
  input  logic [DESC_W-1:0]        read_desc_data,

  // Pending queue
  output logic                     enq_valid,
  input  logic                     enq_ready,
  output logic [DESC_W-1:0]        enq_desc,
  input  logic [8:0]               pool_free,

  // Rejected reads
  output logic                     reject_valid,
  input  logic                     reject_ready,
  output logic [RECORD_W-1:0]      reject_record,

  // Beat buffer
  output logic                     bb_wr_valid,
  input  logic                     bb_wr_ready,
  output logic [CHUNK_W-1:0]       bb_wr_chunk,
  output logic [BEAT_W-1:0]        bb_wr_beat,
  output logic [DATA_W-1:0]        bb_wr_data,
  output logic                     chunk_alloc,
  input  logic [CHUNK_W-1:0]       chunk_alloc_id,
  input  logic                     chunk_alloc_ok,
  input  logic [CHUNK_COUNT_W-1:0] chunk_free_count,
  output logic                     chunk_link_valid,
  output logic [CHUNK_W-1:0]       chunk_link_from,
  output logic [CHUNK_W-1:0]       chunk_link_to,
  output logic                     conv_free_valid,
  output logic [CHUNKS-1:0]        conv_free_mask,

  input  logic [15:0]              idle_timeout,
  output logic                     active,
  output logic                     beat_active
);

  localparam int GROUPS   = (NUM_QP + 63) / 64;
  localparam int QP_IDX_W = $clog2(NUM_QP);
  localparam int GROUP_W  = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int STAMP_W  = 17;

  typedef struct packed {
    logic                open;
    logic [7:0]          beats;
    logic [LEN_W-1:0]    length;
    logic [LANE_W-1:0]   lane;
    logic [RADDR_W-1:0]  raddr;
    logic [RKEY_W-1:0]   rkey;
    logic                fence;
    logic [CHUNK_W-1:0]  first_chunk;
    logic [CHUNK_W-1:0]  cur_chunk;
    logic [PAGE_W-1:0]   page;
    logic [OFFSET_W:0]   next_offset;
    logic                end_full;
  } context_t;

  localparam int CTX_W = $bits(context_t);

  typedef enum logic [1:0] {
    OP_BEAT  = 2'd0,
    OP_TRIM  = 2'd1,
    OP_READ  = 2'd2,
    OP_CLOSE = 2'd3
  } op_kind_t;

  typedef struct packed {
    op_kind_t            kind;
    logic [QP_W-1:0]     qp;
    logic                first;
    logic                last;
    logic                close;
    logic                fence;
    logic [LANE_W-1:0]   lane_start;
    logic                lane_end_full;
    logic [5:0]          bytes;
    logic [PAGE_W-1:0]   page;
    logic [OFFSET_W-1:0] offset;
    logic [RADDR_W-1:0]  raddr;
    logic [RKEY_W-1:0]   rkey;
  } op_t;

  function automatic logic [DESC_W-1:0] make_desc(
    input logic                fence,
    input logic [QP_W-1:0]     qp,
    input logic [CHUNK_W-1:0]  first_chunk,
    input logic [LEN_W-1:0]    length,
    input logic [RADDR_W-1:0]  raddr,
    input logic [RKEY_W-1:0]   rkey,
    input logic [LANE_W-1:0]   lane
  );
    logic [DESC_W-1:0] d;
    d = '0;
    d[DESC_TYPE_LSB +: 2]        = TYPE_WRITE;
    d[DESC_FENCE]                = fence;
    d[DESC_QP_LSB +: QP_W]       = qp;
    d[DESC_TAG_LSB +: CHUNK_W]   = first_chunk;
    d[DESC_LEN_LSB +: LEN_W]     = length;
    d[DESC_RADDR_LSB +: RADDR_W] = raddr;
    d[DESC_RKEY_LSB +: RKEY_W]   = rkey;
    d[DESC_LANE_LSB +: LANE_W]   = lane;
    return d;
  endfunction

  function automatic logic [DESC_W-1:0] write_desc(input context_t c, input logic [QP_W-1:0] qp);
    return make_desc(c.fence, qp, c.first_chunk, c.length, c.raddr, c.rkey, c.lane);
  endfunction

  function automatic logic [GROUP_W-1:0] group_of(input logic [QP_W-1:0] qp);
    return (GROUPS > 1) ? qp[6 +: GROUP_W] : '0;
  endfunction

  function automatic logic [QP_IDX_W-1:0] qp_index(input logic [QP_W-1:0] qp);
    return qp[QP_IDX_W-1:0];
  endfunction

  // An index field is wider than the per-QP arrays unless NUM_QP is a power
  // of two, so every array read is qualified by this.
  function automatic logic qp_in_range(input logic [QP_W-1:0] qp);
    return qp < QP_W'(NUM_QP);
  endfunction

  // ---------------------------------------------------------------------------
  // Read descriptor buffer
  // ---------------------------------------------------------------------------

  logic [DESC_W-1:0] rb_entry [2];
  logic [2:0]        rb_ahead [2];
  logic [2:0]        rb_head_ahead;
  logic              store_taken;
  logic              rb_wr_ptr;
  logic              rb_rd_ptr;
  logic [1:0]        rb_count;
  logic [1:0]        rb_count_next;
  logic              rb_ready_q;
  logic              rb_push;
  logic              rb_pop;
  logic              rb_valid;
  logic [DESC_W-1:0] rb_head;
  logic [QP_W-1:0]   rb_head_qp;
  logic              rb_reject;
  logic              reject_take;
  logic              adm_active;
  logic              adm_active_next;

  // The port drops at once on a core reset, and while a data store has
  // entered S1 and its last beat has not, because a read taken then would
  // sit behind a store still arriving at ingress. Otherwise it stays open,
  // and each read is ordered by the count of stores ahead of it.
  assign read_desc_ready = rb_ready_q & clock_on & ~rst & ~rc_open;
  assign rb_push         = read_desc_valid & read_desc_ready;
  assign rb_valid        = rb_count != 2'd0;
  assign rb_head         = rb_entry[rb_rd_ptr];
  assign rb_head_qp      = rb_head[DESC_QP_LSB +: QP_W];
  assign rb_head_ahead   = rb_ahead[rb_rd_ptr];
  assign rb_reject       = rb_head_qp >= QP_W'(NUM_QP);
  assign reject_take     = rb_valid & rb_reject & ~reject_valid;
  assign rb_count_next   = rb_count + {1'b0, rb_push} - {1'b0, rb_pop};

  for (genvar i = 0; i < 2; i++) begin : g_read_buffer
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((rb_push & rb_wr_ptr == i[0]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [DESC_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= read_desc_data;
    end

    assign rb_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wr_ptr  <= 1'b0;
      rb_rd_ptr  <= 1'b0;
      rb_count   <= 2'd0;
      rb_ready_q <= 1'b0;
    end else begin
      rb_wr_ptr  <= rb_wr_ptr ^ rb_push;
      rb_rd_ptr  <= rb_rd_ptr ^ rb_pop;
      rb_count   <= rb_count_next;
      rb_ready_q <= rb_count_next != 2'd2;
    end
  end

  // Stores ahead of each buffered read: those with a first beat in
  // region_check at the read's handshake, less one for each first beat that
  // the converter takes after it. A first beat taken at the handshake edge
  // is already ahead.
  for (genvar i = 0; i < 2; i++) begin : g_read_ahead
    logic [2:0] ahead;

    always_ff @(posedge clk) begin
      if (rst) begin
        ahead <= '0;
      end else if (rb_push && rb_wr_ptr == i[0]) begin
        ahead <= rc_stores - 3'(store_taken);
      end else if (store_taken && ahead != '0) begin
        ahead <= ahead - 3'd1;
      end
    end

    assign rb_ahead[i] = ahead;
  end

  // Rejected reads
  logic [QP_W-1:0] reject_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_valid <= 1'b0;
    end else if (reject_take) begin
      reject_valid <= 1'b1;
    end else if (reject_ready) begin
      reject_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reject_take) begin
      reject_qp <= rb_head_qp;
    end
  end

  always_comb begin
    reject_record = '0;
    reject_record[REC_KIND_LSB +: 4]    = KIND_REJECT;
    reject_record[REC_QP_LSB +: QP_W]   = reject_qp;
    reject_record[REC_STATUS_LSB +: 4]  = FAULT_QP;
  end

  // ---------------------------------------------------------------------------
  // Op selection (C1) and context read
  // ---------------------------------------------------------------------------

  logic                     advance;
  logic                     m_valid;
  logic                     m_complete;
  logic                     c2_valid;
  op_t                      c2_op;
  op_t                      m_op;
  logic [QP_W-1:0]          adm_qp;
  logic                     close_valid;
  logic                     close_urgent;
  logic [QP_IDX_W-1:0]      close_qp;
  logic [2:0]               enq_count;
  logic                     alloc_last;

  logic                     chk_faulted;
  logic                     chk_trim;
  logic                     chk_skip;
  logic                     chk_trim_op;
  logic                     chk_next_op;
  logic                     chk_first_op;
  logic                     boundary;
  logic                     read_op;
  logic                     close_op;
  logic                     close_drop;
  logic                     start_ok;
  logic                     first_ok;
  logic [CHUNK_COUNT_W-1:0] chunks_needed;
  logic                     sel_chk;
  logic                     sel_read;
  logic                     sel_close;
  logic                     load;
  op_t                      c1_op;
  logic [DATA_W-1:0]        c1_payload;
  logic                     c1_loc;
  logic                     c1_open;
  logic                     side_ok;
  logic                     side_take;
  logic                     side_loc;
  logic                     c2_side_valid;
  logic [QP_W-1:0]          c2_side_qp;
  logic                     m_side_valid;
  logic [QP_W-1:0]          m_side_qp;
  logic                     m_fire;

  assign advance = ~m_valid | m_complete;
  assign boundary = ~adm_active;

  assign chk_faulted  = chk_fault != FAULT_NONE;
  assign chk_trim     = chk_cut | (chk_faulted & chk_last);
  assign chk_skip     = chk_valid & ((chk_faulted & ~chk_last & ~chk_cut) | (chk_trim & ~adm_active));
  assign chk_trim_op  = chk_valid & chk_trim & adm_active;
  assign chk_next_op  = chk_valid & ~chk_cut & ~chk_faulted & ~chk_first;
  assign chk_first_op = chk_valid & ~chk_cut & ~chk_faulted & chk_first;
  assign read_op      = rb_valid & ~rb_reject & boundary & rb_head_ahead == '0;
  assign close_op     = close_valid & boundary & ~close_drop;
  assign store_taken  = chk_valid & chk_ready & chk_first & ~chk_cut;

  // The free chunk count is one edge old, and each beat still in C2 or M may
  // take a chunk, so those are counted as taken.
  assign chunks_needed = CHUNK_COUNT_W'(chk_chunks) + CHUNK_COUNT_W'(CHUNK_SPARE) + CHUNK_COUNT_W'(c2_valid & c2_op.kind == OP_BEAT) + CHUNK_COUNT_W'(m_valid & m_op.kind == OP_BEAT) + CHUNK_COUNT_W'(alloc_last);
  assign start_ok      = chunk_free_count >= chunks_needed && pool_free >= 9'd2 + {6'b0, enq_count};

  // A store starts ahead of the oldest buffered read only when it is one of
  // the stores counted ahead of that read, a rejected read included. A
  // pending close of either kind goes ahead of a first beat, so that back to
  // back stores cannot hold it off and a shortage frees chunks before a
  // store has to wait for them.
  assign first_ok  = chk_first_op & (~rb_valid | rb_head_ahead != '0) & ~close_op & start_ok;
  assign sel_chk   = chk_trim_op | chk_next_op | first_ok;
  assign sel_read  = ~chk_trim_op & ~chk_next_op & read_op;
  assign sel_close = ~chk_trim_op & ~chk_next_op & ~read_op & close_op;
  assign load      = advance & (sel_chk | sel_read | sel_close);

  // Close beside a middle beat. M takes that beat's context from the working
  // register, so the C1 read is free for the closing QP. The store's own QP
  // is left to its own rules, and one pool entry beyond the store's two and
  // the descriptors already on their way must be free.
  assign side_ok   = close_valid & ~close_drop & chk_next_op & ~chk_last & (QP_W'(close_qp) != adm_qp) &
                     pool_free >= 9'd3 + {6'b0, enq_count} + {8'b0, c2_side_valid} + {8'b0, m_side_valid};
  assign side_take = advance & side_ok;

  assign chk_ready = clock_on & (chk_skip | (advance & sel_chk));
  assign rb_pop    = (advance & sel_read) | reject_take;

  always_comb begin
    c1_op               = '0;
    c1_op.first         = chk_first;
    c1_op.last          = chk_last;
    c1_op.close         = chk_close;
    c1_op.fence         = chk_fence;
    c1_op.lane_start    = chk_lane_start;
    c1_op.lane_end_full = chk_lane_end == 5'd31;
    c1_op.bytes         = chk_bytes;
    c1_op.page          = chk_page;
    c1_op.offset        = chk_offset;
    c1_op.raddr         = chk_raddr;
    c1_op.rkey          = chk_rkey;
    if (sel_chk) begin
      c1_op.kind = chk_trim ? OP_TRIM : OP_BEAT;
      c1_op.qp   = chk_trim ? adm_qp : chk_qp;
    end else if (sel_read) begin
      c1_op.kind = OP_READ;
      c1_op.qp   = rb_head_qp;
    end else begin
      c1_op.kind = OP_CLOSE;
      c1_op.qp   = QP_W'(close_qp);
    end
  end

  assign c1_payload = sel_read ? {{(DATA_W-DESC_W){1'b0}}, rb_head} : chk_data;

  // Store being admitted
  always_comb begin
    adm_active_next = adm_active;
    if (chk_valid && chk_ready) begin
      if (chk_first_op) begin
        adm_active_next = ~chk_last;
      end else if ((chk_next_op && chk_last) || chk_trim_op) begin
        adm_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adm_active <= 1'b0;
    end else begin
      adm_active <= adm_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_valid && chk_ready && chk_first_op) begin
      adm_qp <= chk_qp;
    end
  end

  // ---------------------------------------------------------------------------
  // Context macros
  // ---------------------------------------------------------------------------

  logic [NUM_QP-1:0]  loc;
  logic [NUM_QP-1:0]  open_flags;
  logic               working_valid;
  logic [QP_W-1:0]    working_qp;
  context_t           working;
  logic               wb_now;
  logic               read_active;
  logic [QP_W-1:0]    read_qp;
  logic               read_copy;
  logic               write_active;
  logic               write_copy;
  logic               c2_loc;
  logic [QP_W-1:0]    c2_read_qp;
  logic [255:0]       context_read [GROUPS][2];

  assign c1_loc   = qp_in_range(c1_op.qp) ? loc[qp_index(c1_op.qp)] : 1'b0;
  assign side_loc = qp_in_range(QP_W'(close_qp)) ? loc[close_qp] : 1'b0;
  assign c1_open  = qp_in_range(c1_op.qp) ? open_flags[qp_index(c1_op.qp)] : 1'b0;

  assign wb_now = m_valid & working_valid & (m_op.qp != working_qp);

  // A switch reads the new QP from the copy that loc names and writes the
  // old one back into the other copy in the same cycle. A held C2 op reads
  // again, since the macro output lasts one cycle.
  always_comb begin
    if (advance) begin
      read_active = load & (c1_op.kind != OP_TRIM);
      read_qp     = side_ok ? QP_W'(close_qp) : c1_op.qp;
      read_copy   = side_ok ? side_loc : c1_loc;
    end else begin
      read_active = c2_valid & (c2_op.kind != OP_TRIM);
      read_qp     = c2_read_qp;
      read_copy   = c2_loc;
    end
  end

  assign write_active = advance & wb_now;
  assign write_copy   = (read_active && group_of(read_qp) == group_of(working_qp)) ? ~read_copy : 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar c = 0; c < 2; c++) begin : g_copy
      logic macro_read;
      logic macro_write;

      assign macro_read  = read_active & group_of(read_qp) == GROUP_W'(g) & read_copy == c[0];
      assign macro_write = write_active & group_of(working_qp) == GROUP_W'(g) & write_copy == c[0];

      sram_64x256 u_context (
        .clk          (clk),
        .enable       (macro_read | macro_write),
        .write_enable (macro_write),
        .addr         (macro_write ? working_qp[5:0] : read_qp[5:0]),
        .write_data   ({{(256-CTX_W){1'b0}}, working}),
        .read_data    (context_read[g][c])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loc <= '0;
    end else if (write_active && qp_in_range(working_qp)) begin
      loc[qp_index(working_qp)] <= write_copy;
    end
  end

  // ---------------------------------------------------------------------------
  // C2: context read in flight, forwarding chosen
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0]  c2_payload;
  logic               c2_open;
  logic               c2_clk;
  logic [QP_W-1:0]    next_working_qp;
  logic               next_working_valid;
  logic               c2_sel_work;
  logic               c2_sel_wb1;
  logic               c2_sel_wb2;
  logic               wb1_valid;
  logic [QP_W-1:0]    wb1_qp;
  context_t           wb1_ctx;
  context_t           wb2_ctx;
  logic [255:0]       c2_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid      <= 1'b0;
      c2_side_valid <= 1'b0;
    end else if (advance) begin
      c2_valid      <= load;
      c2_side_valid <= side_take;
    end
  end

  // A side close at M clears its open flag at this edge, which an op of the
  // same QP entering C2 has not seen.
  always_ff @(posedge clk) begin
    if (advance && load) begin
      c2_op      <= c1_op;
      c2_loc     <= side_ok ? side_loc : c1_loc;
      c2_open    <= c1_open & ~(m_fire & m_side_valid & m_side_qp == c1_op.qp);
      c2_side_qp <= QP_W'(close_qp);
    end
  end

  clock_gate u_c2_gate (
    .clk         (clk),
    .enable      ((advance & load) | rst),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_payload <= c1_payload;
  end

  // Writes that the C2 read could not see: the working register, the
  // write-back at this edge and the one at the edge of the read.
  assign next_working_qp    = m_valid ? m_op.qp : working_qp;
  assign next_working_valid = m_valid | working_valid;
  assign c2_sel_work        = next_working_valid & (c2_op.qp == next_working_qp);
  assign c2_read_qp         = c2_side_valid ? c2_side_qp : c2_op.qp;
  assign c2_sel_wb1         = wb_now & (working_qp == c2_read_qp);
  assign c2_sel_wb2         = wb1_valid & (wb1_qp == c2_read_qp);

  assign c2_read = context_read[group_of(c2_read_qp)][c2_loc];

  // ---------------------------------------------------------------------------
  // M: merge and close decision
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0] m_payload;
  logic              m_open;
  logic              m_sel_work;
  logic              m_sel_wb1;
  logic              m_sel_wb2;
  context_t          m_memory;
  logic              m_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid      <= 1'b0;
      m_side_valid <= 1'b0;
    end else if (advance) begin
      m_valid      <= c2_valid;
      m_side_valid <= c2_valid & c2_side_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c2_valid) begin
      m_op       <= c2_op;
      m_side_qp  <= c2_side_qp;
      m_open     <= c2_open;
      m_sel_work <= c2_sel_work;
      m_sel_wb1  <= c2_sel_wb1;
      m_sel_wb2  <= c2_sel_wb2;
    end
  end

  clock_gate u_m_gate (
    .clk         (clk),
    .enable      ((advance & c2_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_payload <= c2_payload;
    m_memory  <= context_t'(c2_read[CTX_W-1:0]);
  end

  logic                   held_valid;
  logic [LANE_W-1:0]      held_lane;
  logic [RADDR_W-1:0]     held_raddr;
  logic [RKEY_W-1:0]      held_rkey;
  logic [LEN_W-1:0]       held_length;
  logic                   held_fence;
  logic [CHUNK_W-1:0]     held_first_chunk;
  logic [DESC_W-1:0]      held_desc;
  logic                   st_appended;
  logic [7:0]             st_beats;
  logic [LEN_W-1:0]       st_length;
  logic [CHUNK_W-1:0]     st_chunk;
  logic [OFFSET_W:0]      st_next_offset;
  logic                   st_end_full;
  logic [CHUNKS-1:0]      st_alloc_mask;

  context_t               read_ctx;
  context_t               ctx;
  logic                   side_open;
  context_t               next_ctx;
  logic                   m_beat;
  logic                   appendable;
  logic                   start_new;
  logic                   close_old;
  logic [7:0]             beat_index;
  logic                   need_chunk;
  logic [CHUNK_W-1:0]     beat_chunk;
  logic                   close_new;
  logic                   hold_new;
  logic                   push0;
  logic                   push1;
  logic [DESC_W-1:0]      push0_desc;
  logic [DESC_W-1:0]      push1_desc;
  logic [DESC_W-1:0]      read_desc;
  logic [DESC_W-1:0]      trimmed_desc;
  logic [2:0]             push_room;

  // The read context serves the op at M, or the side close beside a beat
  // that takes the working register.
  always_comb begin
    if (m_sel_wb1) begin
      read_ctx = wb1_ctx;
    end else if (m_sel_wb2) begin
      read_ctx = wb2_ctx;
    end else begin
      read_ctx      = m_memory;
      read_ctx.open = m_open;
    end
  end

  assign ctx       = m_sel_work ? working : read_ctx;
  assign side_open = qp_in_range(m_side_qp) ? open_flags[qp_index(m_side_qp)] : 1'b0;

  always_comb begin
    read_desc = m_payload[DESC_W-1:0];
    read_desc[DESC_TYPE_LSB +: 2]  = TYPE_READ;
    read_desc[DESC_TAG_LSB +: TAG_W] = '0;
    read_desc[DESC_W-1:DESC_LANE_LSB] = '0;
  end

  always_comb begin
    trimmed_desc = held_desc;
    trimmed_desc[DESC_LEN_LSB +: LEN_W] = st_length;
  end

  assign m_beat     = m_op.kind == OP_BEAT;
  assign appendable = ctx.open & ctx.end_full & (m_op.lane_start == '0) & (m_op.page == ctx.page) &
                      ({1'b0, m_op.offset} == ctx.next_offset) & ~m_op.fence;
  assign start_new  = m_op.first ? ~appendable : ~ctx.open;
  assign close_old  = m_op.first & ctx.open & ~appendable;
  assign beat_index = start_new ? 8'd0 : ctx.beats;
  assign need_chunk = beat_index[BEAT_W-1:0] == '0;
  assign beat_chunk = need_chunk ? chunk_alloc_id : ctx.cur_chunk;
  assign close_new  = m_op.last & (beat_index == 8'(MAX_BEATS - 1) | m_op.close);
  assign hold_new   = ~m_op.last & (beat_index == 8'(MAX_BEATS - 1));

  always_comb begin
    next_ctx   = ctx;
    push0      = 1'b0;
    push1      = 1'b0;
    push0_desc = write_desc(ctx, m_op.qp);
    push1_desc = read_desc;
    push_room  = 3'd0;
    case (m_op.kind)
      OP_BEAT: begin
        next_ctx.open        = ~(close_new | hold_new);
        next_ctx.beats       = beat_index + 8'd1;
        next_ctx.length      = (start_new ? '0 : ctx.length) + {{(LEN_W-6){1'b0}}, m_op.bytes};
        next_ctx.cur_chunk   = beat_chunk;
        next_ctx.page        = m_op.page;
        next_ctx.next_offset = {1'b0, m_op.offset} + 20'd1;
        next_ctx.end_full    = m_op.lane_end_full;
        if (start_new) begin
          next_ctx.lane        = m_op.lane_start;
          next_ctx.raddr       = m_op.raddr;
          next_ctx.rkey        = m_op.rkey;
          next_ctx.fence       = m_op.first & m_op.fence;
          next_ctx.first_chunk = chunk_alloc_id;
        end
        // A write held inside the store goes ahead of the one that the
        // store's close ends.
        push0      = close_old | (m_op.last & held_valid);
        push0_desc = close_old ? write_desc(ctx, m_op.qp) : held_desc;
        push1      = close_new;
        push1_desc = write_desc(next_ctx, m_op.qp);
        push_room  = (m_op.first | m_op.last) ? 3'd2 : 3'd0;
      end
      OP_TRIM: begin
        if (held_valid) begin
          next_ctx.open = 1'b0;
          push0         = st_appended;
          push0_desc    = trimmed_desc;
        end else if (st_appended) begin
          next_ctx.beats       = st_beats;
          next_ctx.length      = st_length;
          next_ctx.cur_chunk   = st_chunk;
          next_ctx.next_offset = st_next_offset;
          next_ctx.end_full    = st_end_full;
        end else begin
          next_ctx.open = 1'b0;
        end
        push_room = 3'd1;
      end
      OP_READ: begin
        next_ctx.open = 1'b0;
        push0         = ctx.open;
        push1         = 1'b1;
        push_room     = 3'd2;
      end
      default: begin
        next_ctx.open = 1'b0;
        push0         = ctx.open;
        push_room     = 3'd1;
      end
    endcase

    // A middle beat pushes nothing, so a side close takes slot 0
    if (m_side_valid) begin
      push0      = side_open;
      push0_desc = write_desc(read_ctx, m_side_qp);
      push_room  = 3'd1;
    end
  end

  // Every input of the completion test is a register
  assign m_complete = ({1'b0, enq_count} + {1'b0, push_room} <= 4'd4) &
                      (~m_beat | (bb_wr_ready & chunk_alloc_ok)) &
                      (m_op.kind != OP_TRIM | bb_wr_ready);
  assign m_fire     = m_valid & m_complete;

  // ---------------------------------------------------------------------------
  // Working register and write-backs
  // ---------------------------------------------------------------------------

  logic working_clk;
  logic wb1_clk;
  logic wb2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      working_valid <= 1'b0;
      wb1_valid     <= 1'b0;
    end else begin
      if (m_fire) begin
        working_valid <= 1'b1;
        working_qp    <= m_op.qp;
      end
      if (advance) begin
        wb1_valid <= wb_now;
      end
    end
  end

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (m_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= next_ctx;
  end

  clock_gate u_wb1_gate (
    .clk         (clk),
    .enable      ((advance & wb_now) | rst),
    .test_enable (scan_en),
    .gated_clk   (wb1_clk)
  );

  always_ff @(posedge wb1_clk) begin
    wb1_qp  <= working_qp;
    wb1_ctx <= working;
  end

  clock_gate u_wb2_gate (
    .clk         (clk),
    .enable      ((advance & wb1_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (wb2_clk)
  );

  always_ff @(posedge wb2_clk) begin
    wb2_ctx <= wb1_ctx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_flags <= '0;
    end else if (m_fire) begin
      if (qp_in_range(m_op.qp)) begin
        open_flags[qp_index(m_op.qp)] <= next_ctx.open;
      end
      if (m_side_valid && qp_in_range(m_side_qp)) begin
        open_flags[qp_index(m_side_qp)] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store state for trims
  // ---------------------------------------------------------------------------

  logic held_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (m_fire && m_beat && hold_new) begin
      held_valid <= 1'b1;
    end else if (m_fire && ((m_beat && m_op.last) || m_op.kind == OP_TRIM)) begin
      held_valid <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((m_fire & m_beat & hold_new) | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lane        <= next_ctx.lane;
    held_raddr       <= next_ctx.raddr;
    held_rkey        <= next_ctx.rkey;
    held_length      <= next_ctx.length;
    held_fence       <= next_ctx.fence;
    held_first_chunk <= next_ctx.first_chunk;
  end

  // The store's QP is still the one in M when the held write is queued
  assign held_desc = make_desc(held_fence, m_op.qp, held_first_chunk, held_length, held_raddr, held_rkey, held_lane);

  always_ff @(posedge clk) begin
    if (m_fire && m_beat) begin
      if (m_op.first) begin
        st_appended    <= ~start_new;
        st_beats       <= ctx.beats;
        st_length      <= ctx.length;
        st_chunk       <= ctx.cur_chunk;
        st_next_offset <= ctx.next_offset;
        st_end_full    <= ctx.end_full;
        st_alloc_mask  <= need_chunk ? (CHUNKS'(1) << chunk_alloc_id) : '0;
      end else if (need_chunk) begin
        st_alloc_mask  <= st_alloc_mask | (CHUNKS'(1) << chunk_alloc_id);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer writes and chunks
  // ---------------------------------------------------------------------------

  logic bb_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bb_wr_valid     <= 1'b0;
      conv_free_valid <= 1'b0;
      alloc_last      <= 1'b0;
    end else begin
      if (m_fire && m_beat) begin
        bb_wr_valid <= 1'b1;
      end else if (bb_wr_ready) begin
        bb_wr_valid <= 1'b0;
      end
      conv_free_valid <= m_fire & m_op.kind == OP_TRIM;
      alloc_last      <= chunk_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (m_fire && m_beat) begin
      bb_wr_chunk <= beat_chunk;
      bb_wr_beat  <= beat_index[BEAT_W-1:0];
    end
    if (m_fire && m_op.kind == OP_TRIM) begin
      conv_free_mask <= st_alloc_mask;
    end
  end

  clock_gate u_bb_gate (
    .clk         (clk),
    .enable      ((m_fire & m_beat) | rst),
    .test_enable (scan_en),
    .gated_clk   (bb_clk)
  );

  always_ff @(posedge bb_clk) begin
    bb_wr_data <= m_payload;
  end

  assign chunk_alloc      = m_fire & m_beat & need_chunk;
  assign chunk_link_valid = m_fire & m_beat & need_chunk & ~start_new;
  assign chunk_link_from  = ctx.cur_chunk;
  assign chunk_link_to    = chunk_alloc_id;

  // ---------------------------------------------------------------------------
  // Descriptor FIFO to the pending queue
  // ---------------------------------------------------------------------------

  localparam int ENTRY_W = DESC_W - 3 - (TAG_W - CHUNK_W);

  logic [DESC_W-1:0] enq_entry [4];
  logic [1:0]        enq_wr_ptr;
  logic [1:0]        enq_rd_ptr;
  logic [1:0]        push_count;
  logic              enq_pop;
  logic [DESC_W-1:0] slot0_desc;

  assign push_count = m_fire ? ({1'b0, push0} + {1'b0, push1}) : 2'd0;
  assign slot0_desc = push0 ? push0_desc : push1_desc;
  assign enq_valid  = enq_count != 3'd0;
  assign enq_desc   = enq_entry[enq_rd_ptr];
  assign enq_pop    = enq_valid & enq_ready;

  for (genvar i = 0; i < 4; i++) begin : g_enq
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first  = push_count != 2'd0 && enq_wr_ptr == 2'(i);
    assign write_second = push_count == 2'd2 && enq_wr_ptr + 2'd1 == 2'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] entry;
    logic [DESC_W-1:0]  desc;

    // Bits 127:125 and the tag bits above the chunk number are 0 in every
    // descriptor and are not stored
    assign desc = write_first ? slot0_desc : push1_desc;

    always_ff @(posedge entry_clk) begin
      entry <= {desc[DESC_W-4:DESC_TAG_LSB+TAG_W], desc[DESC_TAG_LSB+CHUNK_W-1:0]};
    end

    assign enq_entry[i] = {3'b000, entry[ENTRY_W-1:DESC_TAG_LSB+CHUNK_W], {(TAG_W-CHUNK_W){1'b0}}, entry[DESC_TAG_LSB+CHUNK_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_wr_ptr <= 2'd0;
      enq_rd_ptr <= 2'd0;
      enq_count  <= 3'd0;
    end else begin
      enq_wr_ptr <= enq_wr_ptr + push_count;
      enq_rd_ptr <= enq_rd_ptr + {1'b0, enq_pop};
      enq_count  <= enq_count + {1'b0, push_count} - {2'b0, enq_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Idle and shortage closes
  // ---------------------------------------------------------------------------

  logic [STAMP_W-1:0]  now;
  logic [STAMP_W-1:0]  stamp [NUM_QP];
  logic [QP_IDX_W-1:0] scan_ptr;
  logic                scan_valid;
  logic [QP_IDX_W-1:0] scan_qp;
  logic                scan_open;
  logic [STAMP_W-1:0]  scan_stamp;
  logic                scan_touched;
  logic                scan_hold;
  logic [NUM_QP-1:0]   closing;
  logic [STAMP_W-1:0]  idle_cycles;
  logic                idle_hit;
  logic                idle_load;
  logic                shortage;
  logic                any_open;
  logic                store_fire;

  assign store_fire = m_fire & m_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + STAMP_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (store_fire && qp_in_range(m_op.qp)) begin
      stamp[qp_index(m_op.qp)] <= now;
    end
  end

  // Idle scan, one QP per cycle; the look-up is registered before the
  // compare. The scan stays on an idle QP until its close can be loaded, so
  // that a busy close slot delays an idle close instead of losing it for a
  // whole turn. An op on the QP at M, in the look-up cycle or after it,
  // cancels the hit, because the held look-up is not read again.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_ptr   <= '0;
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= 1'b1;
      if (!scan_hold) begin
        scan_ptr <= (scan_ptr == QP_IDX_W'(NUM_QP - 1)) ? '0 : scan_ptr + QP_IDX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_hold) begin
      scan_qp      <= scan_ptr;
      scan_open    <= qp_in_range(QP_W'(scan_ptr)) ? open_flags[scan_ptr] : 1'b0;
      scan_stamp   <= qp_in_range(QP_W'(scan_ptr)) ? stamp[scan_ptr] : '0;
      scan_touched <= m_fire & (m_op.qp == QP_W'(scan_ptr) | m_side_valid & m_side_qp == QP_W'(scan_ptr));
    end
  end

  assign idle_cycles = now - scan_stamp;
  assign idle_hit    = scan_valid & scan_open & ~scan_touched &
                       (qp_in_range(QP_W'(scan_qp)) ? ~closing[scan_qp] : 1'b0) &
                       idle_cycles >= {1'b0, idle_timeout} &
                       ~(m_fire & (m_op.qp == QP_W'(scan_qp) | m_side_valid & m_side_qp == QP_W'(scan_qp)));

  // Shortage pick: the lowest open QP without a close on its way, by a
  // log-depth prefix OR and an OR-tree encode, registered.
  logic [NUM_QP-1:0]   short_request;
  logic [NUM_QP-1:0]   short_lower;
  logic [NUM_QP-1:0]   short_pick;
  logic [QP_IDX_W-1:0] short_index;
  logic                short_found;
  logic [QP_IDX_W-1:0] short_qp;
  logic                short_hit;
  logic                close_load;

  assign short_request = open_flags & ~closing;

  always_comb begin
    short_lower = short_request << 1;
    for (int span = 1; span < NUM_QP; span = span * 2) begin
      short_lower = short_lower | short_lower << span;
    end
  end

  assign short_pick = short_request & ~short_lower;

  always_comb begin
    short_index = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      short_index = short_index | ({QP_IDX_W{short_pick[q]}} & QP_IDX_W'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      short_found <= 1'b0;
    end else begin
      short_found <= |short_request;
    end
  end

  always_ff @(posedge clk) begin
    short_qp <= short_index;
  end

  // A shortage close takes the slot from a pending idle close, which the
  // scan loads again on a later turn.
  assign short_hit  = shortage & short_found & (qp_in_range(QP_W'(short_qp)) ? ~closing[short_qp] : 1'b0);
  assign idle_load  = idle_hit & ~close_valid & ~short_hit;
  assign close_load = (short_hit & ~(close_valid & close_urgent)) | idle_load;
  assign scan_hold  = idle_hit & ~idle_load;

  // A QP stays masked from the pick from its close load until its next op
  // fires at M, after which open_flags is current again. An idle close that
  // is replaced before it is taken unmasks its QP at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        if ((close_load && QP_IDX_W'(q) == (short_hit ? short_qp : scan_qp)) ||
            (advance && (sel_close || side_take) && QP_IDX_W'(q) == close_qp)) begin
          closing[q] <= 1'b1;
        end else if ((m_fire && (m_op.qp == QP_W'(q) || m_side_valid && m_side_qp == QP_W'(q))) ||
                     (close_load && close_valid && QP_IDX_W'(q) == close_qp)) begin
          closing[q] <= 1'b0;
        end
      end
    end
  end

  // An idle close is dropped while a store beat of its QP is in C2 or at M,
  // since that beat merges ahead of the close and makes the write busy
  // again; a shortage close stands. A load wins over the drop, since it only
  // meets a valid slot when it replaces an idle close. C1 does not take a
  // close in a cycle of its drop.
  assign close_drop = ~close_urgent &
                      ((c2_valid & c2_op.kind == OP_BEAT & c2_op.qp == QP_W'(close_qp)) |
                       (m_valid & m_beat & m_op.qp == QP_W'(close_qp)));

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else if (close_load) begin
      close_valid <= 1'b1;
    end else if ((advance && (sel_close || side_take)) || close_drop) begin
      close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_load) begin
      close_qp     <= short_hit ? short_qp : scan_qp;
      close_urgent <= short_hit;
    end
  end

  // Closes start at a watermark above the admission reserve of a full
  // write, so that chunks come back before a store has to wait for them.
  // With SHORTAGE_WAIT (the NUM_QP 96 derivative, whose one-chunk open
  // writes can hold the free count under the watermark for good) a shortage
  // also needs a first beat at C1 that waits for its chunks.
  localparam int SHORTAGE_MARK = MAX_BEATS / CHUNK_BEATS + CHUNK_SPARE + SHORTAGE_MARGIN;

  logic chunk_wait;

  assign chunk_wait = chk_first_op & chunk_free_count < chunks_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      shortage <= 1'b0;
      any_open <= 1'b0;
    end else begin
      shortage <= chunk_free_count < CHUNK_COUNT_W'(SHORTAGE_MARK) & (SHORTAGE_WAIT ? chunk_wait : 1'b1);
      any_open <= |open_flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign beat_active = c2_valid | m_valid | bb_wr_valid | conv_free_valid;
  assign active      = beat_active | enq_valid | rb_valid | reject_valid | close_valid | any_open | held_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(m_valid && m_side_valid && !(m_sel_work && m_beat && !m_op.first && !m_op.last && m_side_qp != m_op.qp)))
        else $error("converter: side close beside an op that needs the context read");
      assert (!(m_valid && m_side_valid && qp_in_range(m_side_qp) && !closing[qp_index(m_side_qp)]))
        else $error("converter: side close of a QP without its closing mask");
    end
  end

endmodule
