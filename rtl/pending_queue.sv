// ----------------------------------------------------------------------------
// pending_queue.sv    Operation pool, per-QP lists and descriptor store
// ----------------------------------------------------------------------------

module pending_queue
  import rwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         clock_on,

  // Converter
  input  logic                         enq_valid,
  output logic                         enq_ready,
  input  logic [DESC_W-1:0]            enq_desc,
  output logic [8:0]                   pool_free,
  output logic [8:0]                   outstanding,

  // Release
  output logic [NUM_QP-1:0]            candidate_valid,
  output logic [NUM_QP-1:0]            candidate_read,
  input  logic                         grant_valid,
  input  logic [NUM_QP-1:0]            grant,

  // Scoreboard
  input  logic                         retire_grant_valid,
  input  logic [NUM_QP-1:0]            retire_grant,
  output logic [NUM_QP-1:0]            head_valid,
  output logic [NUM_QP-1:0][TAG_W-1:0] head_tag,
  output logic [TAG_W-1:0]             retire_tag,
  output logic                         head_moved,
  output logic [TAG_W-1:0]             head_moved_tag,

  // Released descriptors
  output logic                         issue_soon,
  output logic                         issue_valid,
  output logic [TAG_W-1:0]             issue_tag,
  output logic [DESC_W-1:0]            issue_desc,

  output logic                         active
);

  localparam int ENTRIES = 256;
  localparam int SLOTS   = 16;

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------

  logic              alloc_valid;
  logic [TAG_W-1:0]  alloc_tag;
  logic              enq_fire;
  logic [QP_W-1:0]   enq_qp;
  logic              enq_read;
  logic              enq_fence;
  logic [NUM_QP-1:0] append;
  logic [SLOTS-1:0]  slot_valid;
  logic              slot_free;

  assign enq_qp    = enq_desc[DESC_QP_LSB +: QP_W];
  assign enq_read  = enq_desc[DESC_TYPE_LSB +: 2] == TYPE_READ;
  assign enq_fence = enq_desc[DESC_FENCE];
  assign slot_free = ~&slot_valid;

  // A release read of a spilled descriptor has the memory port, so a spill
  // waits for a cycle with no grant.
  assign enq_ready = clock_on & alloc_valid & (slot_free | ~grant_valid);
  assign enq_fire  = enq_valid & enq_ready;
  assign append    = enq_fire ? NUM_QP'(1) << enq_qp : '0;

  // --------------------------------------------------------------------------
  // Links between entries of one QP
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] link_valid;
  logic [TAG_W-1:0]   link_tag   [ENTRIES];
  logic [ENTRIES-1:0] link_read;
  logic [ENTRIES-1:0] link_fence;
  logic [TAG_W-1:0]   tail_tag   [NUM_QP];
  logic               link_write;
  logic [TAG_W-1:0]   link_write_tag;

  always_comb begin
    link_write_tag = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      link_write_tag = link_write_tag | {TAG_W{append[q]}} & tail_tag[q];
    end
  end

  assign link_write = |(append & head_valid);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_link
    logic             entry_clk;
    logic             entry_alloc;
    logic             entry_link;
    logic             entry_valid;
    logic [TAG_W-1:0] entry_tag;
    logic             entry_read;
    logic             entry_fence;

    assign entry_alloc = enq_fire & alloc_tag == TAG_W'(e);
    assign entry_link  = link_write & link_write_tag == TAG_W'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_alloc | entry_link | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A new entry starts with no successor.
    always_ff @(posedge entry_clk) begin
      entry_valid <= entry_link & ~rst;
      entry_tag   <= alloc_tag;
      entry_read  <= enq_read;
      entry_fence <= enq_fence;
    end

    assign link_valid[e] = entry_valid;
    assign link_tag[e]   = entry_tag;
    assign link_read[e]  = entry_read;
    assign link_fence[e] = entry_fence;
  end

  // --------------------------------------------------------------------------
  // Per-QP lists
  // --------------------------------------------------------------------------

  // Each QP keeps its oldest entry (head) and the one after it (second), its
  // newest (tail), its oldest unreleased entry (release) and the one after
  // that (follow). The successors are held ready so that a grant or a
  // retirement moves its pointer without a read of the link table; the
  // successor is read again in the next cycle.
  logic [NUM_QP-1:0] release_valid;
  logic [TAG_W-1:0]  release_tag    [NUM_QP];
  logic [NUM_QP-1:0] follow_valid;
  logic [TAG_W-1:0]  follow_tag     [NUM_QP];

  logic              refresh_valid;
  logic [NUM_QP-1:0] refresh_qp;
  logic [TAG_W-1:0]  refresh_tag;
  logic              refresh_link_valid;
  logic [TAG_W-1:0]  refresh_link_tag;
  logic              refresh_link_read;
  logic              refresh_link_fence;
  logic [NUM_QP-1:0] second_valid;
  logic [TAG_W-1:0]  second_tag     [NUM_QP];
  logic              second_refresh_valid;
  logic [NUM_QP-1:0] second_refresh_qp;
  logic [TAG_W-1:0]  second_refresh_tag;
  logic              second_link_valid;
  logic [TAG_W-1:0]  second_link_tag;
  logic              retired_second_valid;
  logic [TAG_W-1:0]  retired_second_tag;
  logic [TAG_W-1:0]  granted_tag;
  logic              granted_follow_valid;
  logic [TAG_W-1:0]  granted_follow_tag;

  always_comb begin
    granted_tag          = '0;
    granted_follow_valid = 1'b0;
    granted_follow_tag   = '0;
    retire_tag           = '0;
    retired_second_valid = 1'b0;
    retired_second_tag   = '0;
    for (int q = 0; q < NUM_QP; q++) begin
      granted_tag          = granted_tag | {TAG_W{grant[q]}} & release_tag[q];
      granted_follow_valid = granted_follow_valid | grant[q] & follow_valid[q];
      granted_follow_tag   = granted_follow_tag | {TAG_W{grant[q]}} & follow_tag[q];
      retire_tag           = retire_tag | {TAG_W{retire_grant[q]}} & head_tag[q];
      retired_second_valid = retired_second_valid | retire_grant[q] & second_valid[q];
      retired_second_tag   = retired_second_tag | {TAG_W{retire_grant[q]}} & second_tag[q];
    end
  end

  assign second_link_valid  = link_valid[second_refresh_tag];
  assign second_link_tag    = link_tag[second_refresh_tag];
  assign refresh_link_valid = link_valid[refresh_tag];
  assign refresh_link_tag   = link_tag[refresh_tag];
  assign refresh_link_read  = link_read[refresh_tag];
  assign refresh_link_fence = link_fence[refresh_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_valid        <= 1'b0;
      second_refresh_valid <= 1'b0;
    end else begin
      refresh_valid        <= granted_follow_valid;
      second_refresh_valid <= retired_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    refresh_qp         <= grant;
    refresh_tag        <= granted_follow_tag;
    second_refresh_qp  <= retire_grant;
    second_refresh_tag <= retired_second_tag;
  end

  for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
    logic             qp_clk;
    logic             granted;
    logic             retiring;
    logic             appending;
    logic             refreshing;
    logic             own_release_valid;
    logic [TAG_W-1:0] own_release_tag;
    logic             own_release_read;
    logic             own_release_fence;
    logic             own_follow_valid;
    logic [TAG_W-1:0] own_follow_tag;
    logic             own_follow_read;
    logic             own_follow_fence;
    logic             own_head_valid;
    logic [TAG_W-1:0] own_head_tag;
    logic             own_second_valid;
    logic [TAG_W-1:0] own_second_tag;
    logic             second_refreshing;
    logic [TAG_W-1:0] own_tail_tag;
    logic             from_follow;
    logic             from_release;
    logic             next_valid;
    logic             next_read;
    logic             next_fence;
    logic             fence_clear;

    assign granted    = grant[q];
    assign retiring   = retire_grant[q];
    assign appending  = append[q];
    assign refreshing = refresh_valid & refresh_qp[q];

    assign second_refreshing = second_refresh_valid & second_refresh_qp[q];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (granted | retiring | appending | refreshing | second_refreshing | rst),
      .test_enable (scan_en),
      .gated_clk   (qp_clk)
    );

    // Release entry: the successor on a grant, or an entry appended to a
    // QP with nothing left to release. A grant of the tail in the cycle of
    // an append moves to the appended entry.
    always_ff @(posedge qp_clk) begin
      if (rst) begin
        own_release_valid <= 1'b0;
      end else if (granted) begin
        own_release_valid <= own_follow_valid | appending;
      end else if (appending) begin
        own_release_valid <= 1'b1;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (granted && own_follow_valid) begin
        own_release_tag   <= own_follow_tag;
        own_release_read  <= own_follow_read;
        own_release_fence <= own_follow_fence;
      end else if ((granted || !own_release_valid) && appending) begin
        own_release_tag   <= alloc_tag;
        own_release_read  <= enq_read;
        own_release_fence <= enq_fence;
      end
    end

    // Follow entry: dropped on a grant and read from the link table in the
    // next cycle; taken from an append when the release entry is the tail.
    always_ff @(posedge qp_clk) begin
      if (rst || granted) begin
        own_follow_valid <= 1'b0;
      end else if (refreshing) begin
        own_follow_valid <= refresh_link_valid | appending;
      end else if (own_release_valid && appending) begin
        own_follow_valid <= 1'b1;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (refreshing && refresh_link_valid) begin
        own_follow_tag   <= refresh_link_tag;
        own_follow_read  <= refresh_link_read;
        own_follow_fence <= refresh_link_fence;
      end else if ((refreshing || own_release_valid && !own_follow_valid) && appending) begin
        own_follow_tag   <= alloc_tag;
        own_follow_read  <= enq_read;
        own_follow_fence <= enq_fence;
      end
    end

    // Head and second entry, kept the same way: the second becomes the head
    // on a retirement and is read again from the link table a cycle later.
    always_ff @(posedge qp_clk) begin
      if (rst) begin
        own_head_valid <= 1'b0;
      end else if (retiring) begin
        own_head_valid <= own_second_valid | appending;
      end else if (appending) begin
        own_head_valid <= 1'b1;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (retiring && own_second_valid) begin
        own_head_tag <= own_second_tag;
      end else if ((retiring || !own_head_valid) && appending) begin
        own_head_tag <= alloc_tag;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (rst || retiring) begin
        own_second_valid <= 1'b0;
      end else if (second_refreshing) begin
        own_second_valid <= second_link_valid | appending;
      end else if (own_head_valid && appending) begin
        own_second_valid <= 1'b1;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (second_refreshing && second_link_valid) begin
        own_second_tag <= second_link_tag;
      end else if ((second_refreshing || own_head_valid && !own_second_valid) && appending) begin
        own_second_tag <= alloc_tag;
      end
    end

    always_ff @(posedge qp_clk) begin
      if (appending) begin
        own_tail_tag <= alloc_tag;
      end
    end

    assign release_valid[q] = own_release_valid;
    assign release_tag[q]   = own_release_tag;
    assign follow_valid[q]  = own_follow_valid;
    assign follow_tag[q]    = own_follow_tag;
    assign head_valid[q]    = own_head_valid;
    assign head_tag[q]      = own_head_tag;
    assign second_valid[q]  = own_second_valid;
    assign second_tag[q]    = own_second_tag;
    assign tail_tag[q]      = own_tail_tag;

    // Eligibility for the next cycle. A fenced entry waits until it is the
    // head; the test uses this cycle's pointers, so it is late by a cycle
    // after a retirement or an append, never early.
    assign from_follow  = granted & own_follow_valid;
    assign from_release = ~granted & own_release_valid;
    assign next_valid   = from_follow | from_release | appending;
    assign next_read    = from_follow ? own_follow_read : from_release ? own_release_read : enq_read;
    assign next_fence   = from_follow ? own_follow_fence : from_release ? own_release_fence : enq_fence;
    assign fence_clear  = own_head_valid & own_release_valid & own_head_tag == own_release_tag & ~granted;

    assign candidate_valid[q] = next_valid & (~next_fence | fence_clear);
    assign candidate_read[q]  = next_read;
  end

  // --------------------------------------------------------------------------
  // Free entries
  // --------------------------------------------------------------------------

  // The pool holds every free entry except the one offered for the next
  // allocation, so the offer needs no exclusion of its own.
  logic [ENTRIES-1:0] pool;
  logic [ENTRIES-1:0] pool_in;
  logic [ENTRIES-1:0] pool_lowest;
  logic               free_valid;
  logic [TAG_W-1:0]   free_tag;
  logic               take;
  logic [15:0]        group_any;
  logic [15:0]        group_lower;
  logic [15:0]        group_first;
  logic [3:0]         group_index;
  logic [3:0]         entry_index;
  logic [8:0]         in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      head_moved <= 1'b0;
    end else begin
      free_valid <= retire_grant_valid;
      head_moved <= retire_grant_valid & (retired_second_valid | |(append & retire_grant));
    end
  end

  always_ff @(posedge clk) begin
    free_tag       <= retire_tag;
    head_moved_tag <= retired_second_valid ? retired_second_tag : alloc_tag;
  end

  assign pool_in = pool | (free_valid ? ENTRIES'(1) << free_tag : '0);
  assign take    = enq_fire | ~alloc_valid;

  // Lowest entry of the pool: the lowest group, then the lowest entry of
  // each group, each by a prefix OR.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] members;
      logic [15:0] lower;

      members      = pool_in[g*16 +: 16];
      group_any[g] = |members;
      lower        = members << 1;
      for (int span = 1; span < 16; span = span * 2) begin
        lower = lower | lower << span;
      end
      pool_lowest[g*16 +: 16] = members & ~lower;
    end

    group_lower = group_any << 1;
    for (int span = 1; span < 16; span = span * 2) begin
      group_lower = group_lower | group_lower << span;
    end
    group_first = group_any & ~group_lower;

    group_index = '0;
    entry_index = '0;
    for (int g = 0; g < 16; g++) begin
      pool_lowest[g*16 +: 16] = pool_lowest[g*16 +: 16] & {16{group_first[g]}};
      if (group_first[g]) begin
        group_index = group_index | 4'(g);
      end
      for (int i = 0; i < 16; i++) begin
        if (pool_lowest[g*16 + i]) begin
          entry_index = entry_index | 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool        <= ENTRIES'('1) << 1;
      alloc_valid <= 1'b1;
      alloc_tag   <= '0;
      pool_free   <= 9'(ENTRIES);
      in_use      <= '0;
    end else begin
      if (take) begin
        pool        <= pool_in & ~pool_lowest;
        alloc_valid <= |group_any;
        alloc_tag   <= {group_index, entry_index};
      end else begin
        pool <= pool_in;
      end
      pool_free <= pool_free + 9'(free_valid) - 9'(enq_fire);
      in_use    <= in_use + 9'(enq_fire) - 9'(free_valid);
    end
  end

  assign outstanding = in_use;

  // --------------------------------------------------------------------------
  // Descriptor store
  // --------------------------------------------------------------------------

  // New descriptors go to the staging slots; with every slot taken they are
  // spilled to the memory. Both paths reach egress two cycles after the
  // grant, so descriptors leave in grant order.
  logic [TAG_W-1:0]  slot_tag  [SLOTS];
  logic [DESC_W-1:0] slot_desc [SLOTS];
  logic [SLOTS-1:0]  slot_lower;
  logic [SLOTS-1:0]  slot_write;
  logic [SLOTS-1:0]  slot_hit;
  logic [DESC_W-1:0] hit_desc;
  logic              spill;
  logic              memory_read;
  logic              memory_enable;
  logic [TAG_W-1:0]  memory_addr;
  logic [DESC_W-1:0] memory_data;
  logic              stage_from_memory;
  logic [DESC_W-1:0] stage_desc;
  logic              stage_clk;

  always_comb begin
    slot_lower = ~slot_valid << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      slot_lower = slot_lower | slot_lower << span;
    end
    slot_write = ~slot_valid & ~slot_lower & {SLOTS{enq_fire}};
  end

  always_comb begin
    hit_desc = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_hit[i] = grant_valid & slot_valid[i] & slot_tag[i] == granted_tag;
      hit_desc    = hit_desc | {DESC_W{slot_hit[i]}} & slot_desc[i];
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic              own_clk;
    logic [TAG_W-1:0]  own_tag;
    logic [DESC_W-1:0] own_desc;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_tag  <= alloc_tag;
      own_desc <= enq_desc;
    end

    assign slot_tag[i]  = own_tag;
    assign slot_desc[i] = own_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid & ~slot_hit | slot_write;
    end
  end

  assign spill         = enq_fire & ~slot_free;
  assign memory_read   = grant_valid & ~|slot_hit;
  assign memory_enable = spill | memory_read;
  assign memory_addr   = spill ? alloc_tag : granted_tag;

  for (genvar half = 0; half < 2; half++) begin : g_memory
    sram_256x64 u_sram (
      .clk          (clk),
      .enable       (memory_enable),
      .write_enable (spill),
      .addr         (memory_addr),
      .write_data   (enq_desc[half*64 +: 64]),
      .read_data    (memory_data[half*64 +: 64])
    );
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|slot_hit | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_desc <= hit_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag         <= granted_tag;
    stage_from_memory <= memory_read;
  end

  // The memory's read data goes out without a register of its own.
  assign issue_desc = stage_from_memory ? memory_data : stage_desc;
  assign issue_soon = grant_valid;

  assign active = in_use != '0 | issue_valid | free_valid | refresh_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(grant_valid && (grant & ~release_valid) != '0))
        else $error("pending_queue: grant of a QP with nothing to release");
      assert (!(retire_grant_valid && (retire_grant & ~head_valid) != '0))
        else $error("pending_queue: retirement of an empty QP");
      assert (!(alloc_valid && pool[alloc_tag]))
        else $error("pending_queue: entry %0d offered while in the pool", alloc_tag);
      assert (!(free_valid && (pool[free_tag] || alloc_valid && free_tag == alloc_tag)))
        else $error("pending_queue: entry %0d freed twice", free_tag);
      assert ($onehot0(slot_hit))
        else $error("pending_queue: descriptor in two staging slots");
      assert (!(spill && memory_read))
        else $error("pending_queue: spill and release read in one cycle");
      assert (pool_free + in_use == 9'(ENTRIES))
        else $error("pending_queue: pool count lost");
    end
  end

endmodule
