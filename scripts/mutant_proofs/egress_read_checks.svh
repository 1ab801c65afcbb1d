// ----------------------------------------------------------------------------
// egress_read_checks.svh    Issue rules at the egress input
// ----------------------------------------------------------------------------

  // Release pick and converter: an operation is issued only with the unit
  // clock on (issue_soon a cycle ahead) and a free slot, as a write of 1 to
  // 128 beats or a read with tag and lane fields clear.
  logic [13:0] issue_span;

  assign issue_span = 14'(issue_desc[DESC_LEN_LSB +: LEN_W]) + 14'(issue_desc[DESC_LANE_LSB +: LANE_W]);

  always_comb begin
    if (rst) begin
      assume (!issue_valid);
    end else if (issue_valid) begin
      assume (unit_on);
      assume (occupied < (SLOT_BITS+1)'(OP_SLOTS));
      assume (issue_desc[DESC_TYPE_LSB +: 2] == TYPE_WRITE || issue_read);
      assume (issue_desc[DESC_LEN_LSB +: LEN_W] != '0);
      assume (issue_span <= 14'd4096);
      assume (issue_desc[127:125] == '0);
      if (issue_read) begin
        assume (issue_desc[DESC_TAG_LSB +: TAG_W] == '0);
        assume (issue_desc[DESC_LANE_LSB +: LANE_W] == '0);
      end
    end
  end
