// ----------------------------------------------------------------------------
// link_entry_checks.svh    Link entry 11 clocked by the inverted unit clock
// ----------------------------------------------------------------------------

  // On the inverted clock, entry 11 loads at the falling edge inside the
  // cycle of its write. The inputs of the unit come from registers of the
  // unit clock, so the value loaded there is the one that the design loads
  // at the next rising edge, and a read sampled at that edge sees it early.
  logic             mutant_enable;
  logic             mutant_valid;
  logic [TAG_W-1:0] mutant_tag;
  logic             mutant_read;
  logic             mutant_fence;

  assign mutant_enable = (enq_fire & alloc_tag == TAG_W'(11)) | (link_write & link_write_tag == TAG_W'(11)) | rst;
  assign mutant_valid  = mutant_enable ? (link_write & link_write_tag == TAG_W'(11)) & ~rst : link_valid[11];
  assign mutant_tag    = mutant_enable ? alloc_tag : link_tag[11];
  assign mutant_read   = mutant_enable ? enq_read : link_read[11];
  assign mutant_fence  = mutant_enable ? enq_fence : link_fence[11];

  // The link table is read only by the follow and second refreshes
  logic             follow_append;
  logic             second_append;
  logic             follow_granted;
  logic             second_retiring;
  logic             design_follow_valid;
  logic             mutant_follow_valid;
  logic [TAG_W+2:0] design_follow_load;
  logic [TAG_W+2:0] mutant_follow_load;
  logic             design_second_valid;
  logic             mutant_second_valid;
  logic [TAG_W:0]   design_second_load;
  logic [TAG_W:0]   mutant_second_load;

  assign follow_append   = |(append & refresh_qp);
  assign second_append   = |(append & second_refresh_qp);
  assign follow_granted  = |(grant & refresh_qp);
  assign second_retiring = |(retire_grant & second_refresh_qp);

  assign design_follow_valid = link_valid[11] | follow_append;
  assign mutant_follow_valid = mutant_valid | follow_append;
  assign design_follow_load  = link_valid[11] ? {1'b1, link_tag[11], link_read[11], link_fence[11]} :
                               follow_append ? {1'b1, alloc_tag, enq_read, enq_fence} : '0;
  assign mutant_follow_load  = mutant_valid ? {1'b1, mutant_tag, mutant_read, mutant_fence} :
                               follow_append ? {1'b1, alloc_tag, enq_read, enq_fence} : '0;

  assign design_second_valid = link_valid[11] | second_append;
  assign mutant_second_valid = mutant_valid | second_append;
  assign design_second_load  = link_valid[11] ? {1'b1, link_tag[11]} : second_append ? {1'b1, alloc_tag} : '0;
  assign mutant_second_load  = mutant_valid ? {1'b1, mutant_tag} : second_append ? {1'b1, alloc_tag} : '0;

  // Release pick and scoreboard: at most one grant and one retirement a
  // cycle, each of a QP that has an entry for it, no scan
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    assume ((grant & (grant - 1'b1)) == '0);
    assume ((retire_grant & (retire_grant - 1'b1)) == '0);
    assume (grant_valid == (grant != '0));
    assume (retire_grant_valid == (retire_grant != '0));
    if (!proof_started) begin
      assume (rst);
    end else if (!rst) begin
      assume ((grant & ~release_valid) == '0);
      assume ((retire_grant & ~head_valid) == '0);
    end
  end

  // A reset, a grant or a retirement of the QP clears the valid bit, and
  // the tag then loaded is never read.
  always_comb begin
    if (proof_started && !rst && refresh_valid && refresh_tag == TAG_W'(11) && !follow_granted) begin
      assert (design_follow_valid == mutant_follow_valid);
      assert (design_follow_load == mutant_follow_load);
    end
    if (proof_started && !rst && second_refresh_valid && second_refresh_tag == TAG_W'(11) && !second_retiring) begin
      assert (design_second_valid == mutant_second_valid);
      assert (design_second_load == mutant_second_load);
    end
  end

  // The compared case is reached with entry 11 written in that cycle
  always_comb begin
    if (proof_started && !rst) begin
      cover (refresh_valid && refresh_tag == TAG_W'(11) && mutant_enable && !follow_granted);
      cover (second_refresh_valid && second_refresh_tag == TAG_W'(11) && mutant_enable && !second_retiring);
    end
  end
