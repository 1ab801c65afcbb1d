// ---------------------------------------------------------------------------
// ingress_stall_probe.sv    Ingress stall causes by internal state
// ---------------------------------------------------------------------------

module ingress_stall_probe (
  input logic       pcie_clk,
  input logic       core_clk,
  input logic       pcie_rst,
  input logic       core_rst,
  input logic       window,

  // Ingress port and FIFO read side
  input logic       ingress_valid,
  input logic       ingress_ready,
  input logic       in_valid,
  input logic       in_ready,

  // Region check
  input logic       rc_clock_on,
  input logic       s2_valid,
  input logic       s2_advance,
  input logic       to_chk,
  input logic       skid_valid,
  input logic       to_cfg,
  input logic       cfg_valid,
  input logic       cfg_ready,
  input logic       may_fault,
  input logic       fault_valid,
  input logic       chk_valid,
  input logic       chk_ready,
  input logic       chk_last,

  // Converter
  input logic       cv_clock_on,
  input logic       chk_first_op,
  input logic       chk_next_op,
  input logic       chk_trim_op,
  input logic       advance,
  input logic       m_valid,
  input logic       m_complete,
  input logic       m_beat,
  input logic [2:0] enq_count,
  input logic [2:0] push_room,
  input logic       bb_wr_ready,
  input logic       chunk_alloc_ok,
  input logic       rb_valid,
  input logic       rb_reject,
  input logic [2:0] rb_head_ahead,
  input logic       close_op,
  input logic       close_urgent,
  input logic       start_ok,
  input logic [6:0] chunk_free_count,
  input logic [6:0] chunks_needed,
  input logic [6:0] chunk_reserve,
  input logic [5:0] open_writes,
  input logic       store_taken,
  input logic       sel_read,
  input logic       sel_close,
  input logic       side_take,
  input logic       skid_load,

  // Chunks and closed writes
  input logic [63:0]  free_map,
  input logic         chunk_link_valid,
  input logic [5:0]   chunk_link_from,
  input logic [5:0]   chunk_link_to,
  input logic         enq_valid,
  input logic         enq_ready,
  input logic [127:0] enq_desc,

  // Egress port
  input logic         egress_valid,
  input logic         egress_ready,
  input logic         egress_first
);

  // =========================================================================
  // Causes
  // =========================================================================

  typedef enum int {
    CAUSE_CHUNKS,
    CAUSE_POOL,
    CAUSE_CLOSE_SHORTAGE,
    CAUSE_CLOSE_IDLE,
    CAUSE_READ,
    CAUSE_REJECT,
    CAUSE_HOLD_DESCRIPTORS,
    CAUSE_HOLD_BEAT_BUFFER,
    CAUSE_HOLD_CHUNK_OFFER,
    CAUSE_CONFIG,
    CAUSE_FAULT_RECORD,
    CAUSE_CLOCK_WAKE,
    CAUSE_OTHER,
    CAUSE_COUNT
  } cause_t;

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_CHUNKS:           return "first beat waits for free chunks";
      CAUSE_POOL:             return "first beat waits for 2 pool entries";
      CAUSE_CLOSE_SHORTAGE:   return "shortage close in the close slot";
      CAUSE_CLOSE_IDLE:       return "idle close in the close slot";
      CAUSE_READ:             return "read taken at a store boundary";
      CAUSE_REJECT:           return "rejected read at a store boundary";
      CAUSE_HOLD_DESCRIPTORS: return "M hold, descriptor FIFO full";
      CAUSE_HOLD_BEAT_BUFFER: return "M hold, beat buffer write busy";
      CAUSE_HOLD_CHUNK_OFFER: return "M hold, no chunk offered";
      CAUSE_CONFIG:           return "configuration port busy";
      CAUSE_FAULT_RECORD:     return "fault record port busy";
      CAUSE_CLOCK_WAKE:       return "clock gate wake";
      default:                return "other";
    endcase
  endfunction

  cause_t skid_cause = CAUSE_OTHER;

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic cause_t hold_cause();
    if (m_beat && !chunk_alloc_ok)
      return CAUSE_HOLD_CHUNK_OFFER;
    if (!bb_wr_ready)
      return CAUSE_HOLD_BEAT_BUFFER;
    if ({1'b0, enq_count} + {1'b0, push_room} > 4'd4)
      return CAUSE_HOLD_DESCRIPTORS;
    return CAUSE_OTHER;
  endfunction

  // A first beat is held by the first rule that stops it, in the order in
  // which the converter applies them.
  function automatic cause_t converter_cause();
    if (!cv_clock_on)
      return CAUSE_CLOCK_WAKE;
    if (chk_first_op) begin
      if (chunk_free_count < chunks_needed)
        return CAUSE_CHUNKS;
      if (!start_ok)
        return CAUSE_POOL;
      if (rb_valid && rb_head_ahead == 3'd0)
        return rb_reject ? CAUSE_REJECT : CAUSE_READ;
      if (close_op)
        return close_urgent ? CAUSE_CLOSE_SHORTAGE : CAUSE_CLOSE_IDLE;
    end
    if ((chk_first_op || chk_next_op || chk_trim_op) && m_valid && !m_complete)
      return hold_cause();
    return CAUSE_OTHER;
  endfunction

  function automatic cause_t core_cause();
    if (!rc_clock_on)
      return CAUSE_CLOCK_WAKE;
    if (s2_valid && !s2_advance) begin
      if (to_chk && skid_valid)
        return (chk_valid && !chk_ready) ? converter_cause() : skid_cause;
      if (to_cfg && cfg_valid && !cfg_ready)
        return CAUSE_CONFIG;
      if (may_fault && fault_valid)
        return CAUSE_FAULT_RECORD;
    end
    return CAUSE_OTHER;
  endfunction

  // =========================================================================
  // Core side: cycles with a beat in the FIFO that is not read
  // =========================================================================

  longint core_cycles     = 0;
  longint core_reads      = 0;
  longint core_empty      = 0;
  longint core_lost [CAUSE_COUNT] = '{default: 0};
  cause_t last_cause      = CAUSE_OTHER;

  // Ops taken in place of a beat
  longint stores_taken    = 0;
  longint reads_taken     = 0;
  longint closes_shortage = 0;
  longint closes_idle     = 0;
  longint closes_beside   = 0;

  // Chunks held by open writes and by closed ones
  logic [5:0]  chain [64];
  logic [63:0] closed               = '0;
  longint      held_open_sum        = 0;
  longint      held_closed_sum      = 0;
  longint      wait_held_open_sum   = 0;
  longint      wait_held_closed_sum = 0;

  // Egress while closed writes hold chunks
  longint egress_beats        = 0;
  longint egress_ops          = 0;
  longint egress_idle_backlog = 0;

  // Chunk waits, with the free count seen in each waiting cycle
  longint wait_cycles    = 0;
  longint wait_free_sum  = 0;
  longint wait_open_sum  = 0;
  int     wait_margin [$];
  bit     wait_store     = 1'b0;
  int     store_beats    = 0;
  bit     store_counting = 1'b0;
  longint wait_stores    = 0;
  longint wait_avoidable = 0;

  always @(posedge core_clk) begin
    cause_t cause;
    int     held_open;
    int     held_closed;

    // A beat parked in the skid register costs its FIFO read one cycle
    // later, on the restart, so that cycle is charged to the stall itself.
    if (skid_load && chk_valid && !chk_ready)
      skid_cause = converter_cause();

    held_open   = $countones(~free_map & ~closed);
    held_closed = $countones(~free_map & closed);

    if (!core_rst && window) begin
      core_cycles++;
      held_open_sum   += held_open;
      held_closed_sum += held_closed;
      if (advance && sel_close && close_urgent)
        closes_shortage++;
      if (advance && sel_close && !close_urgent)
        closes_idle++;
      if (side_take && close_urgent)
        closes_shortage++;
      if (side_take && !close_urgent)
        closes_idle++;
      if (side_take)
        closes_beside++;
      if (advance && sel_read)
        reads_taken++;
      if (store_taken)
        stores_taken++;
      if (egress_valid && egress_ready) begin
        egress_beats++;
        if (egress_first)
          egress_ops++;
      end else if (held_closed > 0) begin
        egress_idle_backlog++;
      end
      if (in_valid && in_ready)
        core_reads++;
      else if (!in_valid)
        core_empty++;
      else begin
        cause = core_cause();
        core_lost[cause]++;
        last_cause = cause;
      end

      // Free count net of the beats in flight, against what the waiting
      // store would need by its own size (known once its last beat passes)
      if (chk_valid && !chk_ready && chk_first_op && chunk_free_count < chunks_needed) begin
        wait_cycles++;
        wait_free_sum += chunk_free_count;
        wait_open_sum += open_writes;
        wait_held_open_sum   += held_open;
        wait_held_closed_sum += held_closed;
        wait_margin.push_back(int'(chunk_free_count) - int'(chunks_needed - chunk_reserve));
        wait_store = 1'b1;
      end
    end

    if (!core_rst && store_taken) begin
      store_counting = 1'b1;
      store_beats    = 0;
    end
    if (!core_rst && store_counting && chk_valid && chk_ready) begin
      store_beats++;
      if (chk_last) begin
        store_counting = 1'b0;
        if (wait_store) begin
          int need;
          need = (store_beats + 7) / 8 + 2;
          wait_stores++;
          foreach (wait_margin[i])
            if (wait_margin[i] >= need)
              wait_avoidable++;
        end
        wait_margin.delete();
        wait_store = 1'b0;
      end
    end

    if (chunk_link_valid)
      chain[chunk_link_from] = chunk_link_to;
    closed = closed & ~free_map;
    if (enq_valid && enq_ready && enq_desc[1:0] == 2'd1) begin
      int chunk;
      int beats;
      chunk = int'(enq_desc[16:11]);
      beats = (int'(enq_desc[124:120]) + int'(enq_desc[31:19]) + 31) / 32;
      for (int k = 0; k < (beats + 7) / 8; k++) begin
        closed[chunk] = 1'b1;
        chunk = int'(chain[chunk]);
      end
    end
  end

  // =========================================================================
  // pcie side: stall cycles, each charged to the last core-side loss
  // =========================================================================

  longint pcie_cycles = 0;
  longint pcie_beats  = 0;
  longint pcie_stalls = 0;
  longint pcie_stall [CAUSE_COUNT] = '{default: 0};

  always @(posedge pcie_clk) begin
    if (!pcie_rst && !core_rst && window) begin
      pcie_cycles++;
      if (ingress_valid && ingress_ready)
        pcie_beats++;
      if (ingress_valid && !ingress_ready) begin
        pcie_stalls++;
        pcie_stall[last_cause]++;
      end
    end
  end

  // =========================================================================
  // Report
  // =========================================================================

  final begin
    longint lost_sum;
    longint stall_sum;
    lost_sum  = 0;
    stall_sum = 0;
    foreach (core_lost[i])
      lost_sum += core_lost[i];
    foreach (pcie_stall[i])
      stall_sum += pcie_stall[i];
    if (pcie_cycles == 0 || core_cycles == 0)
      $error("ingress_stall_probe: the load window never opened");
    if (lost_sum != core_cycles - core_reads - core_empty || stall_sum != pcie_stalls)
      $error("ingress_stall_probe: causes do not add up to the totals");

    $display("PROBE window: pcie_clk cycles %0d, beats %0d, stall cycles %0d", pcie_cycles, pcie_beats, pcie_stalls);
    $display("PROBE window: core_clk cycles %0d, FIFO reads %0d, FIFO empty %0d, lost %0d",
             core_cycles, core_reads, core_empty, core_cycles - core_reads - core_empty);
    $display("PROBE %s %12s %12s", padded("cause", 40), "pcie stalls", "core lost");
    for (int i = 0; i < CAUSE_COUNT; i++)
      $display("PROBE %s %12d %12d", padded(cause_name(i), 40), pcie_stall[i], core_lost[i]);
    $display("PROBE chunk waits: %0d core cycles over %0d stores, mean free %0.1f, mean open writes %0.1f",
             wait_cycles, wait_stores, wait_cycles ? real'(wait_free_sum) / real'(wait_cycles) : 0.0,
             wait_cycles ? real'(wait_open_sum) / real'(wait_cycles) : 0.0);
    $display("PROBE ops taken: %0d first beats, %0d reads, %0d shortage closes, %0d idle closes, %0d of the closes beside a beat",
             stores_taken, reads_taken, closes_shortage, closes_idle, closes_beside);
    $display("PROBE chunks held, mean over the window: %0.1f by open writes, %0.1f by closed writes",
             core_cycles ? real'(held_open_sum) / real'(core_cycles) : 0.0,
             core_cycles ? real'(held_closed_sum) / real'(core_cycles) : 0.0);
    $display("PROBE chunks held, mean over chunk waits: %0.1f by open writes, %0.1f by closed writes",
             wait_cycles ? real'(wait_held_open_sum) / real'(wait_cycles) : 0.0,
             wait_cycles ? real'(wait_held_closed_sum) / real'(wait_cycles) : 0.0);
    $display("PROBE egress: %0d beats, %0d operations, %0d cycles without a beat while closed writes hold chunks",
             egress_beats, egress_ops, egress_idle_backlog);
    $display("PROBE chunk waits with room for the store's own beats (ceil(n/8) + 2 free): %0d core cycles",
             wait_avoidable);
  end

endmodule

// ---------------------------------------------------------------------------
// Binding into the block
// ---------------------------------------------------------------------------

bind rance_rwe ingress_stall_probe u_ingress_stall_probe (
  .pcie_clk         (pcie_clk),
  .core_clk         (core_clk),
  .pcie_rst         (pcie_rst),
  .core_rst         (core_rst),
  .window           (rance_rwe_tb.background),
  .ingress_valid    (ingress_valid),
  .ingress_ready    (ingress_ready),
  .in_valid         (in_valid),
  .in_ready         (in_ready),
  .rc_clock_on      (u_region_check.clock_on),
  .s2_valid         (u_region_check.s2_valid),
  .s2_advance       (u_region_check.s2_advance),
  .to_chk           (u_region_check.to_chk),
  .skid_valid       (u_region_check.skid_valid),
  .to_cfg           (u_region_check.to_cfg),
  .cfg_valid        (u_region_check.cfg_valid),
  .cfg_ready        (u_region_check.cfg_ready),
  .may_fault        (u_region_check.may_fault),
  .fault_valid      (u_region_check.fault_valid),
  .chk_valid        (u_region_check.chk_valid),
  .chk_ready        (u_region_check.chk_ready),
  .chk_last         (u_region_check.chk_last),
  .cv_clock_on      (u_converter.clock_on),
  .chk_first_op     (u_converter.chk_first_op),
  .chk_next_op      (u_converter.chk_next_op),
  .chk_trim_op      (u_converter.chk_trim_op),
  .advance          (u_converter.advance),
  .m_valid          (u_converter.m_valid),
  .m_complete       (u_converter.m_complete),
  .m_beat           (u_converter.m_beat),
  .enq_count        (u_converter.enq_count),
  .push_room        (u_converter.push_room),
  .bb_wr_ready      (u_converter.bb_wr_ready),
  .chunk_alloc_ok   (u_converter.chunk_alloc_ok),
  .rb_valid         (u_converter.rb_valid),
  .rb_reject        (u_converter.rb_reject),
  .rb_head_ahead    (u_converter.rb_head_ahead),
  .close_op         (u_converter.close_op),
  .close_urgent     (u_converter.close_urgent),
  .start_ok         (u_converter.start_ok),
  .chunk_free_count (u_converter.chunk_free_count),
  .chunks_needed    (u_converter.chunks_needed),
  .chunk_reserve    (7'(u_converter.chk_chunks) + 7'(rwe_pkg::CHUNK_SPARE)),
  .open_writes      (6'($countones(u_converter.open_flags))),
  .store_taken      (u_converter.store_taken),
  .sel_read         (u_converter.sel_read),
  .sel_close        (u_converter.sel_close),
  .side_take        (u_converter.side_take),
  .skid_load        (u_region_check.skid_load),
  .free_map         (u_beat_buffer.free_map),
  .chunk_link_valid (chunk_link_valid),
  .chunk_link_from  (chunk_link_from),
  .chunk_link_to    (chunk_link_to),
  .enq_valid        (enq_valid),
  .enq_ready        (enq_ready),
  .enq_desc         (enq_desc),
  .egress_valid     (egress_valid),
  .egress_ready     (egress_ready),
  .egress_first     (egress_first)
);
