// ----------------------------------------------------------------------------
// release_pick.sv    Round-robin release pick and read credits
// ----------------------------------------------------------------------------

module release_pick #(
  parameter int NUM_QP   = 64,
  parameter int OP_SLOTS = 7
) (
  input  logic              clk,
  input  logic              rst,

  // Next-cycle state of each QP's oldest unreleased entry
  input  logic [NUM_QP-1:0] candidate_valid,
  input  logic [NUM_QP-1:0] candidate_read,

  input  logic              credit_return,
  input  logic              op_done,

  output logic              grant_valid,
  output logic [NUM_QP-1:0] grant,
  output logic              active
);

  localparam int CREDITS = 16;

  logic [NUM_QP-1:0] eligible;
  logic [NUM_QP-1:0] eligible_read;
  logic [NUM_QP-1:0] priority_above;
  logic [4:0]        credits_used;
  logic [3:0]        slots_used;

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic [NUM_QP-1:0] request;
  logic [NUM_QP-1:0] pick;
  logic              pick_valid;

  // The QP granted last cycle still shows its granted entry, so it sits out
  // this pick.
  assign request    = eligible & ~grant;
  assign pick_valid = |request;

  if (NUM_QP <= 64) begin : g_flat

    logic [NUM_QP-1:0] request_above;
    logic [NUM_QP-1:0] lower_all;
    logic [NUM_QP-1:0] lower_above;
    logic [NUM_QP-1:0] pick_all;
    logic [NUM_QP-1:0] pick_above;

    assign request_above = request & priority_above;

    // Lowest request by a log-depth prefix OR of the requests below each bit
    always_comb begin
      lower_all   = request << 1;
      lower_above = request_above << 1;
      for (int span = 1; span < NUM_QP; span = span * 2) begin
        lower_all   = lower_all | lower_all << span;
        lower_above = lower_above | lower_above << span;
      end
    end

    assign pick_all   = request & ~lower_all;
    assign pick_above = request_above & ~lower_above;
    assign pick       = |request_above ? pick_above : pick_all;

  end else begin : g_grouped

    // Above 64 QPs the flat prefix and its select leave too little margin
    // for the clock tree, so the pick is split into groups of 32. Each group
    // finds its lowest requests while the group ORs form, and a short
    // priority over the groups then chooses one.
    localparam int GROUP  = 32;
    localparam int GROUPS = (NUM_QP + GROUP - 1) / GROUP;

    logic [GROUPS*GROUP-1:0] request_padded;
    logic [GROUPS*GROUP-1:0] above_padded;
    logic [GROUPS*GROUP-1:0] pick_padded;
    logic [GROUPS-1:0]       group_all;
    logic [GROUPS-1:0]       group_above;
    logic [GROUPS-1:0]       lower_group_all;
    logic [GROUPS-1:0]       lower_group_above;
    logic [GROUPS-1:0]       select_all;
    logic [GROUPS-1:0]       select_above;

    assign request_padded = (GROUPS*GROUP)'(request);
    assign above_padded   = (GROUPS*GROUP)'(priority_above);

    // Lowest request within each group
    for (genvar g = 0; g < GROUPS; g++) begin : g_group

      logic [GROUP-1:0] request_all;
      logic [GROUP-1:0] request_above;
      logic [GROUP-1:0] lower_all;
      logic [GROUP-1:0] lower_above;
      logic [GROUP-1:0] pick_all;
      logic [GROUP-1:0] pick_above;

      assign request_all   = request_padded[g*GROUP +: GROUP];
      assign request_above = request_all & above_padded[g*GROUP +: GROUP];

      always_comb begin
        lower_all   = request_all << 1;
        lower_above = request_above << 1;
        for (int span = 1; span < GROUP; span = span * 2) begin
          lower_all   = lower_all | lower_all << span;
          lower_above = lower_above | lower_above << span;
        end
      end

      assign pick_all       = request_all & ~lower_all;
      assign pick_above     = request_above & ~lower_above;
      assign group_all[g]   = |request_all;
      assign group_above[g] = |request_above;

      assign pick_padded[g*GROUP +: GROUP] = pick_above & {GROUP{select_above[g]}} | pick_all & {GROUP{select_all[g]}};

    end

    // First group with a request above the pointer, else first with any
    always_comb begin
      lower_group_all   = group_all << 1;
      lower_group_above = group_above << 1;
      for (int span = 1; span < GROUPS; span = span * 2) begin
        lower_group_all   = lower_group_all | lower_group_all << span;
        lower_group_above = lower_group_above | lower_group_above << span;
      end
    end

    assign select_above = group_above & ~lower_group_above;
    assign select_all   = group_all & ~lower_group_all & {GROUPS{~|group_above}};
    assign pick         = pick_padded[NUM_QP-1:0];

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant       <= '0;
    end else begin
      grant_valid <= pick_valid;
      grant       <= pick;
    end
  end

  // The pointer follows the registered grant, one pick late; the mask above
  // keeps that from repeating a QP.
  logic [NUM_QP-1:0] above_grant;

  always_comb begin
    above_grant = grant << 1;
    for (int span = 1; span < NUM_QP; span = span * 2) begin
      above_grant = above_grant | above_grant << span;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_above <= '1;
    end else if (grant_valid) begin
      priority_above <= above_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Read credits and egress slots
  // --------------------------------------------------------------------------

  // Both counts run from the registered grant. The pick made this cycle is
  // not in them yet, so a limit one short of full is judged from whether this
  // pick can take the last credit or slot.
  logic       granted_read;
  logic       read_request;
  logic [4:0] credits_next;
  logic [3:0] slots_next;
  logic       credits_full;
  logic       slots_full;

  assign granted_read = |(grant & eligible_read);
  assign read_request = |(request & eligible_read);
  assign credits_next = credits_used + 5'(granted_read) - 5'(credit_return);
  assign slots_next   = slots_used + 4'(grant_valid) - 4'(op_done);
  assign credits_full = credits_next == 5'(CREDITS) | credits_next == 5'(CREDITS - 1) & read_request;
  assign slots_full   = slots_next == 4'(OP_SLOTS) | slots_next == 4'(OP_SLOTS - 1) & pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
      slots_used   <= '0;
    end else begin
      credits_used <= credits_next;
      slots_used   <= slots_next;
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible      <= '0;
      eligible_read <= '0;
    end else begin
      eligible      <= candidate_valid & ~(candidate_read & {NUM_QP{credits_full}}) & {NUM_QP{~slots_full}};
      eligible_read <= candidate_read;
    end
  end

  assign active = grant_valid | slots_used != '0 | credits_used != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits_used <= 5'(CREDITS))
        else $error("release_pick: %0d read credits in use", credits_used);
      assert (slots_used <= 4'(OP_SLOTS))
        else $error("release_pick: %0d egress slots in use", slots_used);
      assert ($onehot0(grant) && grant_valid == |grant)
        else $error("release_pick: grant not one-hot");
      assert (!(pick_valid && (pick & grant) != '0))
        else $error("release_pick: QP granted twice in a row");
    end
  end

endmodule
