// ---------------------------------------------------------------------------
// rance_rwe_tb.sv    Self-checking top-level testbench of Rance-RWE
// ---------------------------------------------------------------------------

`timescale 1ns / 1fs

module rance_rwe_tb;

  import rwe_bench_pkg::*;
  import rwe_ref_model::*;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  // Inputs change this long after the rising edge, so that registers on
  // gated clocks, which see the edge a delta later, never take the new value.
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int      READ_WAIT_LIMIT = 1000;

  real          core_period_ns = 0.943396;
  real          pcie_period_ns = 1.0;

  logic         core_clk   = 1'b0;
  logic         pcie_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pcie_rst_n = 1'b0;

  logic         scan_en  = 1'b0;
  logic [15:0]  scan_in  = '0;
  wire  [15:0]  scan_out;

  logic         ingress_valid = 1'b0;
  wire          ingress_ready;
  logic [255:0] ingress_data  = '0;
  logic [31:0]  ingress_be    = '0;
  logic [63:0]  ingress_hdr   = '0;
  logic         ingress_last  = 1'b0;

  logic         read_desc_valid = 1'b0;
  wire          read_desc_ready;
  logic [127:0] read_desc_data  = '0;

  wire          egress_valid;
  logic         egress_ready = 1'b0;
  wire          egress_first;
  wire          egress_last;
  wire  [127:0] egress_desc;
  wire  [255:0] egress_data;

  logic         ack_valid = 1'b0;
  wire          ack_ready;
  logic [63:0]  ack_data  = '0;

  wire          completion_valid;
  logic         completion_ready = 1'b0;
  wire  [127:0] completion_data;

`ifdef RWE_QP96
  rance_rwe_qp96 dut (
`else
  rance_rwe dut (
`endif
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

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  string        test_name = "workload";
  int           seed      = 1;
  real          watchdog_ns;

  rwe_model     model;
  bench_random  traffic;
  bench_random  requests;
  bench_random  pacing;
  bench_random  transport;
  bench_random  transport_timing;
  bench_random  header_noise;

  logic [127:0] regions [256];
  int           cursor  [NUM_QP];
  int           next_store_id = 1;

  longint       core_cycle = 0;
  longint       pcie_cycle = 0;

  // -------------------------------------------------------------------------
  // Ingress driver (PCIe controller)
  // -------------------------------------------------------------------------

  store_item    ingress_queue[$];
  store_item    ingress_current;
  bit           ingress_busy = 0;
  int           ingress_index = 0;
  bit           ingress_enable = 1'b1;
  bit           background = 0;
  longint       ingress_accepted = 0;
  longint       ingress_last_cycle = 0;
  int           latency_store = -1;
  longint       latency_start = 0;
  bit           latency_armed = 0;
  longint       latency_cycles = 0;

  // The PCIe controller knows a write's length at its first beat, so every
  // store carries its beat count unless a test sets another. Bits that the
  // block ignores get random values.
  function automatic void stamp_header(store_item s);
    int count;
    count = (s.beat_count < 0) ? s.beats.size() : s.beat_count;
    if (count > 255)
      count = 255;
    foreach (s.beats[k]) begin
      s.beats[k].hdr[63:41] = 23'(header_noise.next());
      s.beats[k].hdr[40:33] = (k == 0) ? 8'(count) : 8'(header_noise.next());
    end
  endfunction

  always @(posedge pcie_clk) begin : ingress_driver
    bit offer;
    pcie_cycle++;

    // A transfer counts while pcie_rst_n is low, because the block delivers
    // every beat taken before its port closes. Beats taken while core_rst_n
    // is low are discarded.
    if (ingress_busy && ingress_valid === 1'b1 && ingress_ready === 1'b1 && core_rst_n === 1'b1) begin
      ingress_accepted++;
      ingress_last_cycle = pcie_cycle;
      if (ingress_index == 0)
        ingress_current.first_time = $realtime;
      ingress_index++;
      if (ingress_index == ingress_current.beats.size()) begin
        ingress_current.last_time = $realtime;
        if (latency_store == ingress_current.id) begin
          latency_start = core_cycle;
          latency_armed = 1'b1;
        end
        model.store_done(ingress_current);
        ingress_busy  = 1'b0;
        ingress_index = 0;
      end
    end

    // The source shares pcie_rst_n, so a store in flight is abandoned. Over
    // a core reset it keeps offering a store that has not started.
    if (pcie_rst_n !== 1'b1) begin
      if (ingress_busy && ingress_index > 0)
        model.store_cut(ingress_current);
      ingress_busy  = 1'b0;
      ingress_index = 0;
    end else if (core_rst_n !== 1'b1) begin
      if (ingress_index > 0)
        ingress_busy = 1'b0;
      ingress_index = 0;
    end else if (!ingress_busy && ingress_queue.size() > 0 && ingress_enable) begin
      ingress_current = ingress_queue.pop_front();
      stamp_header(ingress_current);
      ingress_busy    = 1'b1;
      ingress_index   = 0;
    end

    offer = 1'b0;
    if (ingress_busy)
      offer = ingress_current.pause_after != ingress_index;
    if (offer) begin
      ingress_valid <= #(DRIVE_DELAY) 1'b1;
      ingress_data  <= #(DRIVE_DELAY) ingress_current.beats[ingress_index].data;
      ingress_be    <= #(DRIVE_DELAY) ingress_current.beats[ingress_index].be;
      ingress_hdr   <= #(DRIVE_DELAY) ingress_current.beats[ingress_index].hdr;
      ingress_last  <= #(DRIVE_DELAY) ingress_current.beats[ingress_index].last;
    end else begin
      ingress_valid <= #(DRIVE_DELAY) 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Read descriptor driver (send engine)
  // -------------------------------------------------------------------------

  logic [127:0] read_queue[$];
  longint       reads_accepted = 0;
  int           read_wait = 0;

  always @(posedge core_clk) begin : read_driver
    if (read_desc_valid === 1'b1 && read_desc_ready === 1'b1 && core_rst_n === 1'b1 &&
        read_queue.size() > 0)
      void'(read_queue.pop_front());
    if (core_rst_n !== 1'b1 || read_queue.size() == 0) begin
      read_desc_valid <= #(DRIVE_DELAY) 1'b0;
    end else begin
      read_desc_valid <= #(DRIVE_DELAY) 1'b1;
      read_desc_data  <= #(DRIVE_DELAY) read_queue[0];
    end
  end

  // -------------------------------------------------------------------------
  // Transport engine: acks
  // -------------------------------------------------------------------------

  typedef struct {
    int     tag;
    longint due;
    int     status;
  } ack_entry_t;

  ack_entry_t   ack_pending[$];
  logic [63:0]  forced_acks[$];
  bit           ack_busy = 0;
  bit           ack_forced = 0;
  bit           ack_hold = 0;
  bit           ack_in_order = 0;
  int           ack_delay_min      = 2;
  int           ack_delay_max      = 20;
  int           ack_error_percent = 0;
  int           ack_stale_percent = 0;
  int           ack_repeat_percent = 0;
  longint       acks_sent = 0;

  always @(posedge core_clk) begin : transport_acks
    if (core_rst_n !== 1'b1) begin
      ack_valid <= #(DRIVE_DELAY) 1'b0;
      ack_busy  = 1'b0;
    end else begin
      if (ack_busy && ack_valid === 1'b1 && ack_ready === 1'b1) begin
        ack_busy = 1'b0;
        acks_sent++;
        if (!ack_forced && transport.chance(ack_repeat_percent))
          forced_acks.push_back(ack_data);
      end
      if (!ack_busy) begin
        logic [63:0] word;
        bit          found;
        found      = 1'b0;
        ack_forced = 1'b0;
        if (forced_acks.size() > 0) begin
          word       = forced_acks.pop_front();
          found      = 1'b1;
          ack_forced = 1'b1;
        end else if (!ack_hold && ack_pending.size() > 0) begin
          int due[$];
          int pick;
          if (transport.chance(ack_stale_percent)) begin
            int tag;
            tag = transport.range(0, NUM_TAGS - 1);
            if (!model.outstanding.exists(tag)) begin
              word  = ack_word(tag, 0, transport.wide());
              found = 1'b1;
            end
          end
          if (!found) begin
            due.delete();
            foreach (ack_pending[i])
              if (ack_pending[i].due <= core_cycle && (!ack_in_order || i == 0))
                due.push_back(i);
            if (due.size() > 0) begin
              pick  = ack_in_order ? due[0] : due[transport.range(0, due.size() - 1)];
              word  = ack_word(ack_pending[pick].tag, ack_pending[pick].status, transport.wide());
              found = 1'b1;
              ack_pending.delete(pick);
            end
          end
        end
        if (found) begin
          ack_valid <= #(DRIVE_DELAY) 1'b1;
          ack_data  <= #(DRIVE_DELAY) word;
          ack_busy  = 1'b1;
        end else begin
          ack_valid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Egress and completion sinks
  // -------------------------------------------------------------------------

  bit           egress_hold = 0;
  int           egress_ready_percent     = 100;
  bit           completion_hold = 0;
  int           completion_ready_percent = 100;

  always @(posedge core_clk) begin : sink_pacing
    egress_ready     <= #(DRIVE_DELAY) !egress_hold && pacing.chance(egress_ready_percent);
    completion_ready <= #(DRIVE_DELAY) !completion_hold && pacing.chance(completion_ready_percent);
  end

  // -------------------------------------------------------------------------
  // Reset and unknown-value checks
  // -------------------------------------------------------------------------

  int           core_reset_edges = 0;
  int           core_release_edges = 0;
  bit           core_reset_acted = 0;
  int           pcie_reset_edges = 0;
  int           pcie_release_edges = 0;
  bit           pcie_reset_acted = 0;

  function automatic void expect_core_quiet(string when);
    if (read_desc_ready !== 1'b0 || ack_ready !== 1'b0 || egress_valid !== 1'b0 || completion_valid !== 1'b0)
      model.fail($sformatf("%s: read_desc_ready %b ack_ready %b egress_valid %b completion_valid %b, all must be 0",
                           when, read_desc_ready, ack_ready, egress_valid, completion_valid));
  endfunction

  // ingress_ready is sampled at each pcie_clk edge, so its level there is the
  // one set at the edge before. It closes by edge 4 after pcie_rst_n falls
  // and by edge 5 after core_rst_n falls, and stays closed after edges 1 and
  // 2 once pcie_rst_n rises.
  int           core_low_edges = 0;

  always @(posedge pcie_clk) begin : pcie_reset_monitor
    if (pcie_rst_n !== 1'b1) begin
      pcie_reset_edges++;
      pcie_release_edges = 0;
      if (pcie_reset_edges >= 5)
        pcie_reset_acted = 1'b1;
    end else begin
      pcie_reset_edges = 0;
      if (pcie_release_edges < 1000)
        pcie_release_edges++;
    end
    if (core_rst_n !== 1'b1)
      core_low_edges++;
    else
      core_low_edges = 0;

    if (pcie_reset_acted) begin
      if ($isunknown(ingress_ready))
        model.fail("ingress_ready is unknown after reset");
      else if (pcie_reset_edges > 4 && ingress_ready !== 1'b0)
        model.fail($sformatf("ingress_ready high at pcie_clk edge %0d after pcie_rst_n fell", pcie_reset_edges));
      else if (core_low_edges > 5 && ingress_ready !== 1'b0)
        model.fail($sformatf("ingress_ready high at pcie_clk edge %0d after core_rst_n fell", core_low_edges));
      else if (pcie_rst_n === 1'b1 && pcie_release_edges >= 2 && pcie_release_edges <= 3 && ingress_ready !== 1'b0)
        model.fail($sformatf("ingress_ready high in cycle %0d after pcie_rst_n rose", pcie_release_edges));
    end
  end

  // -------------------------------------------------------------------------
  // Core monitor
  // -------------------------------------------------------------------------

  operation_item egress_op;
  int           egress_index = 0;
  bit           egress_in_op = 0;
  longint       egress_beats = 0;
  longint       last_egress_cycle = 0;
  longint       ops_started = 0;
  longint       last_op_cycle = 0;
  longint       retire_records = 0;
  longint       last_retire_cycle = 0;

  bit           egress_stalled = 0;
  logic         held_first;
  logic         held_last;
  logic [127:0] held_desc;
  logic [255:0] held_data;
  logic [255:0] held_mask;
  bit           completion_stalled = 0;
  logic [127:0] held_record;

  int           watch_qp = -1;
  longint       watch_cycle = 0;
  bit           watch_seen = 0;

  function automatic logic [255:0] lane_mask(int lane, int length, int k);
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < 32; i++) begin
      int j;
      j = 32 * k + i - lane;
      if (j >= 0 && j < length)
        mask[8*i +: 8] = 8'hFF;
    end
    return mask;
  endfunction

  function automatic void egress_transfer(realtime now);
    bit expect_last;
    if (egress_first === 1'b1) begin
      if (egress_in_op)
        model.fail($sformatf("egress_first while tag %0d (QP %0d) still has beats to send", egress_op.tag, egress_op.qp));
      egress_op    = model.egress_start(egress_desc, now);
      egress_index = 0;
      egress_in_op = 1'b1;
      ops_started++;
      last_op_cycle = core_cycle;
      if (latency_armed) begin
        latency_cycles = core_cycle - latency_start;
        latency_armed  = 1'b0;
      end
      if (!watch_seen && egress_op.qp == watch_qp) begin
        watch_seen  = 1'b1;
        watch_cycle = core_cycle;
      end
    end else if (!egress_in_op) begin
      model.fail("egress beat without egress_first outside an operation");
      return;
    end else begin
      egress_index++;
    end

    egress_beats++;
    last_egress_cycle = core_cycle;
    if (egress_op.kind == TYPE_WRITE)
      model.egress_beat(egress_op, egress_index, egress_data);

    expect_last = (egress_index >= egress_op.beats - 1);
    if (egress_last !== expect_last)
      model.fail($sformatf("egress_last %b on beat %0d of tag %0d QP %0d (%0d beats)",
                           egress_last, egress_index, egress_op.tag, egress_op.qp, egress_op.beats));
    if (egress_last === 1'b1) begin
      ack_entry_t entry;
      egress_in_op = 1'b0;
      entry.tag    = egress_op.tag;
      entry.due    = core_cycle + transport_timing.range(ack_delay_min, ack_delay_max);
      entry.status = transport_timing.chance(ack_error_percent) ? transport_timing.range(1, 255) : 0;
      ack_pending.push_back(entry);
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    realtime now;
    now = $realtime;
    core_cycle++;

    // Reset levels
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 2)
        core_reset_acted = 1'b1;
      if (core_reset_acted)
        expect_core_quiet("core_rst_n low");
      egress_in_op       = 1'b0;
      egress_stalled     = 1'b0;
      completion_stalled = 1'b0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
      if (core_reset_acted && core_release_edges <= 3)
        expect_core_quiet($sformatf("cycle %0d after core_rst_n rose", core_release_edges));
    end

    if (core_reset_acted && $isunknown({read_desc_ready, ack_ready, egress_valid, completion_valid,
                                        egress_first, egress_last}))
      model.fail($sformatf("control output unknown: read_desc_ready %b ack_ready %b egress_valid %b completion_valid %b egress_first %b egress_last %b",
                           read_desc_ready, ack_ready, egress_valid, completion_valid, egress_first, egress_last));

    if (core_rst_n === 1'b1 && core_reset_acted) begin

      // Held outputs
      if (egress_stalled) begin
        if (egress_valid !== 1'b1)
          model.fail("egress_valid fell before the beat was taken");
        else if (egress_first !== held_first || egress_last !== held_last ||
                 (held_first === 1'b1 && egress_desc !== held_desc) ||
                 ((egress_data ^ held_data) & held_mask) != '0)
          model.fail("egress beat changed while egress_ready was low");
      end
      if (completion_stalled) begin
        if (completion_valid !== 1'b1)
          model.fail("completion_valid fell before the record was taken");
        else if (completion_data !== held_record)
          model.fail("completion record changed while completion_ready was low");
      end

      // Transfers, in the order their effects can follow one another
      if (completion_valid === 1'b1 && completion_ready === 1'b1) begin
        model.completion_taken(completion_data, now);
        if (completion_data[3:0] == KIND_WRITE || completion_data[3:0] == KIND_READ) begin
          retire_records++;
          last_retire_cycle = core_cycle;
        end
      end
      if (egress_valid === 1'b1 && egress_ready === 1'b1)
        egress_transfer(now);
      if (ack_valid === 1'b1 && ack_ready === 1'b1)
        model.ack_taken(int'(ack_data[7:0]), int'(ack_data[15:8]), now);
      if (read_desc_valid === 1'b1 && read_desc_ready === 1'b1) begin
        reads_accepted++;
        model.read_accepted(read_desc_data, now);
      end

      // A read is taken at the next store boundary unless the pool of tags
      // is nearly used up; the estimate counts every queued store as a write.
      if (read_desc_valid === 1'b1 && read_desc_ready !== 1'b1)
        read_wait++;
      else
        read_wait = 0;
      if (read_wait > READ_WAIT_LIMIT) begin
        if (model.unretired() + model.pending_reads() + model.pending_stores() < 200)
          model.fail($sformatf("read descriptor (QP %0d) offered for %0d cycles without being taken, %0d operations unretired",
                               read_desc_data[10:3], read_wait, model.unretired()));
        read_wait = 0;
      end

      // Snapshot of a beat or record left waiting
      egress_stalled = egress_valid === 1'b1 && egress_ready !== 1'b1;
      if (egress_stalled) begin
        held_first = egress_first;
        held_last  = egress_last;
        held_desc  = egress_desc;
        held_data  = egress_data;
        if (egress_first === 1'b1)
          held_mask = (egress_desc[1:0] == TYPE_WRITE) ?
                      lane_mask(int'(egress_desc[124:120]), int'(egress_desc[31:19]), 0) : '0;
        else begin
          held_mask = '0;
          if (egress_in_op)
            if (egress_op.kind == TYPE_WRITE)
              held_mask = lane_mask(egress_op.lane, egress_op.length, egress_index + 1);
        end
      end
      completion_stalled = completion_valid === 1'b1 && completion_ready !== 1'b1;
      if (completion_stalled)
        held_record = completion_data;
    end

    if (model.errors >= 40)
      end_run();
  end

  // -------------------------------------------------------------------------
  // Store and command builders
  // -------------------------------------------------------------------------

  function automatic store_item make_store(int page, int offset, int start_lane, int length,
                                           bit fence, bit close);
    store_item s;
    int        n;
    s    = new();
    s.id = next_store_id++;
    n    = (start_lane + length + 31) / 32;
    for (int k = 0; k < n; k++) begin
      ingress_beat_t beat;
      beat.data = traffic.beat();
      beat.be   = '0;
      for (int i = 0; i < 32; i++) begin
        int j;
        j = 32 * k + i - start_lane;
        beat.be[i] = (j >= 0 && j < length);
      end
      beat.hdr  = store_header(1'b0, page, offset + k, fence, close);
      beat.last = (k == n - 1);
      s.beats.push_back(beat);
    end
    return s;
  endfunction

  function automatic store_item full_store(int page, int offset, int beats, bit fence, bit close);
    return make_store(page, offset, 0, 32 * beats, fence, close);
  endfunction

  function automatic store_item command(int function_code, int index, logic [255:0] data);
    store_item     s;
    ingress_beat_t beat;
    s         = new();
    s.id      = next_store_id++;
    beat.data = data;
    beat.be   = '1;
    beat.hdr  = config_header(function_code, index);
    beat.last = 1'b1;
    s.beats.push_back(beat);
    return s;
  endfunction

  // Every draw goes into its own statement, because the order in which
  // arguments are evaluated differs between simulators.
  function automatic logic [127:0] read_from(bench_random source, int qp, bit fence, int length);
    logic [127:0] desc;
    int           tag;
    logic [55:0]  raddr;
    logic [31:0]  rkey;
    int           lane;
    tag   = source.range(0, 255);
    raddr = source.wide();
    rkey  = source.next();
    lane  = source.range(0, 31);
    desc  = operation_descriptor(TYPE_READ, fence, qp, tag, length, raddr, rkey, lane);
    desc[127:125] = 3'(source.range(0, 7));
    return desc;
  endfunction

  function automatic logic [127:0] random_region(int length, int qp, bit valid, bit write);
    logic [55:0] base;
    logic [31:0] rkey;
    base = traffic.wide();
    rkey = traffic.next();
    return region_entry(base, length, rkey, qp, valid, write);
  endfunction

  function automatic logic [127:0] make_read(int qp, bit fence, int length);
    return read_from(traffic, qp, fence, length);
  endfunction

  // Reads made by a process running beside the store generator draw from
  // their own source, so that both simulators see the same traffic.
  function automatic logic [127:0] background_read(int rejected_percent, int fenced_percent);
    int qp;
    int fence;
    int length;
    qp     = requests.chance(rejected_percent) ? requests.range(NUM_QP, 255) : requests.range(0, NUM_QP - 1);
    fence  = requests.chance(fenced_percent);
    length = requests.range(1, MAX_LENGTH);
    return read_from(requests, qp, fence, length);
  endfunction

  function automatic bit ingress_at(store_item s, int index);
    if (!ingress_busy)
      return 0;
    return ingress_current.id == s.id && ingress_index >= index;
  endfunction

  function automatic void send(store_item s);
    ingress_queue.push_back(s);
  endfunction

  function automatic void send_read(logic [127:0] desc);
    read_queue.push_back(desc);
  endfunction

  // -------------------------------------------------------------------------
  // Common steps
  // -------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ingress_idle(int max_cycles = 200000);
    int n;
    n = 0;
    while (ingress_queue.size() > 0 || ingress_busy) begin
      @(negedge pcie_clk);
      n++;
      if (n > max_cycles) begin
        model.fail($sformatf("ingress did not take %0d queued stores within %0d cycles",
                             ingress_queue.size() + ingress_busy, max_cycles));
        end_run();
      end
    end
  endtask

  task automatic wait_drained(string what, int max_cycles = 50000);
    int n;
    n = 0;
    while (!(model.drained() && ingress_queue.size() == 0 && !ingress_busy &&
             read_queue.size() == 0 && ack_pending.size() == 0 && forced_acks.size() == 0 &&
             !ack_busy && !egress_in_op)) begin
      @(negedge core_clk);
      n++;
      if (n > max_cycles) begin
        model.fail($sformatf("%s: not drained after %0d cycles (bytes %0d, reads %0d, unretired %0d, faults %0d, read-backs %0d, acks %0d)",
                             what, max_cycles, model.pending_bytes(), model.pending_reads(), model.unretired(),
                             model.faults_expected.size(), model.readbacks_expected.size(), ack_pending.size()));
        end_run();
      end
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    fork
      begin
        @(negedge pcie_clk);
        pcie_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_core(8);
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model.reset_state();
    ack_pending.delete();
    forced_acks.delete();
    read_queue.delete();
    ingress_queue.delete();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pcie_reset(int cycles);
    @(negedge pcie_clk);
    pcie_rst_n = 1'b0;
    repeat (cycles) @(negedge pcie_clk);
    pcie_rst_n = 1'b1;
  endtask

  // Pages below NUM_QP belong to their QPs. The first four special pages
  // fault by construction, the next four are second regions of QPs 1 to 4,
  // and every page up to PAGE_LAST_SET except the invalid one is written.
  task automatic configure_regions();
    for (int p = 0; p < 256; p++)
      regions[p] = '0;
    for (int p = 0; p < NUM_QP; p++)
      regions[p] = random_region(24'hFF_FFFF, p, 1'b1, 1'b1);
    regions[PAGE_WRONG_QP]  = random_region(24'hFF_FFFF, FOREIGN_QP, 1'b1, 1'b1);
    regions[PAGE_READ_ONLY] = random_region(24'hFF_FFFF, 5, 1'b1, 1'b0);
    regions[PAGE_SHORT]     = random_region(4096, 3, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++)
      regions[PAGE_SECOND + i] = random_region(24'hFF_FFFF, 1 + i, 1'b1, 1'b1);
    regions[PAGE_REWRITE] = random_region(24'hFF_FFFF, 6, 1'b1, 1'b1);
    for (int p = 0; p <= PAGE_LAST_SET; p++)
      if (p != PAGE_INVALID)
        send(command(FUNCTION_WRITE_ENTRY, p, {128'd0, regions[p]}));
    for (int q = 0; q < NUM_QP; q++)
      cursor[q] = -1;
    wait_ingress_idle();
  endtask

  task automatic write_register(int number, logic [63:0] value);
    send(command(FUNCTION_WRITE_REG, number, {192'd0, value}));
  endtask

  task automatic read_register(int number, bit exact);
    wait_ingress_idle();
    model.counters_exact = exact;
    send(command(FUNCTION_READ_REG, number, traffic.beat()));
    wait_ingress_idle();
    model.counters_exact = 1'b0;
  endtask

  task automatic begin_run(bit strict, int idle_timeout);
    model.strict = strict;
    power_on();
    configure_regions();
    if (idle_timeout != IDLE_TIMEOUT_RESET)
      write_register(REG_IDLE_TIMEOUT, 64'(idle_timeout));
    wait_ingress_idle();
  endtask

  task automatic check_quiet_registers(string what);
    wait_drained(what);
    read_register(REG_STALE_ACKS, 1'b1);
    read_register(REG_FAULTS, 1'b1);
    read_register(REG_OUTSTANDING, 1'b1);
    wait_drained({what, " register read-back"});
  endtask

  // -------------------------------------------------------------------------
  // Traffic generator
  // -------------------------------------------------------------------------

  function automatic store_item traffic_store();
    int qp;
    int offset;
    int start_lane;
    int beats;
    int end_lane;
    int pick;
    int length;
    bit fence;
    bit close;

    qp = traffic.range(0, NUM_QP - 1);
    if (cursor[qp] >= 0 && traffic.chance(70)) begin
      offset     = cursor[qp];
      start_lane = 0;
    end else begin
      offset     = traffic.range(0, 400000);
      start_lane = traffic.chance(60) ? 0 : traffic.range(0, 31);
    end
    pick = traffic.range(0, 99);
    if (pick < 30)
      beats = 1;
    else if (pick < 70)
      beats = traffic.range(2, 8);
    else if (pick < 92)
      beats = traffic.range(9, 32);
    else
      beats = traffic.range(33, MAX_BEATS);
    end_lane = traffic.chance(70) ? 31 : traffic.range(0, 31);
    if (beats == 1 && end_lane < start_lane)
      end_lane = 31;
    length = 32 * (beats - 1) + end_lane + 1 - start_lane;
    cursor[qp] = (end_lane == 31 && offset + beats < 500000) ? offset + beats : -1;
    fence  = traffic.chance(3);
    close  = traffic.chance(10);
    return make_store(qp, offset, start_lane, length, fence, close);
  endfunction

  // One store that breaks a rule of the ingress format or of its region.
  function automatic store_item faulty_store();
    store_item s;
    int        pick;
    int        qp;
    int        offset;
    int        beats;
    int        k;
    pick   = traffic.range(1, 8);
    qp     = traffic.range(0, NUM_QP - 1);
    offset = traffic.range(0, 400000);
    beats  = traffic.range(1, 4);
    case (pick)
      FAULT_INVALID:  s = full_store(PAGE_INVALID, offset % 1000, beats, 1'b0, 1'b0);
      FAULT_NO_WRITE: s = full_store(PAGE_READ_ONLY, offset % 1000, beats, 1'b0, 1'b0);
      FAULT_BOUNDS:   s = full_store(PAGE_SHORT, 120 + offset % 8, 8 + beats, 1'b0, 1'b0);
      FAULT_QP:       s = full_store(PAGE_WRONG_QP, offset % 1000, beats, 1'b0, 1'b0);
      FAULT_ENABLES: begin
        beats = traffic.range(3, 10);
        k     = traffic.range(1, beats - 2);
        s = full_store(qp, offset, beats, 1'b0, 1'b0);
        s.beats[k].be = traffic.chance(50) ? 32'h0 : 32'hFFFF_7FFF;
      end
      FAULT_ADDRESS: begin
        beats = traffic.range(2, 10);
        s = full_store(qp, offset, beats, 1'b0, 1'b0);
        s.beats[beats - 1].hdr[23:5] = s.beats[beats - 1].hdr[23:5] + 19'd1;
      end
      FAULT_TOO_LONG:
        s = full_store(qp, offset, 128 + beats, 1'b0, 1'b0);
      default: begin
        k = traffic.range(4, 7);
        s = command(k, qp, traffic.beat());
      end
    endcase
    return s;
  endfunction

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  task automatic run_workload();
    longint beats_target;
    longint first_cycle;
    longint first_beats;
    real    load_start;
    real    load_end;
    real    idle_start;
    real    idle_end;
    real    rate;

    begin_run(1'b0, IDLE_TIMEOUT_RESET);
    ack_delay_min     = 4;
    ack_delay_max     = 60;
    ack_error_percent = 2;

    beats_target = 6000;
    first_beats = ingress_accepted;
    send(traffic_store());
    send(traffic_store());
    while (ingress_accepted == first_beats)
      @(negedge pcie_clk);
    load_start  = $realtime;
    first_beats = ingress_accepted - 1;
    first_cycle = ingress_last_cycle;

    background = 1'b1;
    fork
      begin
        int gap;
        gap = 0;
        while (background) begin
          wait_core(1);
          gap++;
          if (gap >= 24) begin
            gap = 0;
            send_read(background_read(0, 5));
          end
        end
      end
    join_none

    while (ingress_accepted - first_beats < beats_target) begin
      while (ingress_queue.size() < 4)
        send(traffic_store());
      @(negedge pcie_clk);
    end
    background = 1'b0;
    wait_ingress_idle();
    load_end = $realtime;
    rate = real'(ingress_accepted - first_beats) / real'(ingress_last_cycle - first_cycle + 1);

    wait_drained("workload");
    wait_core(100);
    idle_start = $realtime;
    wait_core(3000);
    idle_end = $realtime;

    check_quiet_registers("workload");
    $display("FIGURE ingress_beats_per_cycle %0.3f", rate);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  task automatic run_egress_rate();
    longint accepted;
    longint still;
    longint base;
    longint first;
    longint last;
    int     window;
    int     qp;

    begin_run(1'b0, 16'hFFFF);
    egress_hold = 1'b1;
    qp = 0;
    for (int i = 0; i < 48; i++) begin
      send(full_store(qp, 1000 + 200 * i, (i % 8 == 7) ? 1 : 16, 1'b0, 1'b1));
      qp = (qp + 1) % NUM_QP;
    end

    // Fill until ingress stops taking beats
    still = 0;
    accepted = ingress_accepted;
    while (still < 400 && (ingress_queue.size() > 0 || ingress_busy)) begin
      @(negedge pcie_clk);
      if (ingress_accepted == accepted)
        still++;
      else
        still = 0;
      accepted = ingress_accepted;
    end
    wait_core(50);
    window = int'(model.pending_bytes() / 32) - 80;
    $display("egress_rate: %0d bytes held before egress opens, window %0d beats", model.pending_bytes(), window);
    if (window < 200) begin
      model.fail($sformatf("egress backlog too small to measure (%0d beats)", window));
      return;
    end

    base = egress_beats;
    @(negedge core_clk);
    egress_hold = 1'b0;
    while (egress_beats < base + 1)
      @(negedge core_clk);
    first = last_egress_cycle;
    while (egress_beats < base + window)
      @(negedge core_clk);
    last = last_egress_cycle;

    wait_drained("egress_rate");
    check_quiet_registers("egress_rate");
    $display("FIGURE egress_beats_per_cycle %0.3f", real'(window) / real'(last - first + 1));

    check_fifo_fill();
    check_bank_collisions();
    check_quiet_registers("egress_rate collisions");
  endtask

  // The same blocked traffic must fill the block to the same depth wherever
  // the FIFO pointers stand, because the FIFO capacity is fixed.
  task automatic check_fifo_fill();
    longint held_first;
    longint held;
    longint accepted;
    longint start;
    int     still;

    held_first = -1;
    for (int trial = 0; trial < 8; trial++) begin
      send(full_store(trial, 20000 + 200 * trial, 1 + 9 * trial, 1'b0, 1'b1));
      wait_drained("fifo fill shift");

      egress_hold = 1'b1;
      start = ingress_accepted;
      for (int i = 0; i < 48; i++)
        send(full_store(i, 30000 + 2000 * trial + 20 * i, (i % 8 == 7) ? 1 : 16, 1'b0, 1'b1));
      still = 0;
      accepted = ingress_accepted;
      while (still < 400 && (ingress_queue.size() > 0 || ingress_busy)) begin
        @(negedge pcie_clk);
        if (ingress_accepted == accepted)
          still++;
        else
          still = 0;
        accepted = ingress_accepted;
      end
      held = ingress_accepted - start;
      if (held_first < 0)
        held_first = held;
      else if (held != held_first)
        model.fail($sformatf("fifo fill: %0d beats taken before ingress_ready stayed low in trial %0d, %0d in trial 0",
                             held, trial, held_first));
      egress_hold = 1'b0;
      wait_drained("fifo fill");
    end
    $display("egress_rate: %0d beats taken in each blocked fill", held_first);
  endtask

  // One-beat writes held while egress is closed share one bank, so when
  // egress opens it reads that bank back to back while longer writes stream
  // in and stack up in the skid buffer.
  task automatic check_bank_collisions();
    int lengths[8] = '{2, 8, 9, 16, 17, 3, 24, 33};

    for (int round = 0; round < 3; round++) begin
      egress_hold = 1'b1;
      for (int i = 0; i < 48; i++)
        send(full_store(i, 60000 + 400 * round + 2 * i, 1, 1'b0, 1'b1));
      for (int i = 0; i < 24; i++) begin
        int qp;
        qp = (i + 5 * round) % NUM_QP;
        send(full_store(qp, 70000 + 400 * round + 40 * i, lengths[(i + round) % 8], 1'b0, 1'b1));
        if (i % 4 == 1)
          send_read(make_read(qp, 1'b0, 64));
      end
      wait_core(600);
      egress_hold = 1'b0;
      wait_drained("bank collisions");
    end
  endtask

  task automatic run_release_rate();
    longint base;
    longint first;
    longint last;
    int     writes;
    int     reads;
    int     window;

    begin_run(1'b0, 16'hFFFF);
    egress_hold   = 1'b1;
    ack_delay_min = 1;
    ack_delay_max = 3;
    writes = 40;
    reads  = 120;
    for (int i = 0; i < writes; i++) begin
      int lane;
      lane = traffic.range(0, 15);
      send(make_store(i, 300 + i, lane, traffic.range(1, 16), 1'b0, 1'b1));
    end
    for (int i = 0; i < reads; i++)
      send_read(make_read((7 * i) % NUM_QP, 1'b0, traffic.range(1, MAX_LENGTH)));
    wait_ingress_idle();
    for (int n = 0; n < 2000 && read_queue.size() > 0; n++)
      wait_core(1);
    wait_core(100);
    window = int'(reads_accepted) + writes - 8;
    $display("release_rate: %0d writes and %0d reads queued, window %0d operations", writes, reads_accepted, window);

    base = ops_started;
    @(negedge core_clk);
    egress_hold = 1'b0;
    while (ops_started < base + 1)
      @(negedge core_clk);
    first = last_op_cycle;
    while (ops_started < base + window)
      @(negedge core_clk);
    last = last_op_cycle;

    wait_drained("release_rate");
    check_quiet_registers("release_rate");
    $display("FIGURE releases_per_cycle %0.3f", real'(window) / real'(last - first + 1));
  endtask

  task automatic run_retire_rate();
    longint base;
    longint first;
    longint last;
    int     held;
    int     window;
    int     n;

    begin_run(1'b0, 16'hFFFF);
    ack_hold      = 1'b1;
    ack_in_order  = 1'b1;
    ack_delay_min = 0;
    ack_delay_max = 0;
    held = 240;
    for (int i = 0; i < held; i++)
      send(make_store(i % NUM_QP, 500 + i, 0, traffic.range(1, 32), 1'b0, 1'b1));
    n = 0;
    while (model.tags_held < held) begin
      wait_core(1);
      n++;
      if (n > 20000) begin
        model.fail($sformatf("retire_rate: only %0d of %0d writes released", model.tags_held, held));
        end_run();
      end
    end
    wait_core(50);

    // New releases go on while the held operations retire.
    for (int i = 0; i < 200; i++)
      send(make_store(i % NUM_QP, 2000 + i, 0, 32, 1'b0, 1'b1));
    window = held;
    base   = retire_records;
    @(negedge core_clk);
    ack_hold = 1'b0;
    while (retire_records < base + 1)
      @(negedge core_clk);
    first = last_retire_cycle;
    while (retire_records < base + window)
      @(negedge core_clk);
    last = last_retire_cycle;

    wait_drained("retire_rate");
    check_quiet_registers("retire_rate");
    $display("FIGURE retirements_per_cycle %0.3f", real'(window) / real'(last - first + 1));
  endtask

  // Idle-timeout closes are checked against the egress time of the QP's write.
  task automatic check_idle_close(int qp, int timeout, int page_offset);
    store_item s;
    longint    start;
    watch_qp   = qp;
    watch_seen = 1'b0;
    s = full_store(qp, page_offset, 2, 1'b0, 1'b0);
    s.after = BOUNDARY_MAY;
    send(s);
    wait_ingress_idle();
    start = core_cycle;
    for (int n = 0; n < timeout + 200 && !watch_seen; n++)
      wait_core(1);
    if (!watch_seen)
      model.fail($sformatf("open write on QP %0d not released within %0d cycles with idle_timeout %0d",
                           qp, timeout + 200, timeout));
    else if (watch_cycle - start < timeout)
      model.fail($sformatf("open write on QP %0d released %0d cycles after its store, before idle_timeout %0d",
                           qp, watch_cycle - start, timeout));
    else
      $display("latency: idle close on QP %0d after %0d cycles (idle_timeout %0d)", qp, watch_cycle - start, timeout);
    watch_qp = -1;
    wait_drained("idle close");
  endtask

  task automatic run_latency();
    longint worst;
    store_item s;

    begin_run(1'b1, IDLE_TIMEOUT_RESET);
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      wait_core(1500 + 37 * trial);
      s = make_store(5 + trial, 100 + trial, 3 * trial, 20, 1'b0, 1'b1);
      latency_store = s.id;
      send(s);
      while (ingress_busy || ingress_queue.size() > 0 || latency_armed)
        wait_core(1);
      latency_store = -1;
      $display("latency: trial %0d, %0d core cycles from the store to its first egress beat", trial, latency_cycles);
      if (latency_cycles > worst)
        worst = latency_cycles;
      wait_drained("latency trial");
    end

    // Idle-timeout closes
    check_idle_close(7, IDLE_TIMEOUT_RESET, 700);
    write_register(REG_IDLE_TIMEOUT, 64'd300);
    wait_ingress_idle();
    check_idle_close(8, 300, 800);
    write_register(REG_IDLE_TIMEOUT, 64'h1234_0000_0000_0000);
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    write_register(REG_IDLE_TIMEOUT, 64'(IDLE_TIMEOUT_RESET));
    wait_drained("idle_timeout read-back");

    // Core reset while idle and gated, then traffic in the first cycle after it
    wait_core(1500);
    core_reset(6);
    send(command(FUNCTION_WRITE_ENTRY, 5, {128'd0, regions[5]}));
    send(full_store(5, 900, 1, 1'b0, 1'b1));
    send_read(make_read(9, 1'b0, 64));
    wait_drained("first cycle after core reset");

    // Ingress reset while idle and gated
    wait_core(1500);
    pcie_reset(6);
    send(full_store(5, 901, 2, 1'b0, 1'b1));
    wait_drained("first cycle after pcie reset");
    check_quiet_registers("latency");
    $display("FIGURE close_to_egress_cycles %0d", worst);
  endtask

  task automatic run_ordering();
    store_item a;
    store_item b;
    int        n;

    begin_run(1'b1, 16'hFFFF);
    ack_delay_min = 20;
    ack_delay_max = 40;

    // Two stores of one QP back to back, contiguous, then not mergeable
    send(make_store(10, 100, 0, 64, 1'b0, 1'b0));
    send(make_store(10, 102, 0, 80, 1'b0, 1'b0));
    send(make_store(10, 104, 16, 40, 1'b0, 1'b0));
    send(make_store(10, 106, 0, 32, 1'b0, 1'b0));
    send(make_store(10, 108, 0, 32, 1'b0, 1'b1));
    send(make_store(10, 109, 0, 32, 1'b0, 1'b1));
    send(full_store(PAGE_SECOND + 1, 110, 1, 1'b0, 1'b0));
    send(full_store(2, 111, 1, 1'b0, 1'b1));
    wait_drained("back-to-back stores");

    // Alternating one-beat stores on two QPs
    for (int i = 0; i < 16; i++) begin
      send(full_store(11, 200 + i, 1, 1'b0, i == 15));
      send(full_store(12, 300 + i, 1, 1'b0, i == 15));
    end
    wait_drained("alternating stores");

    // 128-beat limit inside a store
    send(full_store(13, 1000, 100, 1'b0, 1'b0));
    send(full_store(13, 1100, 50, 1'b0, 1'b0));
    send(full_store(13, 1150, 28, 1'b0, 1'b0));
    send(full_store(13, 1178, 2, 1'b0, 1'b1));
    wait_drained("128-beat limit");

    // Fenced store behind an open write of its QP
    send(full_store(14, 400, 3, 1'b0, 1'b0));
    send(full_store(14, 403, 2, 1'b1, 1'b1));
    send(full_store(15, 400, 1, 1'b0, 1'b1));
    wait_drained("fence behind open write");

    // Back-to-back grants on one QP, the second fenced
    egress_hold = 1'b1;
    send(full_store(3, 1000, 1, 1'b0, 1'b1));
    send(full_store(3, 2000, 1, 1'b1, 1'b1));
    send(full_store(3, 3000, 1, 1'b0, 1'b1));
    send(full_store(3, 4000, 2, 1'b0, 1'b1));
    send_read(make_read(3, 1'b1, 100));
    for (int q = 20; q < 28; q++)
      send(full_store(q, 500, 1, 1'b0, 1'b1));
    wait_ingress_idle();
    wait_core(100);
    egress_hold = 1'b0;
    wait_drained("back-to-back grants with fence");

    // Reads at 15 and 16 credits in use
    ack_hold = 1'b1;
    for (int q = 20; q < 35; q++)
      send_read(make_read(q, 1'b0, 512));
    n = 0;
    while (model.reads_out < 15 && n < 2000) begin
      wait_core(1);
      n++;
    end
    if (model.reads_out != 15)
      model.fail($sformatf("credit case: %0d reads out, 15 expected", model.reads_out));
    send_read(make_read(40, 1'b0, 256));
    send_read(make_read(40, 1'b0, 256));
    send_read(make_read(41, 1'b0, 256));
    send(full_store(42, 600, 1, 1'b0, 1'b1));
    wait_core(300);
    if (model.reads_out != READ_CREDITS || model.pending_reads() != 2)
      model.fail($sformatf("credit case: %0d reads out and %0d waiting, 16 and 2 expected",
                           model.reads_out, model.pending_reads()));
    if (model.qps[42].stores.size() != 0)
      model.fail("credit case: write on another QP held behind reads without credit");
    ack_hold = 1'b0;
    wait_drained("read credits");

    // Reads queued right behind a write of their QP with every credit in use
    ack_hold = 1'b1;
    for (int i = 0; i < READ_CREDITS; i++)
      send_read(make_read(44 + i % 4, 1'b0, 128));
    n = 0;
    while (model.reads_out < READ_CREDITS && n < 2000) begin
      wait_core(1);
      n++;
    end
    egress_hold = 1'b1;
    for (int q = 44; q < 48; q++)
      send(full_store(q, 1300, 1, 1'b0, 1'b1));
    for (int q = 0; q < 44; q++)
      send(full_store(q, 1300, 1, 1'b0, 1'b1));
    wait_ingress_idle();
    wait_core(100);
    for (int q = 0; q < 44; q++)
      send_read(make_read(q, 1'b0, 64));
    while (read_queue.size() > 0)
      wait_core(1);
    wait_core(50);
    egress_hold = 1'b0;
    wait_core(400);
    if (model.reads_out != READ_CREDITS || model.pending_reads() != 44)
      model.fail($sformatf("credit case behind writes: %0d reads out and %0d waiting, 16 and 44 expected",
                           model.reads_out, model.pending_reads()));

    // A read right behind another read at 15 credits in use
    ack_hold = 1'b0;
    wait_drained("reads behind writes without credit");
    ack_hold = 1'b1;
    for (int i = 0; i < READ_CREDITS - 1; i++)
      send_read(make_read(44 + i % 4, 1'b0, 128));
    n = 0;
    while (model.reads_out < READ_CREDITS - 1 && n < 2000) begin
      wait_core(1);
      n++;
    end
    egress_hold = 1'b1;
    for (int q = 0; q < 40; q++) begin
      send(full_store(q, 1400, 1, 1'b0, 1'b1));
      send_read(make_read(q, 1'b0, 64));
      send_read(make_read(q, 1'b0, 64));
    end
    while (read_queue.size() > 0)
      wait_core(1);
    wait_core(50);
    egress_hold = 1'b0;
    wait_core(400);
    if (model.reads_out != READ_CREDITS)
      model.fail($sformatf("credit case at 15 in use: %0d reads out, 16 expected", model.reads_out));
    ack_hold = 1'b0;
    wait_drained("reads behind reads at 15 credits");

    // Read descriptor while its QP has an open write
    a = full_store(16, 700, 2, 1'b0, 1'b0);
    send(a);
    wait_ingress_idle();
    wait_core(100);
    send_read(make_read(16, 1'b0, 64));
    while (read_queue.size() > 0)
      wait_core(1);
    wait_core(20);
    b = full_store(16, 702, 1, 1'b0, 1'b1);
    send(b);
    wait_drained("read behind open write");

    // Fence behind outstanding operations while other QPs go on
    ack_delay_min = 100;
    ack_delay_max = 120;
    send(full_store(17, 800, 4, 1'b0, 1'b1));
    send(full_store(17, 900, 1, 1'b1, 1'b1));
    for (int q = 30; q < 40; q++)
      send(full_store(q, 800, 1, 1'b0, 1'b1));
    wait_drained("fence behind outstanding");
    ack_delay_min = 20;
    ack_delay_max = 40;
    check_quiet_registers("ordering");
  endtask

  task automatic run_faults();
    store_item a;
    store_item f;
    store_item s;
    logic [127:0] entry;

    foreach (fault_codes_seen[code])
      fault_codes_seen[code] = 0;
    begin_run(1'b1, 16'hFFFF);
    ack_error_percent = 30;

    // Faulted store appended to an open write, then trimmed
    a = full_store(3, 100, 2, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST_NOT;
    send(a);
    f = full_store(3, 102, 3, 1'b0, 1'b0);
    f.beats[1].be = 32'hFFFF_FFFE;
    send(f);
    send(full_store(3, 102, 1, 1'b0, 1'b1));
    wait_drained("trimmed fault");

    // Each fault code
    send(full_store(PAGE_INVALID, 10, 2, 1'b0, 1'b1));
    send(full_store(PAGE_READ_ONLY, 10, 2, 1'b0, 1'b1));
    send(full_store(PAGE_SHORT, 126, 3, 1'b0, 1'b1));
    send(full_store(PAGE_SHORT, 127, 1, 1'b0, 1'b1));
    send(full_store(PAGE_WRONG_QP, 10, 2, 1'b0, 1'b1));
    f = full_store(20, 10, 4, 1'b0, 1'b1);
    f.beats[2].be = 32'h0;
    send(f);
    f = make_store(20, 20, 0, 60, 1'b0, 1'b1);
    f.beats[0].be = 32'h0000_FFFF;
    send(f);
    f = full_store(21, 10, 3, 1'b0, 1'b1);
    f.beats[2].hdr[23:5] = 19'd14;
    send(f);
    send(full_store(22, 10, 129, 1'b0, 1'b1));
    send(command(5, 3, traffic.beat()));
    send(command(7, 9, traffic.beat()));
    send(full_store(23, 10, 1, 1'b0, 1'b1));
    wait_drained("fault codes");

    // Store crossing 128 beats inside the open write, faulting on its last beat
    a = full_store(2, 5000, 120, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST;
    send(a);
    f = full_store(2, 5120, 20, 1'b0, 1'b0);
    f.beats[19].be = 32'h0000_FFF0;
    send(f);
    send(full_store(2, 5120, 1, 1'b0, 1'b1));
    wait_drained("128-beat close inside a faulted store");

    // Configuration write between stores that check against the region
    send(full_store(PAGE_REWRITE, 10, 1, 1'b0, 1'b1));
    regions[PAGE_REWRITE] = random_region(24'hFF_FFFF, 6, 1'b1, 1'b1);
    send(command(FUNCTION_WRITE_ENTRY, PAGE_REWRITE, {128'd0, regions[PAGE_REWRITE]}));
    send(full_store(PAGE_REWRITE, 12, 1, 1'b0, 1'b1));
    send(full_store(PAGE_LATE, 10, 1, 1'b0, 1'b1));
    regions[PAGE_LATE] = random_region(24'hFF_FFFF, 7, 1'b1, 1'b1);
    send(command(FUNCTION_WRITE_ENTRY, PAGE_LATE, {128'd0, regions[PAGE_LATE]}));
    send(full_store(PAGE_LATE, 12, 1, 1'b0, 1'b1));
    send(command(FUNCTION_READ_ENTRY, PAGE_LATE, 256'd0));
    wait_drained("configuration between stores");

    // Read-back of entries
    entry = random_region(traffic.range(0, 24'hFF_FFFF), 200, 1'b1, 1'b0);
    entry[63:0] = traffic.wide();
    send(command(FUNCTION_WRITE_ENTRY, PAGE_READBACK, {64'hFFFF_FFFF_0000_0000, traffic.wide(), entry}));
    send(command(FUNCTION_READ_ENTRY, PAGE_READBACK, 256'd0));
    send(command(FUNCTION_READ_ENTRY, PAGE_READBACK, 256'd1));
    send(command(FUNCTION_READ_ENTRY, 200, 256'd1));
    s = command(FUNCTION_WRITE_ENTRY, PAGE_READBACK + 1, {128'd0, regions[10]});
    for (int k = 1; k < 3; k++) begin
      ingress_beat_t beat;
      beat      = s.beats[0];
      beat.hdr  = config_header(FUNCTION_WRITE_ENTRY, PAGE_READBACK + 1 + k);
      beat.data = {128'd0, random_region(24'hFF_FFFF, 10 + k, 1'b1, 1'b1)};
      s.beats[k - 1].last = 1'b0;
      beat.last = 1'b1;
      s.beats.push_back(beat);
    end
    send(s);
    for (int i = 1; i < 4; i++) begin
      send(command(FUNCTION_READ_ENTRY, PAGE_READBACK + i, 256'd0));
      send(command(FUNCTION_READ_ENTRY, PAGE_READBACK + i, 256'd1));
    end
    send(full_store(PAGE_READBACK + 1, 30, 1, 1'b0, 1'b1));
    send(full_store(PAGE_READBACK + 3, 30, 1, 1'b0, 1'b1));
    wait_drained("entry read-back");

    // Retirements, faults and read-backs all waiting for the completion port
    completion_hold = 1'b1;
    send(full_store(25, 10, 1, 1'b0, 1'b1));
    send(full_store(PAGE_INVALID, 20, 1, 1'b0, 1'b1));
    send(command(FUNCTION_READ_ENTRY, 25, 256'd0));
    send(full_store(25, 11, 1, 1'b0, 1'b1));
    send(full_store(PAGE_READ_ONLY, 20, 1, 1'b0, 1'b1));
    send(command(FUNCTION_READ_ENTRY, 25, 256'd1));
    send_read(make_read(NUM_QP + 1, 1'b0, 64));
    wait_ingress_idle();
    wait_core(200);
    completion_hold = 1'b0;
    wait_drained("completion port contention");

    // Read-backs held behind a full completion port for odd and even times
    for (int hold = 0; hold < 4; hold++) begin
      completion_hold = 1'b1;
      for (int k = 0; k < 4; k++)
        send(command(FUNCTION_READ_ENTRY, PAGE_READBACK + 1 + k % 3, 256'(k % 2)));
      wait_ingress_idle();
      wait_core(100 + hold);
      completion_hold = 1'b0;
      wait_drained("read-backs behind a full port");
    end

    // Read descriptors with a QP not below NUM_QP
    send_read(make_read(NUM_QP, 1'b0, 64));
    send_read(make_read(200, 1'b0, 64));
    send_read(make_read(5, 1'b0, 64));
    wait_drained("rejected reads");

    // Stale acks: tags not outstanding, and a repeated ack of a done operation
    forced_acks.push_back(ack_word(5, 0, '0));
    forced_acks.push_back(ack_word(77, 3, '0));
    wait_drained("stale acks");
    begin
      longint sent;
      sent = acks_sent;
      ack_repeat_percent = 100;
      send(full_store(24, 10, 1, 1'b0, 1'b1));
      while (acks_sent < sent + 2)
        wait_core(1);
      ack_repeat_percent = 0;
    end
    wait_drained("repeated ack");

    // Registers
    write_register(REG_IDLE_TIMEOUT, 64'hFFFF_FFFF_0000_0000);
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    write_register(REG_IDLE_TIMEOUT, 64'h0000_0000_ABCD_1234);
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    write_register(REG_IDLE_TIMEOUT, 64'hFFFF);
    write_register(REG_STALE_ACKS, 64'h55);
    write_register(REG_FAULTS, 64'h55);
    write_register(REG_NUM_QP, 64'h55);
    write_register(REG_OUTSTANDING, 64'h55);
    write_register(9, 64'h55);
    read_register(REG_NUM_QP, 1'b1);
    read_register(9, 1'b1);
    read_register(255, 1'b1);
    wait_drained("register read-back");

    // Every fault code has left by now
    for (int code = FAULT_INVALID; code <= FAULT_FUNCTION; code++)
      if (fault_codes_seen[code] == 0)
        model.fail($sformatf("faults: no fault record with code %0d", code));

    check_beat_counts();
    check_quiet_registers("faults");
  endtask

  // Beat counts in the first beat's header: short counts fault with code 7
  // at the first beat beyond the count, and 0 or a long count accepts.
  function automatic store_item counted_store(int page, int offset, int beats, int count, bit close);
    store_item s;
    s = full_store(page, offset, beats, 1'b0, close);
    s.beat_count = count;
    return s;
  endfunction

  task automatic check_beat_counts();
    store_item a;
    store_item f;

    // Short count inside an open write, which is trimmed and takes the next store
    a = full_store(26, 100, 2, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST_NOT;
    send(a);
    send(counted_store(26, 102, 6, 4, 1'b0));
    send(full_store(26, 102, 1, 1'b0, 1'b1));
    wait_drained("short beat count in an open write");

    // Short counts against other failing beats
    send(counted_store(27, 10, 2, 1, 1'b1));
    f = counted_store(27, 20, 5, 3, 1'b1);
    f.beats[3].hdr[23:5] = f.beats[3].hdr[23:5] + 19'd1;
    send(f);
    f = counted_store(27, 30, 6, 2, 1'b1);
    f.beats[4].be = 32'h0;
    send(f);
    f = counted_store(27, 40, 6, 4, 1'b1);
    f.beats[1].hdr[23:5] = 19'd3;
    send(f);
    send(counted_store(27, 50, 3, 2, 1'b0));
    send(full_store(27, 60, 1, 1'b0, 1'b1));
    wait_drained("short beat counts");

    // Short count across the 128-beat close of the open write
    a = full_store(28, 5000, 120, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST;
    send(a);
    send(counted_store(28, 5120, 20, 15, 1'b0));
    send(full_store(28, 5120, 1, 1'b0, 1'b1));
    wait_drained("short beat count across 128 beats");

    // No count, long counts and counts above 128
    send(counted_store(29, 10, 5, 0, 1'b1));
    send(counted_store(29, 20, MAX_BEATS + 1, 0, 1'b1));
    send(counted_store(29, 200, 3, 7, 1'b1));
    send(counted_store(29, 210, 1, MAX_BEATS, 1'b1));
    send(counted_store(29, 220, 100, 200, 1'b1));
    send(counted_store(29, 400, MAX_BEATS, 255, 1'b1));
    send(counted_store(29, 600, MAX_BEATS + 1, 129, 1'b1));
    send(counted_store(29, 800, MAX_BEATS + 2, 255, 1'b1));
    wait_drained("beat counts of 0 and above the store");
  endtask

  task automatic run_pcie_reset();
    store_item a;
    store_item b;

    begin_run(1'b1, 16'hFFFF);

    // Writes held in the core domain drain during the ingress reset
    egress_hold = 1'b1;
    for (int q = 9; q < 13; q++)
      send(full_store(q, 100, 4, 1'b0, 1'b1));

    // Cut store appended to an open write
    a = full_store(5, 200, 4, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST_NOT;
    send(a);
    wait_ingress_idle();
    wait_core(100);
    b = full_store(5, 204, 40, 1'b0, 1'b0);
    b.pause_after = 15;
    send(b);
    while (!ingress_at(b, 15))
      @(negedge pcie_clk);
    wait_core(100);
    fork
      pcie_reset(20);
      begin
        wait_core(5);
        egress_hold = 1'b0;
        send_read(make_read(7, 1'b0, 128));
      end
    join
    send(full_store(5, 204, 2, 1'b0, 1'b1));
    wait_drained("cut store in an open write");

    // Cut store inside which the write reached 128 beats
    a = full_store(6, 300, 120, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST;
    send(a);
    b = full_store(6, 420, 20, 1'b0, 1'b0);
    b.pause_after = 15;
    send(b);
    while (!ingress_at(b, 15))
      @(negedge pcie_clk);
    wait_core(100);
    pcie_reset(8);
    send(full_store(6, 420, 1, 1'b0, 1'b1));
    wait_drained("cut store across 128 beats");

    // Reset while a long store streams in at full rate
    a = full_store(30, 100, 6, 1'b0, 1'b0);
    a.after = BOUNDARY_MUST_NOT;
    send(a);
    wait_ingress_idle();
    wait_core(100);
    b = full_store(30, 106, 60, 1'b0, 1'b0);
    send(b);
    while (!ingress_at(b, 30))
      @(negedge pcie_clk);
    pcie_reset(5);
    send(full_store(30, 106, 2, 1'b0, 1'b1));
    wait_drained("reset in a streaming store");

    wait_drained("pcie_reset");
    read_register(REG_STALE_ACKS, 1'b1);
    read_register(REG_OUTSTANDING, 1'b1);
    wait_drained("pcie_reset registers");
  endtask

  task automatic run_core_reset();
    int stale_tag;

    begin_run(1'b0, IDLE_TIMEOUT_RESET);

    // Reset while idle with the unit gates closed: the register, the open
    // write and the queued operations from before must all be gone
    write_register(REG_IDLE_TIMEOUT, 64'h3FF);
    send(full_store(6, 3000, 2, 1'b0, 1'b0));
    wait_ingress_idle();
    wait_core(400);
    core_reset(4);
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    read_register(REG_OUTSTANDING, 1'b1);
    wait_core(1200);
    wait_drained("first cycle after the gated reset");
    ack_hold = 1'b1;
    configure_regions();
    for (int q = 0; q < 4; q++)
      send(full_store(q, 3000, 3, 1'b0, 1'b1));
    send_read(make_read(8, 1'b0, 64));
    wait_ingress_idle();
    wait_core(700);
    core_reset(4);
    ack_hold = 1'b0;
    read_register(REG_OUTSTANDING, 1'b1);
    wait_core(400);
    wait_drained("queued operations before the gated reset");
    configure_regions();
    send(command(FUNCTION_WRITE_ENTRY, PAGE_SCRATCH, {128'd0, regions[9]}));
    ack_delay_min        = 5;
    ack_delay_max        = 80;
    egress_ready_percent = 80;

    background = 1'b1;
    fork
      begin
        while (background) begin
          while (background && ingress_queue.size() < 3)
            send(traffic_store());
          if (traffic.chance(4))
            send_read(make_read(traffic.range(0, NUM_QP - 1), 1'b0, 64));
          wait_core(1);
        end
      end
    join_none
    wait_core(1500);
    while (model.outstanding.size() == 0)
      wait_core(1);
    begin
      int tags[$];
      foreach (model.outstanding[t])
        tags.push_back(t);
      stale_tag = tags[0];
    end
    background = 1'b0;

    // Mid-traffic reset between two stores, the next store still offered;
    // then a stale ack, a read, a command and a store in the first cycle
    @(negedge pcie_clk);
    while (ingress_busy && ingress_index > 0)
      @(negedge pcie_clk);
    core_rst_n = 1'b0;
    model.reset_state();
    ack_pending.delete();
    forced_acks.delete();
    read_queue.delete();
    ingress_queue.delete();
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    forced_acks.push_back(ack_word(stale_tag, 0, '0));
    send_read(make_read(5, 1'b0, 32));
    send(command(FUNCTION_READ_ENTRY, PAGE_SCRATCH, 256'd0));
    send(command(FUNCTION_WRITE_ENTRY, 5, {128'd0, regions[5]}));
    send(full_store(5, 50, 3, 1'b0, 1'b1));
    wait_drained("first cycle after core reset");
    read_register(REG_STALE_ACKS, 1'b1);
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    read_register(REG_FAULTS, 1'b1);
    wait_drained("registers after core reset");

    // Traffic resumes on the restored table
    configure_regions();
    for (int i = 0; i < 60; i++)
      send(traffic_store());
    wait_drained("traffic after core reset");
    check_quiet_registers("core_reset");
  endtask

  task automatic run_pool();
    longint taken;
    longint stalled;
    int     n;

    begin_run(1'b1, 16'hFFFF);
    ack_hold = 1'b1;
    for (int i = 0; i < NUM_TAGS; i++)
      send(make_store(9, 100 + 2 * i, traffic.range(0, 31), 1, 1'b0, 1'b1));
    n = 0;
    while (model.tags_held < NUM_TAGS) begin
      wait_core(1);
      n++;
      if (n > 20000) begin
        model.fail($sformatf("pool: %0d of 256 writes released with acks held", model.tags_held));
        end_run();
      end
    end
    read_register(REG_OUTSTANDING, 1'b1);
    wait_core(100);
    if (model.readbacks_expected.size() != 0)
      model.fail("pool: read-back not returned while every tag is held");

    // Pool empty: nothing more may leave, and the ports fill up
    for (int i = 0; i < 300; i++)
      send(make_store(9, 2000 + i, 0, 32, 1'b0, 1'b1));
    for (int i = 0; i < 40; i++)
      send_read(make_read(10 + i % 4, 1'b0, 64));
    taken   = ingress_accepted;
    stalled = 0;
    for (int i = 0; i < 3000; i++) begin
      @(negedge pcie_clk);
      if (ingress_accepted == taken)
        stalled++;
      else
        stalled = 0;
      taken = ingress_accepted;
    end
    if (stalled < 500)
      model.fail($sformatf("pool: ingress still taking stores with every tag held (%0d beats queued)",
                           ingress_queue.size()));
    if (read_queue.size() == 0)
      $display("pool: all 40 read descriptors were taken while every tag was held");
    else
      $display("pool: read_desc_ready held low with %0d descriptors waiting", read_queue.size());
    if (model.tags_held != NUM_TAGS)
      model.fail($sformatf("pool: %0d operations out with 256 tags", model.tags_held));
    if (model.in_flight_max[9] <= 200)
      model.fail($sformatf("pool: only %0d operations in flight on QP 9", model.in_flight_max[9]));

    ack_delay_min = 1;
    ack_delay_max = 40;
    ack_hold      = 1'b0;
    wait_drained("pool", 100000);
    check_quiet_registers("pool");
    $display("pool: at most %0d operations in flight on QP 9, %0d tags held", model.in_flight_max[9], model.tags_held_max);
  endtask

  task automatic run_long_store_reads();
    store_item a;

    begin_run(1'b1, 16'hFFFF);
    ack_delay_min = 5;
    ack_delay_max = 30;

    // 128-beat store with one read per beat
    send(full_store(1, 1000, MAX_BEATS, 1'b0, 1'b0));
    for (int i = 0; i < MAX_BEATS; i++) begin
      @(negedge pcie_clk);
      send_read(make_read(1, 1'b0, traffic.range(1, MAX_LENGTH)));
    end
    send(full_store(1, 1200, 1, 1'b0, 1'b1));
    wait_drained("reads during a long store", 100000);

    // The long store appended to an open write, split at 128 beats
    a = full_store(1, 2000, 64, 1'b0, 1'b0);
    send(a);
    wait_ingress_idle();
    wait_core(50);
    send(full_store(1, 2064, MAX_BEATS, 1'b0, 1'b0));
    for (int i = 0; i < MAX_BEATS; i++) begin
      @(negedge pcie_clk);
      send_read(make_read(1, i % 16 == 5, traffic.range(1, MAX_LENGTH)));
    end
    send(full_store(1, 2192, 1, 1'b0, 1'b1));
    wait_drained("reads during a split store", 100000);
    check_quiet_registers("long_store_reads");
  endtask

  task automatic run_random();
    longint target;
    longint start;

    begin_run(1'b0, IDLE_TIMEOUT_RESET);
    egress_ready_percent     = traffic.range(60, 100);
    completion_ready_percent = traffic.range(50, 100);
    ack_delay_min            = 1;
    ack_delay_max            = traffic.range(10, 120);
    ack_error_percent        = 5;
    ack_stale_percent        = 1;
    ack_repeat_percent       = 1;
    $display("random: seed %0d, egress ready %0d%%, completion ready %0d%%, ack delay up to %0d",
             seed, egress_ready_percent, completion_ready_percent, ack_delay_max);

    background = 1'b1;
    fork
      while (background) begin
        wait_core(requests.range(5, 60));
        send_read(background_read(5, 5));
      end
    join_none

    target = 5000;
    start  = ingress_accepted;
    while (ingress_accepted - start < target) begin
      while (ingress_queue.size() < 4) begin
        int pick;
        pick = traffic.range(0, 99);
        if (pick < 5)
          send(faulty_store());
        else if (pick < 6)
          send(command(FUNCTION_READ_ENTRY, pick, traffic.beat()));
        else if (pick < 7)
          send(command(FUNCTION_READ_REG, pick % 8, traffic.beat()));
        else if (pick < 8)
          write_register(REG_IDLE_TIMEOUT, 64'(traffic.range(16, 300)));
        else begin
          store_item s;
          s = traffic_store();
          for (int k = 1; k < s.beats.size(); k++)
            if (traffic.chance(20))
              s.beats[k].hdr[1:0] = 2'(traffic.range(0, 3));
          send(s);
        end
      end
      @(negedge pcie_clk);
    end
    background = 1'b0;
    egress_ready_percent     = 100;
    completion_ready_percent = 100;
    ack_stale_percent        = 0;
    ack_repeat_percent       = 0;
    wait_drained("random", 100000);
    check_quiet_registers("random");
  endtask

  // -------------------------------------------------------------------------
  // Spread case
  // -------------------------------------------------------------------------

  int           spread_qp = 0;
  int           spread_offset [NUM_QP];

  // Each store goes to the next QP in turn and starts one beat past the end
  // of its QP's last store, so it is never appended to an open write.
  function automatic store_item spread_store();
    store_item s;
    int        beats;
    beats = traffic.range(1, 4);
    s = full_store(spread_qp, spread_offset[spread_qp], beats, 1'b0, 1'b0);
    spread_offset[spread_qp] += beats + 1;
    spread_qp = (spread_qp + 1) % NUM_QP;
    return s;
  endfunction

  task automatic run_spread();
    longint beats_target;
    longint first_cycle;
    longint first_beats;
    real    rate;

    // The idle timeout is set beyond the window, so that writes close on
    // their QP's next store or for a chunk shortage.
    begin_run(1'b0, 16'hFFFF);
    for (int q = 0; q < NUM_QP; q++) begin
      spread_offset[q]  = 10000;
      writes_retired[q] = 0;
    end
    spread_qp = 0;

    beats_target = 4000;
    first_beats  = ingress_accepted;
    send(spread_store());
    send(spread_store());
    while (ingress_accepted == first_beats)
      @(negedge pcie_clk);
    first_beats = ingress_accepted - 1;
    first_cycle = ingress_last_cycle;
    while (ingress_accepted - first_beats < beats_target) begin
      while (ingress_queue.size() < 4)
        send(spread_store());
      @(negedge pcie_clk);
    end
    wait_ingress_idle();
    rate = real'(ingress_accepted - first_beats) / real'(ingress_last_cycle - first_cycle + 1);

    // Writes still open close on the idle timeout
    write_register(REG_IDLE_TIMEOUT, 64'(IDLE_TIMEOUT_RESET));
    wait_drained("spread");
    for (int q = 0; q < NUM_QP; q++)
      if (writes_retired[q] == 0)
        model.fail($sformatf("spread: no write retired on QP %0d", q));
    check_quiet_registers("spread");
    $display("FIGURE spread_ingress_beats_per_cycle %0.3f", rate);
  endtask

  // -------------------------------------------------------------------------
  // Checks added to runs
  // -------------------------------------------------------------------------

  bit           pair_watch = 0;
  realtime      pair_egress_time [int];

  always @(posedge core_clk) begin : pair_monitor
    if (pair_watch && core_rst_n === 1'b1 && egress_valid === 1'b1 && egress_ready === 1'b1 &&
        egress_first === 1'b1 && egress_desc[1:0] == TYPE_WRITE) begin
      int qp;
      qp = int'(egress_desc[10:3]);
      if (!pair_egress_time.exists(qp))
        pair_egress_time[qp] = $realtime;
    end
  end

  // Two one-beat stores on neighbouring QPs go idle together. The second
  // close may wait for the first, and the idle window then grants it two
  // cycles more, never a whole turn of the idle scan. The scan only runs
  // while the converter is awake, so the pairs are spread over the QPs to
  // meet the scan at different points.
  task automatic check_idle_close_pairs();
    int timeout;

    // The table was cleared by the core reset of the latency run
    configure_regions();
    timeout = 40;
    write_register(REG_IDLE_TIMEOUT, 64'(timeout));
    wait_drained("idle pairs setup");
    pair_watch = 1'b1;

    for (int trial = 0; trial < 12; trial++) begin
      store_item pair[2];
      int        qp;
      int        n;

      qp = (3 + 17 * trial) % (NUM_QP - 2);
      pair_egress_time.delete();
      for (int i = 0; i < 2; i++) begin
        pair[i] = full_store(qp + i, 3000 + 20 * trial, 1, 1'b0, 1'b0);
        pair[i].after = BOUNDARY_MAY;
        send(pair[i]);
      end
      wait_ingress_idle();

      n = 0;
      while (!(pair_egress_time.exists(qp) && pair_egress_time.exists(qp + 1)) && n < timeout + 600) begin
        wait_core(1);
        n++;
      end

      // Store to egress bound plus the idle window, with one close ahead
      for (int i = 0; i < 2; i++) begin
        int cycles;
        int limit;
        limit = 20 + timeout + NUM_QP + 8 + 2;
        if (!pair_egress_time.exists(qp + i)) begin
          model.fail($sformatf("idle pair: write on QP %0d not released within %0d cycles (idle_timeout %0d)",
                               qp + i, timeout + 600, timeout));
        end else begin
          cycles = int'($ceil((pair_egress_time[qp + i] - pair[i].last_time) / core_period_ns - 0.001));
          $display("idle pair: trial %0d, QP %0d released %0d cycles after its store (limit %0d)",
                   trial, qp + i, cycles, limit);
          if (cycles > limit)
            model.fail($sformatf("idle pair: write on QP %0d released %0d cycles after its store, above %0d with idle_timeout %0d",
                                 qp + i, cycles, limit, timeout));
          void'(check_merge_to_egress("idle pair", qp + i, pair[i].last_time, timeout, timeout + NUM_QP + 1 + IDLE_QUEUE_EDGES));
        end
      end
      wait_drained("idle pair");
      wait_core(11 * trial);
    end

    pair_watch = 1'b0;
    write_register(REG_IDLE_TIMEOUT, 64'(IDLE_TIMEOUT_RESET));
    wait_drained("idle pairs");
  endtask

  // Registers read their reset values after the first power-on, with no
  // traffic before, so that a unit left behind a closed gate during reset
  // is seen. The run itself then starts with a power-on of its own.
  task automatic check_power_on_registers();
    model.strict = 1'b1;
    power_on();
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    read_register(REG_STALE_ACKS, 1'b1);
    read_register(REG_FAULTS, 1'b1);
    read_register(REG_NUM_QP, 1'b1);
    read_register(REG_OUTSTANDING, 1'b1);
    wait_drained("registers after power-on");
  endtask

  // A store appended to a write that ends on a chunk boundary takes a new
  // chunk. The block works on another QP in between, so the append reads
  // its write from the context memory, and nothing follows it.
  task automatic check_chunk_chains();
    store_item a;

    for (int round = 0; round < 4; round++) begin
      int beats;
      int offset;
      beats  = CHUNK_BEATS * (round % 3 + 1);
      offset = 6000 + 200 * round;
      a = full_store(18, offset, beats, 1'b0, 1'b0);
      a.after = BOUNDARY_MUST_NOT;
      send(a);
      send(full_store(19, offset, 1, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(40);
      send(full_store(18, offset + beats, 1 + round, 1'b0, 1'b1));
      wait_drained("append at a chunk boundary");
    end
  endtask

  // Each QP in turn gets a write, two reads and a write behind a closed
  // egress, so that it is granted with a follow entry and a link behind it,
  // and the last append meets a follow entry of the other type. Acks are
  // held when egress opens, so exactly 16 reads may leave.
  task automatic check_deep_lists();
    for (int first = 0; first < NUM_QP; first += 16) begin
      int last;
      int n;
      last = (first + 16 < NUM_QP) ? first + 16 : NUM_QP;

      egress_hold = 1'b1;
      for (int q = first; q < last; q++)
        send(full_store(q, 7000 + 4 * first, 1, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(50);
      for (int q = first; q < last; q++) begin
        send_read(make_read(q, 1'b0, 64));
        send_read(make_read(q, 1'b0, 128));
      end
      while (read_queue.size() > 0)
        wait_core(1);
      wait_core(50);
      for (int q = first; q < last; q++)
        send(full_store(q, 7002 + 4 * first, 1, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(100);

      ack_hold    = 1'b1;
      egress_hold = 1'b0;
      n = 0;
      while (model.reads_out < READ_CREDITS && n < 2000) begin
        wait_core(1);
        n++;
      end
      wait_core(200);
      if (model.reads_out != READ_CREDITS)
        model.fail($sformatf("deep lists on QPs %0d to %0d: %0d reads out with acks held, %0d expected",
                             first, last - 1, model.reads_out, READ_CREDITS));
      ack_hold = 1'b0;
      wait_drained("deep lists");
    end
  endtask

  // Each QP in turn gets a write, a fenced write and a write, with slow
  // acks, so that the last write is appended while the fenced one waits as
  // the QP's next release for the first to retire.
  task automatic check_fenced_appends();
    int delay_min;
    int delay_max;

    delay_min     = ack_delay_min;
    delay_max     = ack_delay_max;
    ack_delay_min = 100;
    ack_delay_max = 120;
    for (int first = 0; first < NUM_QP; first += 16) begin
      for (int q = first; q < first + 16 && q < NUM_QP; q++) begin
        send(full_store(q, 8000, 1, 1'b0, 1'b1));
        send(full_store(q, 8002, 1, 1'b1, 1'b1));
        send(full_store(q, 8004, 1, 1'b0, 1'b1));
      end
      wait_drained("fenced appends");
    end
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
  endtask

  // With every tag held, read descriptors still pass the store boundary
  // and queue up inside the block. Tags are then freed one at a time, so
  // that each waiting read moves up by one place, and every read must still
  // leave intact and in order.
  task automatic check_pool_refill();
    int n;

    ack_hold = 1'b1;
    for (int i = 0; i < NUM_TAGS; i++)
      send(make_store(11, 5000 + 2 * i, 0, 32, 1'b0, 1'b1));
    n = 0;
    while (model.tags_held < NUM_TAGS) begin
      wait_core(1);
      n++;
      if (n > 20000) begin
        model.fail($sformatf("pool refill: %0d of 256 writes released with acks held", model.tags_held));
        end_run();
      end
    end

    for (int i = 0; i < 12; i++)
      send_read(make_read(12 + i % 4, 1'b0, 64 + i));
    wait_core(200);

    // Acks for the oldest writes, one per step
    for (int step = 0; step < 8; step++) begin
      ack_entry_t entry;
      entry = ack_pending.pop_front();
      forced_acks.push_back(ack_word(entry.tag, entry.status, '0));
      wait_core(60);
    end

    ack_hold = 1'b0;
    wait_drained("pool refill", 100000);
    check_quiet_registers("pool refill");
  endtask

  // A store is cut by an ingress reset while the core side is blocked by an
  // empty pool, so that its cut token is still waiting in the FIFO when the
  // reset ends. Tags then come back one at a time, a second reset follows
  // with no store in flight, and traffic resumes. The delay moves the end of
  // the wait by one cycle per trial.
  task automatic check_held_cut_token(int delay);
    store_item cut;
    int        n;

    ack_hold = 1'b1;
    for (int i = 0; i < NUM_TAGS; i++)
      send(make_store(11, 9000 + 2 * i, 0, 32, 1'b0, 1'b1));
    n = 0;
    while (model.tags_held < NUM_TAGS) begin
      wait_core(1);
      n++;
      if (n > 20000) begin
        model.fail($sformatf("held cut token: %0d of 256 writes released with acks held", model.tags_held));
        end_run();
      end
    end

    send(full_store(20, 100 + 10 * delay, 2, 1'b0, 1'b1));
    cut = full_store(21, 100 + 40 * delay, 20, 1'b0, 1'b1);
    cut.pause_after = 8;
    send(cut);
    while (!ingress_at(cut, 8))
      @(negedge pcie_clk);
    wait_core(50);
    pcie_reset(10);
    wait_core(delay);

    // Acks for the oldest writes, one per step
    for (int step = 0; step < 6; step++) begin
      ack_entry_t entry;
      entry = ack_pending.pop_front();
      forced_acks.push_back(ack_word(entry.tag, entry.status, '0));
      wait_core(40);
    end
    wait_core(100);

    pcie_reset(6);
    ack_hold = 1'b0;
    send(full_store(21, 100 + 40 * delay, 3, 1'b0, 1'b1));
    send(full_store(22, 100 + 10 * delay, 2, 1'b0, 1'b0));
    send(full_store(22, 102 + 10 * delay, 1, 1'b0, 1'b1));
    wait_drained("held cut token", 100000);
  endtask

  task automatic check_held_cut_tokens();
    for (int delay = 0; delay < 4; delay++)
      check_held_cut_token(delay);
    check_quiet_registers("held cut tokens");
  endtask

  // Stores fill the FIFO to its 64 beats behind a closed egress, and an
  // ingress reset then cuts the store in flight. The oldest beats in the
  // FIFO belong to complete stores, and the cut word must wait for room
  // rather than take the entry of one of them.
  task automatic check_full_fifo_cut();
    longint accepted;
    int     still;
    int     cuts;

    cuts = 0;

    for (int trial = 0; trial < 4; trial++) begin
      egress_hold = 1'b1;
      for (int i = 0; i < 40; i++)
        send(full_store(40 + i % 6, 14000 + 2000 * trial + 40 * i, 17 + 3 * trial, 1'b0, 1'b1));

      // Ingress stops inside a store
      still = 0;
      accepted = ingress_accepted;
      while (still < 300) begin
        @(negedge pcie_clk);
        if (ingress_accepted == accepted)
          still++;
        else
          still = 0;
        accepted = ingress_accepted;
      end
      if (ingress_busy && ingress_index > 0)
        cuts++;

      pcie_reset(4 + trial);
      wait_core(40);
      egress_hold = 1'b0;
      send(full_store(46, 14000 + 300 * trial, 3, 1'b0, 1'b1));
      wait_drained("full fifo cut", 100000);
    end
    if (cuts == 0)
      model.fail("full fifo cut: ingress stopped between stores in every trial, so no store was cut");
  endtask

  // Core resets of the shortest width, two core_clk cycles, end before the
  // FIFO handshake has crossed both domains. Beats taken before the reset
  // must still be discarded, and the port must open as the short-reset
  // timing gives.
  task automatic check_short_core_resets();
    store_item a;
    int        qp;

    phase_watch = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      qp = 8 + 2 * phase;
      a = full_store(qp, 500, 60, 1'b0, 1'b1);
      send(a);
      while (!ingress_at(a, 10 + phase))
        @(negedge pcie_clk);
      ingress_first_edge      = -1;
      ingress_first_fall_edge = -1;

      at_phase(1'b1, phase);
      trial_change(TRIAL_CORE_FALL);
      core_rst_n = 1'b0;
      model.reset_state();
      ack_pending.delete();
      forced_acks.delete();
      read_queue.delete();
      ingress_queue.delete();
      ingress_enable = 1'b0;
      @(posedge core_clk);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      short_reset = 1'b1;
      trial_change(TRIAL_CORE_RISE);
      core_rst_n = 1'b1;

      // Beats taken before ingress_ready falls are discarded, and this
      // reset ends before then, so the next store waits for the port to shut
      while (fall_edges < CORE_FALL_SHUT)
        @(negedge pcie_clk);
      send(command(FUNCTION_WRITE_ENTRY, qp + 1, {128'd0, regions[qp + 1]}));
      send(full_store(qp + 1, 700, 3, 1'b0, 1'b1));
      ingress_enable = 1'b1;

      while (ingress_first_edge < 0 && change_edges < 60)
        @(negedge pcie_clk);
      if (ingress_first_fall_edge < 1 || ingress_first_fall_edge > CORE_SHORT_TAKE)
        model.fail($sformatf("short core reset at phase %0d: first beat taken at pcie_clk edge %0d from its fall, by edge %0d expected",
                             phase, ingress_first_fall_edge, CORE_SHORT_TAKE));
      trial_step = TRIAL_IDLE;
      wait_drained("short core reset");
      configure_regions();
    end
    phase_watch = 1'b0;
    check_quiet_registers("short core resets");
  endtask

  // Egress takes beats in an irregular pattern while writes to many chunks
  // stream in, so that reads keep taking the bank that a write wants and
  // the skid buffer fills and drains in every order of its entries.
  task automatic check_skid_order();
    for (int round = 0; round < 6; round++) begin
      egress_hold = 1'b1;
      for (int i = 0; i < 40; i++)
        send(full_store(i, 80000 + 400 * round + 2 * i, 1 + (i + round) % 3, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(300);
      egress_ready_percent = 35 + 10 * round;
      egress_hold = 1'b0;
      for (int i = 0; i < 30; i++)
        send(full_store((7 * i + round) % NUM_QP, 90000 + 400 * round + 40 * i, 2 + (i * 5 + round) % 31, 1'b0, 1'b1));
      wait_drained("skid order");
    end
    egress_ready_percent = 100;
  endtask

  // -------------------------------------------------------------------------
  // Chain reads under egress back-pressure
  // -------------------------------------------------------------------------

  // A three-chunk write is held at the port after each of its beats in
  // turn, and a five-chunk write on another QP is sent during the hold.
  // With the block otherwise empty, the new write can take a chunk that the
  // held write has returned, fill it and link it to another chunk.
  task automatic run_egress_chain_hold();
    int     first_beats;
    int     second_beats;
    int     errors;
    int     cycles;
    longint base;

    begin_run(1'b0, 16'hFFFF);
    first_beats  = 3 * CHUNK_BEATS;
    second_beats = 5 * CHUNK_BEATS;

    for (int hold = 0; hold < first_beats; hold++) begin
      errors = model.errors;

      egress_hold = 1'b1;
      base = egress_beats;
      send(full_store(20, 40000 + 400 * hold, first_beats, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(60);

      // Let hold beats through. egress_ready for the next edge is already
      // driven, so the hold is raised as the last of them is about to be
      // taken.
      egress_hold = 1'b0;
      cycles = 0;
      while (egress_beats - base + longint'(egress_valid === 1'b1 && egress_ready === 1'b1) < hold) begin
        @(negedge core_clk);
        cycles++;
        if (cycles > 200) begin
          model.fail($sformatf("egress_hold: %0d of %0d beats out after %0d cycles with egress_ready high",
                               egress_beats - base, hold, cycles));
          end_run();
        end
      end
      egress_hold = 1'b1;
      wait_core(4);
      if (egress_beats - base != hold)
        model.fail($sformatf("egress_hold: %0d beats taken, the hold was set after %0d", egress_beats - base, hold));

      // New write during the hold
      send(full_store(21, 40000 + 400 * hold, second_beats, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(60);
      egress_hold = 1'b0;
      wait_drained("egress chain hold", 5000);

      // The block's chunk state is no longer known after a wrong chain read
      if (model.errors != errors) begin
        model.fail($sformatf("egress_hold: %0d wrong beats with egress held after %0d of %0d beats, %0d-beat chunks",
                             model.errors - errors, hold, first_beats, CHUNK_BEATS));
        end_run();
      end
    end
    $display("egress_hold: %0d-beat write held after each of its beats, %0d-beat write sent during the hold, %0d-beat chunks",
             first_beats, second_beats, CHUNK_BEATS);
    check_quiet_registers("egress_hold");
  endtask

  // -------------------------------------------------------------------------
  // FIFO flush and skid buffer checks
  // -------------------------------------------------------------------------

  // Holds one phase of pcie_clk for the given time. The clock process reads
  // the period at each edge, so the phase after the next edge is stretched
  // and the period is restored before the edge after it.
  task automatic stretch_pcie_clock(real hold_ns);
    real period;
    period = pcie_period_ns;
    pcie_period_ns = 2.0 * hold_ns;
    @(pcie_clk);
    #(DRIVE_DELAY);
    pcie_period_ns = period;
  endtask

  // A core reset of the shortest width with the FIFO full behind a closed
  // egress, and pcie_clk held just after core_rst_n rises, so the core logic
  // is out of reset long before the write side can answer the flush. FIFO
  // reads must stay stopped until the handshake completes, and no beat from
  // before the reset may reach region_check.
  task automatic check_flush_clock_pause();
    longint accepted;
    int     still;

    for (int trial = 0; trial < 2; trial++) begin
      egress_hold = 1'b1;
      for (int i = 0; i < 48; i++)
        send(full_store(i, 40000 + 2000 * trial + 20 * i, (i % 8 == 7) ? 1 : 16, 1'b0, 1'b1));
      still = 0;
      accepted = ingress_accepted;
      while (still < 400) begin
        @(negedge pcie_clk);
        if (ingress_accepted == accepted)
          still++;
        else
          still = 0;
        accepted = ingress_accepted;
      end

      ingress_enable = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      model.reset_state();
      ack_pending.delete();
      forced_acks.delete();
      read_queue.delete();
      ingress_queue.delete();
      @(posedge core_clk);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      egress_hold = 1'b0;
      stretch_pcie_clock(30.0 + 20.0 * trial);

      wait_core(200);
      ingress_enable = 1'b1;
      configure_regions();
      for (int i = 0; i < 6; i++)
        send(full_store(3 * i + trial, 900 + 20 * trial, 2 + i, 1'b0, 1'b1));
      wait_drained("flush with pcie_clk held");
    end
    check_quiet_registers("flush with pcie_clk held");
  endtask

  // One-beat writes that are written while egress reads bank 0 take bank 1.
  // Fences hold them until the acks ahead of them come one per cycle, so that
  // egress then reads bank 1 back to back while two long writes stream in.
  // Every odd beat of those writes meets the read, and four in a row fill the
  // skid buffer with bank 1 beats, which must still drain oldest first.
  task automatic check_second_bank_skid();
    for (int round = 0; round < 4; round++) begin
      int offset;
      offset = 110000 + 1000 * round;

      // Writes in bank 0, held behind egress
      ack_hold    = 1'b1;
      egress_hold = 1'b1;
      for (int i = 0; i < 40; i++)
        send(full_store(i, offset + 2 * i, 1, 1'b0, 1'b1));
      wait_ingress_idle();
      wait_core(100);

      // Fenced writes behind QPs 20 to 35 arrive while egress reads bank 0
      egress_hold = 1'b0;
      for (int i = 20; i < 36; i++)
        send(full_store(i, offset + 2 * i + 1, 1, 1'b1, 1'b1));
      wait_ingress_idle();
      wait_core(100);

      // Long writes in flight while the fenced writes are freed
      send(full_store(40, offset + 100, 40, 1'b0, 1'b1));
      send(full_store(41, offset + 200, 40, 1'b0, 1'b1));
      wait_core(3 * round);

      // Acks of the writes ahead of the fenced ones, in egress order
      for (int i = ack_pending.size() - 1; i >= 0; i--) begin
        int qp;
        qp = model.outstanding.exists(ack_pending[i].tag) ? model.outstanding[ack_pending[i].tag].qp : -1;
        if (qp >= 20 && qp < 36) begin
          forced_acks.push_front(ack_word(ack_pending[i].tag, ack_pending[i].status, '0));
          ack_pending.delete(i);
        end
      end
      wait_core(300);

      ack_hold = 1'b0;
      wait_drained("second bank skid");
    end
  endtask

  // -------------------------------------------------------------------------
  // Runs of the design review cases
  // -------------------------------------------------------------------------

  // An idle write under back-to-back one-beat stores and reads on other QPs.
  // The bound counts from the store's last handshake: 11 cycles to M (the
  // latency budget), the interface's timeout plus NUM_QP + 8 and one cycle a
  // read, 3 for the output FIFO ahead of it and 9 from there to the port,
  // and NUM_QP - 1 grants of other QPs ahead in the round-robin pick.
  task automatic idle_close_under_load(int qp, int timeout, int read_gap);
    store_item s;
    longint    start;
    longint    reads_before;
    longint    stores_before;
    int        reads;
    int        bound;
    int        other;
    int        n;

    watch_qp   = qp;
    watch_seen = 1'b0;
    s = full_store(qp, 900, 1, 1'b0, 1'b0);
    s.after = BOUNDARY_MAY;
    send(s);

    start         = -1;
    other         = qp;
    reads_before  = reads_accepted;
    stores_before = model.stores_accepted;
    bound         = timeout + 2 * NUM_QP + 32;
    n             = 0;
    while (!watch_seen && n < bound + 400) begin
      while (ingress_queue.size() < 4) begin
        other = (other + 1) % NUM_QP;
        if (other == qp)
          other = (other + 1) % NUM_QP;
        send(full_store(other, 4000 + n, 1, 1'b0, 1'b1));
      end
      if (n % read_gap == read_gap - 1)
        send_read(make_read(other, 1'b0, 64));
      wait_core(1);
      n++;
      if (start < 0 && s.last_time > 0.0)
        start = core_cycle;
    end
    reads = int'(reads_accepted - reads_before) + 2;

    if (!watch_seen) begin
      model.fail($sformatf("idle write on QP %0d not released in %0d cycles of one-beat stores (idle_timeout %0d)",
                           qp, n, timeout));
    end else begin
      if (watch_cycle - start < timeout)
        model.fail($sformatf("idle write on QP %0d released %0d cycles after its store, before idle_timeout %0d",
                             qp, watch_cycle - start, timeout));
      else if (watch_cycle - start > bound + reads)
        model.fail($sformatf("idle write on QP %0d released %0d cycles after its store, bound %0d (idle_timeout %0d, %0d reads)",
                             qp, watch_cycle - start, bound + reads, timeout, reads - 2));
      $display("idle_close: QP %0d released %0d cycles after its store, bound %0d, idle_timeout %0d, %0d stores and %0d reads taken meanwhile",
               qp, watch_cycle - start, bound + reads, timeout, model.stores_accepted - stores_before, reads - 2);
      void'(check_merge_to_egress("idle close", qp, s.last_time, timeout, -1));
    end
    watch_qp = -1;
    wait_drained("idle close under load");
  endtask

  task automatic run_idle_close();
    begin_run(1'b1, IDLE_TIMEOUT_RESET);
    idle_close_under_load(5, IDLE_TIMEOUT_RESET, 8);
    idle_close_under_load(NUM_QP - 1, IDLE_TIMEOUT_RESET, 4);
    write_register(REG_IDLE_TIMEOUT, 64'd16);
    wait_ingress_idle();
    idle_close_under_load(0, 16, 8);
    write_register(REG_IDLE_TIMEOUT, 64'd200);
    wait_ingress_idle();
    idle_close_under_load(23, 200, 8);
    check_quiet_registers("idle_close");
  endtask

  // -------------------------------------------------------------------------
  // Idle close against a newer store
  // -------------------------------------------------------------------------

  // A write that has taken a store stays open for idle_timeout cycles after
  // the store's merge, which the interface puts about 10 cycles after its
  // ingress handshake. The bound keeps 8 of those, leaving 2 for the phase of
  // the FIFO crossing, and counts nothing from the queue to the port.
  localparam int NEWER_MERGE_CYCLES = 8;

  int           newer_qp = -1;
  logic [127:0] newer_writes [$];
  realtime      newer_times [$];
  int           newer_appended;
  int           newer_split;
  real          newer_earliest [2];

  always @(posedge core_clk) begin : newer_store_monitor
    if (newer_qp >= 0 && core_rst_n === 1'b1 && egress_valid === 1'b1 && egress_ready === 1'b1 &&
        egress_first === 1'b1 && egress_desc[1:0] == TYPE_WRITE && int'(egress_desc[10:3]) == newer_qp) begin
      newer_writes.push_back(egress_desc);
      newer_times.push_back($realtime);
    end
  end

  // Store A goes idle on QP 0, and the contiguous one-beat store B follows
  // while A's idle close may be waiting, with a 24-beat store of QP 1 right
  // behind B, beside whose middle beats the close can be made. B may be
  // appended or start a write of its own, but the write that holds B's bytes
  // must stay open for the timeout after B's merge. Returns the core cycles
  // from A's merge to B's.
  function automatic longint newer_store_check(int timeout, store_item a, store_item b, int offset);
    logic [55:0] b_raddr;
    int          holders;
    b_raddr = regions[0][55:0] + 56'(32 * (offset + 2));
    holders = 0;
    foreach (newer_writes[i]) begin
      logic [55:0] raddr;
      int          length;
      bit          holds_b;
      real         cycles;
      raddr   = newer_writes[i][87:32];
      length  = int'(newer_writes[i][31:19]);
      holds_b = b_raddr >= raddr && b_raddr - raddr < 56'(length);
      cycles  = (newer_times[i] - (holds_b ? b.last_time : a.last_time)) / core_period_ns;
      if (cycles < real'(timeout + NEWER_MERGE_CYCLES))
        model.fail($sformatf("stale idle close: B taken %0.1f cycles after A, write of %0d bytes on QP 0 left %0.1f cycles after store %s, below idle_timeout %0d + %0d",
                             (b.first_time - a.last_time) / core_period_ns, length, cycles,
                             holds_b ? "B" : "A", timeout, NEWER_MERGE_CYCLES));
      if (holds_b) begin
        holders++;
        if (raddr == b_raddr)
          newer_split++;
        else
          newer_appended++;
        if (cycles < newer_earliest[raddr == b_raddr])
          newer_earliest[raddr == b_raddr] = cycles;
      end
    end
    if (holders != 1)
      model.fail($sformatf("stale idle close: B taken %0.1f cycles after A, %0d writes of QP 0 hold its bytes, 1 expected",
                           (b.first_time - a.last_time) / core_period_ns, holders));
    return merge_edge(b.first_time) - merge_edge(a.last_time);
  endfunction

  // B is taken gap pcie_clk cycles after A's last beat, and A is queued at a
  // pcie_clk edge that falls in the given eighth of the core_clk cycle.
  task automatic stale_close_trial(int timeout, int gap, real phase, int offset, output int distance);
    store_item a;
    store_item b;
    real       position;

    newer_writes.delete();
    newer_times.delete();
    a = full_store(0, offset, 2, 1'b0, 1'b0);
    a.after = BOUNDARY_MAY;
    b = full_store(0, offset + 2, 1, 1'b0, 1'b0);
    b.after = BOUNDARY_MAY;

    do begin
      @(negedge pcie_clk);
      position = $realtime / core_period_ns;
      position = position - $floor(position);
    end while (position < phase || position >= phase + 0.125);
    send(a);
    while (a.last_time == 0.0)
      @(negedge pcie_clk);

    // B is queued one and a half cycles ahead of its handshake
    repeat (gap - 2)
      @(negedge pcie_clk);
    send(b);
    send(full_store(1, offset, 24, 1'b0, 1'b1));
    wait_drained("stale idle close");
    distance = int'(newer_store_check(timeout, a, b, offset));
  endtask

  // A's idle write is queued from idle_timeout to idle_timeout + NUM_QP + 8
  // cycles after A's merge, wherever the scan stands, and the sweep must
  // bring B's merge to every cycle of that window, with 2 to spare at each
  // end. Whole pcie_clk cycles between A and B skip about one core_clk cycle
  // in 17, so every gap is run with A at two phases of core_clk half a cycle
  // apart. The run fails if a cycle is still missed.
  task automatic run_stale_idle_close();
    int timeout;
    int low;
    int high;
    int trials;
    int distance;
    int first;
    int last;
    bit covered [int];

    timeout = 40;
    begin_run(1'b1, timeout);
    ack_delay_min     = 2;
    ack_delay_max     = 6;
    newer_qp          = 0;
    newer_appended    = 0;
    newer_split       = 0;
    newer_earliest[0] = 1.0e9;
    newer_earliest[1] = 1.0e9;
    low    = timeout - 2;
    high   = timeout + NUM_QP + 10;
    trials = 0;
    for (int gap = int'($floor((low - 2) * core_period_ns / pcie_period_ns));
         gap <= int'($ceil(high * core_period_ns / pcie_period_ns)); gap++)
      for (int side = 0; side < 2; side++) begin
        stale_close_trial(timeout, gap, 0.5 * side, 6000 + 4 * trials, distance);
        covered[distance] = 1'b1;
        trials++;
        wait_core(60);
      end
    newer_qp = -1;

    for (int cycles = low; cycles <= high; cycles++)
      if (!covered.exists(cycles))
        model.fail($sformatf("stale idle close: no trial merged B %0d cycles after A", cycles));
    void'(covered.first(first));
    void'(covered.last(last));
    $display("stale_idle_close: %0d trials, B merged %0d to %0d cycles after A, appended in %0d (first beat from %0.1f cycles after B) and in its own write in %0d (from %0.1f), bound %0d (idle_timeout %0d)",
             trials, first, last, newer_appended, newer_earliest[0], newer_split, newer_earliest[1],
             timeout + NEWER_MERGE_CYCLES, timeout);
    check_quiet_registers("stale_idle_close");
  endtask

  // A later beat whose header bit 32 differs from the first beat's. Each
  // such beat is shaped to decode as a table write if it were taken as a
  // command, and the entries are read back and used afterwards.
  function automatic store_item config_store(logic [63:0] headers[$], logic [255:0] data[$]);
    store_item s;
    s    = new();
    s.id = next_store_id++;
    foreach (headers[k]) begin
      ingress_beat_t beat;
      beat.data = data[k];
      beat.be   = '1;
      beat.hdr  = headers[k];
      beat.last = (k == headers.size() - 1);
      s.beats.push_back(beat);
    end
    return s;
  endfunction

  task automatic run_config_bit32();
    store_item    s;
    logic [127:0] decoy;
    logic [63:0]  headers[$];
    logic [255:0] data[$];

    begin_run(1'b1, 16'hFFFF);
    for (int round = 0; round < 4; round++) begin
      decoy = random_region(24'hFF_FFFF, 40, 1'b1, 1'b1);

      // Data store, middle beat with bit 32 set, decoding as a write of entry 31
      s = full_store(20, 2048 * (round + 1) + 30, 3, 1'b0, 1'b0);
      s.beats[1].hdr[32]     = 1'b1;
      s.beats[1].data[127:0] = decoy;
      send(s);
      send(full_store(21, 100 + 4 * round, 1, 1'b0, 1'b1));

      // Data store, last beat with bit 32 set, decoding as a write of entry 32
      s = full_store(20, 2048 * (round + 1) + 30, 3, 1'b0, 1'b0);
      s.beats[2].hdr[32]     = 1'b1;
      s.beats[2].data[127:0] = decoy;
      send(s);
      send(full_store(21, 102 + 4 * round, 1, 1'b0, 1'b1));

      // Configuration store, middle beat with bit 32 clear
      regions[33] = random_region(24'hFF_FFFF, 33, 1'b1, 1'b1);
      headers = '{config_header(FUNCTION_WRITE_ENTRY, 33),
                  store_header(1'b0, 22, 34, 1'b0, 1'b0),
                  config_header(FUNCTION_READ_ENTRY, 33)};
      data    = '{{128'd0, regions[33]}, {128'd0, decoy}, 256'd0};
      send(config_store(headers, data));
      send(full_store(22, 200 + 4 * round, 1, 1'b0, 1'b1));

      // Configuration store, last beat with bit 32 clear
      regions[35] = random_region(24'hFF_FFFF, 35, 1'b1, 1'b1);
      headers = '{config_header(FUNCTION_WRITE_ENTRY, 35),
                  config_header(FUNCTION_READ_ENTRY, 35),
                  store_header(1'b0, 22, 35, 1'b0, 1'b0)};
      data    = '{{128'd0, regions[35]}, 256'd1, {128'd0, decoy}};
      send(config_store(headers, data));
      send(full_store(22, 202 + 4 * round, 1, 1'b0, 1'b1));
      wait_drained("bit 32 cases");
    end

    // Entries behind the decoys are unchanged and still in use
    for (int p = 31; p < 36; p++) begin
      send(command(FUNCTION_READ_ENTRY, p, 256'd0));
      send(command(FUNCTION_READ_ENTRY, p, 256'd1));
      send(full_store(p, 300, 2, 1'b0, 1'b1));
    end
    wait_drained("entries after the bit 32 cases");
    check_quiet_registers("config_bit32");
  endtask

  // Tables and contexts start from random macro contents (+macro_seed), at
  // power-up and again after a core reset, which clears no macro.
  task automatic run_random_macros();
    store_item a;

    power_on();
    send(full_store(5, 10, 1, 1'b0, 1'b1));
    send(full_store(200, 10, 2, 1'b0, 1'b1));
    send(command(FUNCTION_READ_ENTRY, 5, 256'd0));
    send(command(FUNCTION_READ_ENTRY, 200, 256'd1));
    wait_drained("unconfigured pages at power-up");

    // First stores of each QP start new writes over random contexts
    configure_regions();
    for (int q = 0; q < NUM_QP; q++)
      send(full_store(q, 10, 1 + q % 3, 1'b0, 1'b1));
    wait_drained("first stores at power-up");

    // Core reset in mid-traffic with an open write on QP 5
    ack_delay_min = 5;
    ack_delay_max = 40;
    a = full_store(5, 500, 4, 1'b0, 1'b0);
    a.after = BOUNDARY_MAY;
    send(a);
    for (int i = 0; i < 24; i++)
      send(traffic_store());
    wait_ingress_idle();
    for (int i = 0; i < 6; i++)
      send(traffic_store());
    while (ingress_queue.size() > 3)
      @(negedge pcie_clk);
    core_reset(5);

    // The table is empty again, although the macro still holds the old entries
    send(full_store(5, 504, 1, 1'b0, 1'b1));
    send(command(FUNCTION_READ_ENTRY, 5, 256'd0));
    wait_drained("unconfigured page after core reset");

    // A store contiguous to the dead write starts a write of its own
    send(command(FUNCTION_WRITE_ENTRY, 5, {128'd0, regions[5]}));
    send(full_store(5, 504, 2, 1'b0, 1'b0));
    send(full_store(5, 506, 1, 1'b0, 1'b1));
    wait_drained("store after the dead write");

    configure_regions();
    for (int i = 0; i < 40; i++)
      send(traffic_store());
    wait_drained("traffic after core reset");
    check_quiet_registers("random_macros");
  endtask

  // -------------------------------------------------------------------------
  // Review findings 26, 28 and 29, and idle closes counted from M
  // -------------------------------------------------------------------------

  // Core edges are numbered here with their times, so that the M edge of a
  // store beat can be found once its write has left.
  localparam int EDGE_HISTORY = 4096;

  // MERGE_EDGES runs from the first core_clk edge after a beat's FIFO write
  // to its M edge, as the specification's latency budget (section 3.6)
  // counts it: two synchroniser edges, the FIFO read, S1, S2, S3, C1, C2 and
  // M. IDLE_QUEUE_EDGES runs from that M edge to the first beat of the QP's
  // idle write when the scan meets the QP as the timeout runs out: the close
  // load, C1, C2, M, enqueue, eligibility, grant, egress slot, beat request,
  // buffer read, egress register and port. The budget's steps add up to 12,
  // but the RTL's earliest idle write leaves at 11, the low end of
  // check_idle_close_edges, so the bound is set there and a close made one
  // cycle early falls below it.
  localparam int MERGE_EDGES      = 8;
  localparam int IDLE_QUEUE_EDGES = 11;

  longint       review_edge = 0;
  realtime      review_edge_time [EDGE_HISTORY];
  longint       write_egress_edge [NUM_QP];
  longint       fault_records = 0;
  int           fault_codes_seen [16];
  longint       writes_retired [NUM_QP];

  always @(posedge core_clk) begin : review_monitor
    review_edge++;
    review_edge_time[review_edge % EDGE_HISTORY] = $realtime;
    if (core_rst_n === 1'b1 && egress_valid === 1'b1 && egress_ready === 1'b1 && egress_first === 1'b1 &&
        egress_desc[1:0] == TYPE_WRITE && int'(egress_desc[10:3]) < NUM_QP)
      write_egress_edge[int'(egress_desc[10:3])] = review_edge;
    if (core_rst_n === 1'b1 && completion_valid === 1'b1 && completion_ready === 1'b1) begin
      if (completion_data[3:0] == KIND_FAULT) begin
        fault_records++;
        if (completion_data[27:20] < 16)
          fault_codes_seen[int'(completion_data[27:20])]++;
      end
      if (completion_data[3:0] == KIND_WRITE && int'(completion_data[11:4]) < NUM_QP)
        writes_retired[int'(completion_data[11:4])]++;
    end
  end

  // Power-up with both resets low from time 0
  int           power_up_edges = 0;
  int           power_up_checks = 0;
  bit           power_up_watch = 1'b1;

  always @(posedge pcie_clk)
    if (power_up_watch)
      power_up_edges++;

  always @(negedge pcie_clk) begin : power_up_ready
    if (power_up_watch) begin
      if (core_rst_n !== 1'b0 || pcie_rst_n !== 1'b0) begin
        power_up_watch = 1'b0;
        if (power_up_checks == 0)
          model.fail("power-up: resets rose before pcie_clk edge 3, ingress_ready not checked");
        else
          $display("power-up: ingress_ready 0 after pcie_clk edges 3 to %0d with both resets low", power_up_edges);
      end else if (power_up_edges >= 3) begin
        power_up_checks++;
        if (ingress_ready !== 1'b0)
          model.fail($sformatf("power-up: ingress_ready %b after pcie_clk edge %0d with both resets low, 0 expected from edge 3",
                               ingress_ready, power_up_edges));
      end
    end
  end

  // M edge of a beat taken at the given pcie_clk edge while nothing holds it
  // up. The FIFO write is one pcie_clk cycle after the handshake.
  function automatic longint merge_edge(realtime taken);
    realtime written;
    longint  first;
    written = taken + pcie_period_ns;
    first   = -1;
    for (longint n = review_edge; n > 0 && n > review_edge - EDGE_HISTORY; n--) begin
      if (review_edge_time[n % EDGE_HISTORY] <= written)
        break;
      first = n;
    end
    return (first < 0) ? -1 : first + MERGE_EDGES;
  endfunction

  // Cycles from the M edge of a QP's last store beat to the first beat of
  // its idle write, which may not be fewer than the timeout and the pipeline
  // above, nor more than the limit where one is given.
  function automatic longint check_merge_to_egress(string what, int qp, realtime taken, int timeout, int limit);
    longint merge;
    longint cycles;
    merge = merge_edge(taken);
    if (merge < 0 || write_egress_edge[qp] <= merge) begin
      model.fail($sformatf("%s: no M edge found before the idle write on QP %0d", what, qp));
      return -1;
    end
    cycles = write_egress_edge[qp] - merge;
    if (cycles < timeout + IDLE_QUEUE_EDGES)
      model.fail($sformatf("%s: idle write on QP %0d left %0d cycles after the M edge of its store, below idle_timeout %0d + %0d",
                           what, qp, cycles, timeout, IDLE_QUEUE_EDGES));
    else if (limit >= 0 && cycles > limit)
      model.fail($sformatf("%s: idle write on QP %0d left %0d cycles after the M edge of its store, above %0d with idle_timeout %0d",
                           what, qp, cycles, limit, timeout));
    return cycles;
  endfunction

  // One-beat stores go idle one QP at a time, each QP a step further on from
  // the last than the one before, so that the idle scan meets the QP at
  // every cycle of its turn after the timeout. The converter clock stops
  // between trials, which holds the scan where the last close left it, and
  // no command may pass in between, since it would wake the converter.
  task automatic check_idle_close_edges();
    int     timeout;
    int     qp;
    longint cycles;
    longint low;
    longint high;

    timeout = 24;
    write_register(REG_IDLE_TIMEOUT, 64'(timeout));
    wait_drained("idle edges setup");
    wait_core(60);

    qp   = 0;
    low  = 1 << 30;
    high = -1;
    for (int trial = 1; trial <= NUM_QP; trial++) begin
      store_item s;
      int        n;

      qp = (qp + trial) % NUM_QP;
      write_egress_edge[qp] = -1;
      s = full_store(qp, 5000 + 4 * trial, 1, 1'b0, 1'b0);
      s.after = BOUNDARY_MAY;
      send(s);
      wait_ingress_idle();

      n = 0;
      while (write_egress_edge[qp] < 0 && n < timeout + NUM_QP + 200) begin
        wait_core(1);
        n++;
      end
      if (write_egress_edge[qp] < 0) begin
        model.fail($sformatf("idle edges: write on QP %0d not released within %0d cycles (idle_timeout %0d)",
                             qp, timeout + NUM_QP + 200, timeout));
      end else begin
        cycles = check_merge_to_egress("idle edges", qp, s.last_time, timeout, timeout + NUM_QP - 1 + IDLE_QUEUE_EDGES);
        if (cycles >= 0 && cycles < low)
          low = cycles;
        if (cycles > high)
          high = cycles;
      end
      wait_drained("idle edges");
      wait_core(60);
    end

    // Both ends of the scan turn must have been met, the last one being
    // where a close made one cycle early would show.
    if (low != timeout + IDLE_QUEUE_EDGES || high != timeout + NUM_QP - 1 + IDLE_QUEUE_EDGES)
      model.fail($sformatf("idle edges: writes left %0d to %0d cycles after M, so the scan did not meet its QP at both ends of its turn (%0d and %0d expected)",
                           low, high, timeout + IDLE_QUEUE_EDGES, timeout + NUM_QP - 1 + IDLE_QUEUE_EDGES));
    else
      $display("idle edges: %0d idle writes left %0d to %0d cycles after the M edge of their store (idle_timeout %0d)",
               NUM_QP, low, high, timeout);
    write_register(REG_IDLE_TIMEOUT, 64'(IDLE_TIMEOUT_RESET));
    wait_drained("idle edges");
  endtask

  // Two QPs some way apart in the scan go idle together. The scan visits one
  // QP a cycle and moves on from a QP whose close it loads, so the second
  // write leaves as many cycles after the first as the scan takes from the
  // first QP to the second.
  task automatic check_idle_close_spacing();
    int timeout;
    int steps [4] = '{3, 5, 9, 20};

    timeout = 24;
    write_register(REG_IDLE_TIMEOUT, 64'(timeout));
    wait_drained("idle spacing setup");
    wait_core(60);

    for (int trial = 0; trial < 8; trial++) begin
      store_item s [2];
      int        qp [2];
      int        first;
      int        expected;
      longint    spacing;
      int        n;

      qp[0] = (NUM_QP - 2 + 29 * trial) % NUM_QP;
      qp[1] = (qp[0] + steps[trial % 4]) % NUM_QP;
      for (int i = 0; i < 2; i++) begin
        write_egress_edge[qp[i]] = -1;
        s[i] = full_store(qp[i], 6000 + 4 * trial, 1, 1'b0, 1'b0);
        s[i].after = BOUNDARY_MAY;
        send(s[i]);
      end
      wait_ingress_idle();

      n = 0;
      while ((write_egress_edge[qp[0]] < 0 || write_egress_edge[qp[1]] < 0) && n < timeout + 2 * NUM_QP + 200) begin
        wait_core(1);
        n++;
      end
      if (write_egress_edge[qp[0]] < 0 || write_egress_edge[qp[1]] < 0) begin
        model.fail($sformatf("idle spacing: writes on QPs %0d and %0d not both released within %0d cycles",
                             qp[0], qp[1], timeout + 2 * NUM_QP + 200));
      end else begin
        first    = (write_egress_edge[qp[0]] <= write_egress_edge[qp[1]]) ? 0 : 1;
        expected = (qp[1 - first] - qp[first] + NUM_QP) % NUM_QP;
        spacing  = write_egress_edge[qp[1 - first]] - write_egress_edge[qp[first]];
        $display("idle spacing: QP %0d, then QP %0d %0d cycles later (%0d expected)",
                 qp[first], qp[1 - first], spacing, expected);
        if (spacing != expected)
          model.fail($sformatf("idle spacing: write on QP %0d left %0d cycles after the one on QP %0d, %0d expected",
                               qp[1 - first], spacing, qp[first], expected));
      end
      wait_drained("idle spacing");
      wait_core(60);
    end
    write_register(REG_IDLE_TIMEOUT, 64'(IDLE_TIMEOUT_RESET));
    wait_drained("idle spacing");
  endtask

  // Configuration stores are held neither to the declared count of their
  // first beat nor to 128 beats. Every command acts, and no fault record
  // leaves.
  task automatic check_config_counts();
    store_item    s;
    logic [63:0]  headers[$];
    logic [255:0] data[$];
    longint       records;
    int           faulted;

    records = fault_records;
    faulted = model.stores_faulted;

    // Three beats under a declared count of 1
    headers = '{config_header(FUNCTION_WRITE_REG, REG_IDLE_TIMEOUT),
                config_header(FUNCTION_WRITE_REG, REG_IDLE_TIMEOUT),
                config_header(FUNCTION_READ_REG, REG_IDLE_TIMEOUT)};
    data    = '{256'd100, 256'd200, traffic.beat()};
    s = config_store(headers, data);
    s.beat_count = 1;
    send(s);
    wait_drained("configuration store over its count");

    // 129 beats, declared as 129: writes of entries 129 to 255, then a
    // register write and its read-back in beats 128 and 129. A read-back
    // leaves as its beat passes, before the model has the store, so the
    // other beats are read back by commands of their own.
    headers.delete();
    data.delete();
    for (int page = 129; page < 256; page++) begin
      regions[page] = random_region(24'hFF_FFFF, page % NUM_QP, 1'b1, 1'b1);
      headers.push_back(config_header(FUNCTION_WRITE_ENTRY, page));
      data.push_back({128'd0, regions[page]});
    end
    headers.push_back(config_header(FUNCTION_WRITE_REG, REG_IDLE_TIMEOUT));
    data.push_back(256'd300);
    headers.push_back(config_header(FUNCTION_READ_REG, REG_IDLE_TIMEOUT));
    data.push_back(traffic.beat());
    send(config_store(headers, data));
    for (int page = 129; page < 256; page++)
      send(command(FUNCTION_READ_ENTRY, page, 256'(page % 2)));
    send(full_store(129, 10, 2, 1'b0, 1'b1));
    send(full_store(255, 10, 1, 1'b0, 1'b1));
    wait_drained("configuration store of 129 beats");

    read_register(REG_FAULTS, 1'b1);
    wait_drained("faults after long configuration stores");
    if (fault_records != records || model.stores_faulted != faulted)
      model.fail($sformatf("configuration stores over their count and over 128 beats: %0d fault records, none expected",
                           fault_records - records));
    write_register(REG_IDLE_TIMEOUT, 64'hFFFF);
    check_quiet_registers("configuration counts");
  endtask

  // A core reset of the minimum width, two core_clk cycles, starting at a
  // phase of the core_clk edge. Even phases find every unit idle and its
  // gate closed. Odd phases find an open write, reads out, writes held at
  // egress and a read-back held at the completion port. Afterwards the
  // registers, the table, the open write, the credits and the queues must
  // be as after power-on, and traffic must run.
  task automatic minimum_core_reset(int phase);
    store_item a;
    bit        busy;
    int        errors;
    int        n;

    busy   = phase % 2 == 1;
    errors = model.errors;

    // State that the reset must clear
    write_register(REG_IDLE_TIMEOUT, 64'h3FF);
    send(full_store(PAGE_INVALID, 10 + phase, 1, 1'b0, 1'b1));
    forced_acks.push_back(ack_word(200, 0, '0));
    wait_drained("minimum core reset setup");
    if (busy) begin
      ack_hold = 1'b1;
      for (int i = 0; i < 3; i++)
        send_read(make_read(20 + i, 1'b0, 64));
      n = 0;
      while (model.reads_out < 3 && n < 2000) begin
        wait_core(1);
        n++;
      end
      egress_hold = 1'b1;
      for (int q = 30; q < 34; q++)
        send(full_store(q, 100 + 8 * phase, 2, 1'b0, 1'b1));
      a = full_store(5, 1000 + 16 * phase, 2, 1'b0, 1'b0);
      a.after = BOUNDARY_MAY;
      send(a);
      completion_hold = 1'b1;
      send(command(FUNCTION_READ_ENTRY, 5, 256'd0));
      wait_ingress_idle();
      wait_core(100);
    end else begin
      wait_core(300);
    end

    // Two core_clk cycles low from the phase
    at_phase(1'b0, phase);
    core_rst_n = 1'b0;
    model.reset_state();
    ack_pending.delete();
    forced_acks.delete();
    read_queue.delete();
    ingress_queue.delete();
    ingress_enable = 1'b0;
    #(2.0 * core_period_ns);
    core_rst_n      = 1'b1;
    egress_hold     = 1'b0;
    completion_hold = 1'b0;
    ack_hold        = 1'b0;

    // The reset ends before ingress_ready falls, and beats taken until then
    // are discarded, so stores wait for the port to close and open again.
    n = 0;
    while (ingress_ready !== 1'b0 && n < 40) begin
      @(negedge pcie_clk);
      n++;
    end
    while (ingress_ready !== 1'b1 && n < 40) begin
      @(negedge pcie_clk);
      n++;
    end
    if (ingress_ready !== 1'b1)
      model.fail($sformatf("minimum core reset at phase %0d: ingress_ready not open again %0d pcie_clk cycles after the reset",
                           phase, n));
    ingress_enable = 1'b1;

    // Registers, table marks and counters
    read_register(REG_IDLE_TIMEOUT, 1'b1);
    read_register(REG_FAULTS, 1'b1);
    read_register(REG_STALE_ACKS, 1'b1);
    read_register(REG_OUTSTANDING, 1'b1);
    send(command(FUNCTION_READ_ENTRY, 5, 256'd0));
    send(command(FUNCTION_READ_ENTRY, 5, 256'd1));
    wait_ingress_idle();
    wait_core(60);
    reset_step(phase, errors, "registers or table entries not at their reset values");
    send(full_store(5, 1000 + 16 * phase + 2, 1, 1'b0, 1'b1));
    wait_drained("registers after a minimum core reset");

    // A store contiguous to the open write starts a write of its own
    send(command(FUNCTION_WRITE_ENTRY, 5, {128'd0, regions[5]}));
    send(full_store(5, 1000 + 16 * phase + 2, 2, 1'b0, 1'b1));
    wait_drained("store after a minimum core reset");

    // Every read credit is free
    ack_hold = 1'b1;
    for (int i = 0; i < READ_CREDITS; i++)
      send_read(make_read(20 + i % 8, 1'b0, 64));
    n = 0;
    while (model.reads_out < READ_CREDITS && n < 2000) begin
      wait_core(1);
      n++;
    end
    if (model.reads_out != READ_CREDITS)
      model.fail($sformatf("minimum core reset at phase %0d: %0d reads out with acks held, %0d expected",
                           phase, model.reads_out, READ_CREDITS));
    ack_hold = 1'b0;
    wait_drained("credits after a minimum core reset");

    configure_regions();
    for (int i = 0; i < 20; i++)
      send(traffic_store());
    wait_drained("traffic after a minimum core reset");

    reset_step(phase, errors, "state or traffic wrong after it");
    if (model.errors == errors)
      $display("minimum core reset: %0d/16 of the core_clk cycle, %s, every unit back at its reset state",
               2 * phase + 1, reset_setting(phase));
  endtask

  function automatic string reset_setting(int phase);
    return (phase % 2 == 1) ? "units busy" : "every gate closed";
  endfunction

  function automatic void reset_step(int phase, int errors, string what);
    if (model.errors > errors)
      model.fail($sformatf("core reset of two core_clk cycles at %0d/16 of the core_clk cycle (%s): %s, %0d mismatches above",
                           2 * phase + 1, reset_setting(phase), what, model.errors - errors));
  endfunction

  task automatic check_minimum_core_resets();
    for (int phase = 0; phase < 8; phase++)
      minimum_core_reset(phase);
    check_quiet_registers("minimum core resets");
  endtask

  task automatic review_checks(string name);
    case (name)
      "faults":     check_config_counts();
      "core_reset": check_minimum_core_resets();
      "latency": begin
        check_idle_close_edges();
        check_idle_close_spacing();
      end
      default:      ;
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Reset phases
  // -------------------------------------------------------------------------

  // Port timing of the resets, in edges of the port's clock after the pin
  // changes, as the source samples ready at each edge. ingress_ready still
  // takes a beat at the edges up to *_OPEN and is low from *_SHUT on. After
  // a core reset it is low up to CORE_RISE_SHUT and takes a waiting beat by
  // CORE_RISE_TAKE from the rise, or after a reset shorter than 8 pcie_clk
  // cycles up to CORE_RISE_SHUT and by CORE_SHORT_TAKE from the fall. A read
  // waits one cycle more than its port for the clock wake-up.
  localparam int PCIE_FALL_OPEN  = 3;
  localparam int PCIE_FALL_SHUT  = 5;
  localparam int PCIE_RISE_SHUT  = 3;
  localparam int PCIE_RISE_TAKE  = 5;
  localparam int CORE_FALL_OPEN  = 3;
  localparam int CORE_FALL_SHUT  = 6;
  localparam int CORE_RISE_SHUT  = 8;
  localparam int CORE_RISE_TAKE  = 17;
  localparam int CORE_SHORT_TAKE = 22;
  localparam int READ_TAKE       = 6;

  typedef enum int {
    TRIAL_IDLE,
    TRIAL_PCIE_FALL,
    TRIAL_PCIE_RISE,
    TRIAL_CORE_FALL,
    TRIAL_CORE_RISE
  } trial_step_t;

  bit           phase_watch = 0;
  trial_step_t  trial_step = TRIAL_IDLE;
  bit           ready_at_fall;
  bit           level_reported;
  bit           short_reset;
  int           change_edges = 0;
  int           fall_edges = 0;
  int           ingress_first_edge = -1;
  int           ingress_first_fall_edge = -1;
  int           core_change_edges = 0;
  int           read_first_edge = -1;

  // Samples just after each pcie_clk edge, in mid-cycle and just before the
  // next edge, so that a change of ingress_ready between edges is seen.
  always @(posedge pcie_clk) begin : ready_samples
    logic after_edge;
    logic mid_cycle;
    logic before_edge;
    if (phase_watch) begin
      #(0.02);
      after_edge = ingress_ready;
      #(pcie_period_ns / 2.0 - 0.02);
      mid_cycle = ingress_ready;
      #(pcie_period_ns / 2.0 - 0.02);
      before_edge = ingress_ready;
      if (mid_cycle !== after_edge || before_edge !== after_edge)
        model.fail($sformatf("ingress_ready changed between pcie_clk edges: %b after the edge, %b in mid-cycle, %b before the next edge (pcie_rst_n %b, core_rst_n %b)",
                             after_edge, mid_cycle, before_edge, pcie_rst_n, core_rst_n));
    end
  end

  // Any change at another time than a pcie_clk edge, however close to it
  realtime      pcie_edge_time = 0.0;

  always @(posedge pcie_clk)
    pcie_edge_time = $realtime;

  always @(ingress_ready)
    if (phase_watch && $realtime != pcie_edge_time)
      model.fail($sformatf("ingress_ready changed to %b %0.3f ns after a pcie_clk edge (pcie_rst_n %b, core_rst_n %b)",
                           ingress_ready, $realtime - pcie_edge_time, pcie_rst_n, core_rst_n));

  // Levels of ingress_ready at each pcie_clk edge, as sampled by the source.
  // The first wrong level of each step is reported.
  function automatic void level_fail(string text);
    if (!level_reported)
      model.fail(text);
    level_reported = 1'b1;
  endfunction

  always @(posedge pcie_clk) begin : ingress_reset_timing
    bit taken;
    if (phase_watch && trial_step != TRIAL_IDLE) begin
      change_edges++;
      fall_edges++;
      taken = ingress_valid === 1'b1 && ingress_ready === 1'b1;
      case (trial_step)
        TRIAL_PCIE_FALL: begin
          if (change_edges <= PCIE_FALL_OPEN && ready_at_fall && ingress_ready !== 1'b1)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after pcie_rst_n fell, still high expected",
                                 ingress_ready, change_edges));
          if (change_edges >= PCIE_FALL_SHUT && ingress_ready !== 1'b0)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after pcie_rst_n fell, low expected",
                                 ingress_ready, change_edges));
        end
        TRIAL_CORE_FALL: begin
          if (change_edges <= CORE_FALL_OPEN && ready_at_fall && ingress_ready !== 1'b1)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after core_rst_n fell, still high expected",
                                 ingress_ready, change_edges));
          if (change_edges >= CORE_FALL_SHUT && ingress_ready !== 1'b0)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after core_rst_n fell, low expected",
                                 ingress_ready, change_edges));
        end
        TRIAL_PCIE_RISE: begin
          if (change_edges <= PCIE_RISE_SHUT && (change_edges >= 2 || fall_edges >= PCIE_FALL_SHUT) &&
              ingress_ready !== 1'b0)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after pcie_rst_n rose, low expected",
                                 ingress_ready, change_edges));
          if (taken && ingress_first_edge < 0)
            ingress_first_edge = change_edges;
        end
        TRIAL_CORE_RISE: begin
          if (fall_edges >= CORE_FALL_SHUT && (short_reset ? fall_edges : change_edges) <= CORE_RISE_SHUT &&
              ingress_ready !== 1'b0)
            level_fail($sformatf("ingress_ready %b at pcie_clk edge %0d after core_rst_n rose (%0d after it fell), low expected",
                                 ingress_ready, change_edges, fall_edges));
          if (taken && ingress_first_edge < 0) begin
            ingress_first_edge      = change_edges;
            ingress_first_fall_edge = fall_edges;
          end
        end
        default: ;
      endcase
    end
  end

  // Core ports are low from the first core_clk edge of a core reset
  always @(posedge core_clk) begin : core_reset_timing
    if (phase_watch) begin
      core_change_edges++;
      if (core_rst_n !== 1'b1) begin
        if (read_desc_ready !== 1'b0 || ack_ready !== 1'b0 || egress_valid !== 1'b0 || completion_valid !== 1'b0)
          model.fail($sformatf("core_clk edge %0d of a core reset: read_desc_ready %b ack_ready %b egress_valid %b completion_valid %b, all must be 0",
                               core_change_edges, read_desc_ready, ack_ready, egress_valid, completion_valid));
      end else if (trial_step == TRIAL_CORE_RISE) begin
        if (read_first_edge < 0 && read_desc_valid === 1'b1 && read_desc_ready === 1'b1)
          read_first_edge = core_change_edges;
      end
    end
  end

  // Waits for the next edge of one clock and then for a fraction of its period
  task automatic at_phase(bit on_pcie, int phase);
    if (on_pcie) begin
      @(posedge pcie_clk);
      #(pcie_period_ns * (2 * phase + 1) / 16.0);
    end else begin
      @(posedge core_clk);
      #(core_period_ns * (2 * phase + 1) / 16.0);
    end
  endtask

  function automatic void trial_change(trial_step_t step);
    trial_step        = step;
    level_reported    = 1'b0;
    change_edges      = 0;
    core_change_edges = 0;
    if (step == TRIAL_PCIE_FALL || step == TRIAL_CORE_FALL) begin
      ready_at_fall = ingress_ready === 1'b1;
      fall_edges    = 0;
    end
  endfunction

  // A reset of one domain at a phase of the other clock, with a store
  // streaming in, and an access on each port in the first cycle after it.
  // Even phases cut the store in its middle with a short reset. Odd core
  // resets come near its last beat and last longer than 8 pcie_clk cycles,
  // and odd ingress resets come just after its last beat, which must then be
  // delivered, and last 9 cycles.
  task automatic reset_phase_trial(bit core, int phase);
    store_item a;
    store_item b;
    realtime   fall_time;
    int        qp;

    qp = (core ? 24 : 36) + phase;
    a = full_store(qp, 100, 4, 1'b0, 1'b0);
    a.after = core ? BOUNDARY_MAY : BOUNDARY_MUST_NOT;
    send(a);
    wait_ingress_idle();
    wait_core(30);
    b = full_store(qp, 104, 40, 1'b0, 1'b0);
    send(b);
    send(full_store(qp ^ 1, 100, 3, 1'b0, 1'b1));
    if (phase % 2 == 0 || core)
      while (!ingress_at(b, (phase % 2 == 0) ? 8 + phase : 38))
        @(negedge pcie_clk);
    else
      while (b.last_time == 0.0)
        @(negedge pcie_clk);
    ingress_first_edge      = -1;
    ingress_first_fall_edge = -1;
    read_first_edge         = -1;

    if (core) begin
      at_phase(1'b1, phase);
      trial_change(TRIAL_CORE_FALL);
      core_rst_n = 1'b0;
      fall_time  = $realtime;
      model.reset_state();
      ack_pending.delete();
      forced_acks.delete();
      read_queue.delete();
      ingress_queue.delete();
      forced_acks.push_back(ack_word(3, 0, '0));
      send_read(make_read(qp, 1'b0, 64));
      send(command(FUNCTION_WRITE_ENTRY, qp, {128'd0, regions[qp]}));
      send(full_store(qp, 104, 2, 1'b0, 1'b1));
      repeat ((phase % 2 == 0) ? 4 : 12) @(posedge core_clk);
      at_phase(1'b1, 7 - phase);
      short_reset = ($realtime - fall_time) < 8.0 * pcie_period_ns;
      trial_change(TRIAL_CORE_RISE);
      core_rst_n = 1'b1;
    end else begin
      at_phase(1'b0, phase);
      trial_change(TRIAL_PCIE_FALL);
      pcie_rst_n = 1'b0;
      send(full_store(qp, 104, 2, 1'b0, 1'b1));
      repeat ((phase % 2 == 0) ? 2 : 8) @(posedge pcie_clk);
      at_phase(1'b0, 7 - phase);
      trial_change(TRIAL_PCIE_RISE);
      pcie_rst_n = 1'b1;
    end

    while (ingress_first_edge < 0 && change_edges < 60)
      @(negedge pcie_clk);
    if (!core && (ingress_first_edge < 1 || ingress_first_edge > PCIE_RISE_TAKE))
      model.fail($sformatf("beat offered from the first cycle after a pcie reset taken at pcie_clk edge %0d, by edge %0d expected",
                           ingress_first_edge, PCIE_RISE_TAKE));
    if (core && !short_reset && (ingress_first_edge < 1 || ingress_first_edge > CORE_RISE_TAKE))
      model.fail($sformatf("beat offered from the first cycle after a core reset taken at pcie_clk edge %0d, by edge %0d expected",
                           ingress_first_edge, CORE_RISE_TAKE));
    if (core && short_reset && (ingress_first_fall_edge < 1 || ingress_first_fall_edge > CORE_SHORT_TAKE))
      model.fail($sformatf("beat offered from the first cycle after a short core reset taken at pcie_clk edge %0d from its fall, by edge %0d expected",
                           ingress_first_fall_edge, CORE_SHORT_TAKE));
    if (core && (read_first_edge < 1 || read_first_edge > READ_TAKE))
      model.fail($sformatf("read descriptor offered from the first cycle after a core reset taken at core_clk edge %0d, by edge %0d expected",
                           read_first_edge, READ_TAKE));
    if (core)
      $display("reset_phases: %s core reset at phase %0d/8 of pcie_clk, first beat at pcie_clk edge %0d after it (%0d after its fall), first read at core_clk edge %0d",
               short_reset ? "short" : "long", phase, ingress_first_edge, ingress_first_fall_edge, read_first_edge);
    else
      $display("reset_phases: pcie reset at phase %0d/8 of core_clk, first beat at pcie_clk edge %0d after it", phase, ingress_first_edge);
    trial_step = TRIAL_IDLE;
    wait_drained(core ? "core reset at a pcie_clk phase" : "pcie reset at a core_clk phase");
    if (core)
      configure_regions();
  endtask

  task automatic run_reset_phases();
    begin_run(1'b1, 16'hFFFF);
    ack_delay_min = 5;
    ack_delay_max = 30;
    phase_watch   = 1'b1;
    for (int phase = 0; phase < 8; phase++)
      reset_phase_trial(1'b1, phase);
    for (int phase = 0; phase < 8; phase++)
      reset_phase_trial(1'b0, phase);
    phase_watch = 1'b0;
    check_quiet_registers("reset_phases");
  endtask

  // -------------------------------------------------------------------------
  // Start and end
  // -------------------------------------------------------------------------

  function automatic void end_run();
    if (egress_in_op)
      model.fail($sformatf("run ended inside an egress write (tag %0d)", egress_op.tag));
    model.final_check();
    $display("stores accepted %0d faulted %0d, writes %0d (merged %0d, split %0d, fenced %0d), reads %0d, records %0d, bytes checked %0d, stale acks %0d, most reads out %0d",
             model.stores_accepted, model.stores_faulted, model.writes_released, model.writes_merged,
             model.writes_split, model.fenced_released, model.reads_released, model.records_seen,
             model.bytes_checked, model.stale_seen, model.reads_out_max);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", model.errors, test_name);
      $fatal(1, "rance_rwe_tb: %0d mismatches", model.errors);
    end
  endfunction

  // A run line may name several runs, separated by commas. Each starts
  // from power-on with the bench settings and the model as at time 0.
  function automatic void split_runs(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void restore_settings();
    ingress_enable           = 1'b1;
    background               = 1'b0;
    latency_store            = -1;
    latency_armed            = 1'b0;
    ack_hold                 = 1'b0;
    ack_in_order             = 1'b0;
    ack_delay_min            = 2;
    ack_delay_max            = 20;
    ack_error_percent        = 0;
    ack_stale_percent        = 0;
    ack_repeat_percent       = 0;
    egress_hold              = 1'b0;
    egress_ready_percent     = 100;
    completion_hold          = 1'b0;
    completion_ready_percent = 100;
    watch_qp                 = -1;
    newer_qp                 = -1;
    phase_watch              = 1'b0;
    model.strict             = 1'b0;
    model.counters_exact     = 1'b0;
    model.reset_state();
  endfunction

  task automatic run_test(string name);
    if (name == "core_reset")
      check_power_on_registers();

    case (name)
      "workload":         run_workload();
      "egress_rate":      run_egress_rate();
      "egress_hold":      run_egress_chain_hold();
      "release_rate":     run_release_rate();
      "retire_rate":      run_retire_rate();
      "latency":          run_latency();
      "ordering":         run_ordering();
      "faults":           run_faults();
      "pcie_reset":       run_pcie_reset();
      "core_reset":       run_core_reset();
      "pool":             run_pool();
      "long_store_reads": run_long_store_reads();
      "random":           run_random();
      "idle_close":       run_idle_close();
      "stale_idle_close": run_stale_idle_close();
      "config_bit32":     run_config_bit32();
      "random_macros":    run_random_macros();
      "reset_phases":     run_reset_phases();
      "spread":           run_spread();
      default:            model.fail($sformatf("unknown run %s", name));
    endcase

    // Checks that share a run with the runs above
    case (name)
      "latency":    check_idle_close_pairs();
      "ordering": begin
        check_chunk_chains();
        check_deep_lists();
        check_fenced_appends();
      end
      "pool":       check_pool_refill();
      "pcie_reset": begin
        check_held_cut_tokens();
        check_full_fifo_cut();
      end
      "reset_phases": check_short_core_resets();
      "egress_rate":  check_skid_order();
      "core_reset":   check_flush_clock_pause();
      "release_rate": check_second_bank_skid();
      default:      ;
    endcase
    review_checks(name);
  endtask

  initial begin : main
    string names[$];

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    model            = new();
    model.trace      = $test$plusargs("trace");
    traffic          = new(longint'(seed));
    requests         = new(longint'(seed) + 4000);
    pacing           = new(longint'(seed) + 1000);
    transport        = new(longint'(seed) + 2000);
    transport_timing = new(longint'(seed) + 3000);
    header_noise     = new(longint'(seed) + 5000);
    split_runs(test_name, names);
    watchdog_ns = 0.0;
    foreach (names[i])
      watchdog_ns += (names[i] == "workload" || names[i] == "random" || names[i] == "pool") ? 400000.0 : 150000.0;

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(pcie_period_ns / 2.0) pcie_clk = ~pcie_clk;
      begin
        #(watchdog_ns);
        model.fail($sformatf("watchdog: run %s still going at %t", test_name, $realtime));
        end_run();
      end
    join_none

    foreach (names[i]) begin
      if (i > 0) begin
        wait_core(20);
        restore_settings();
      end
      $display("run %s, seed %0d, core_clk %0.6f ns, pcie_clk %0.6f ns", names[i], seed, core_period_ns, pcie_period_ns);
      run_test(names[i]);
    end
    wait_core(20);
    end_run();
  end

endmodule
