// ----------------------------------------------------------------------------
// adm_qp_checks.svh    adm_qp loaded on an untaken first beat
// ----------------------------------------------------------------------------

  // Register of the mutant, beside the one of the design
  logic [QP_W-1:0] adm_qp_mutant;
  logic            proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
    if (chk_first_op) begin
      adm_qp_mutant <= chk_qp;
    end
  end

  // Every use of the register, evaluated with the mutant's copy
  logic            side_ok_mutant;
  logic [QP_W-1:0] c1_qp_mutant;

  assign side_ok_mutant = close_valid & ~close_drop & chk_next_op & ~chk_last & (QP_W'(close_qp) != adm_qp_mutant) &
                          pool_free >= 9'd3 + {6'b0, enq_count} + {8'b0, c2_side_valid} + {8'b0, m_side_valid};
  assign c1_qp_mutant   = sel_chk ? (chk_trim ? adm_qp_mutant : chk_qp) : sel_read ? rb_head_qp : QP_W'(close_qp);

  // Both start from one state
  always_comb begin
    if (!proof_started) begin
      assume (adm_qp_mutant == adm_qp);
    end
  end

  // Store framing on chk_*, as region_check sends it: a first beat only at
  // a store boundary, a middle or last beat only inside an admitted store.
  // Region_check shares the core reset, so chk_valid is low from the first
  // reset edge on.
`ifndef UNFRAMED
  always_comb begin
    assume (!(chk_first_op && adm_active));
    assume (!(chk_next_op && !adm_active));
  end
`endif

  always_comb begin
    if (proof_started) begin
      assert (side_ok == side_ok_mutant);
      assert (c1_op.qp == c1_qp_mutant);
      assert (!adm_active || adm_qp == adm_qp_mutant);
    end
  end

  // The registers do differ, and a close beside a beat is reachable
  always_comb begin
    if (proof_started) begin
      cover (adm_qp != adm_qp_mutant);
      cover (side_ok && adm_active);
    end
  end
