# -----------------------------------------------------------------------------
# mutant_proofs.mk    Formal runs for mutants that the testbench cannot show
# -----------------------------------------------------------------------------

PROOFS       := build/mutant_proofs
PROOF_SCRIPT := scripts/mutant_proofs
PYTHON       ?= python3

.PHONY: mutant-proofs mutant-link-entry mutant-95

# The unframed task must fail, and sby returns 0 when it does.
mutant-proofs: $(PROOFS)/converter_proof.sv
	sby -f -d $(PROOFS)/adm_qp_proof $(PROOF_SCRIPT)/adm_qp.sby proof
	sby -f -d $(PROOFS)/adm_qp_unframed $(PROOF_SCRIPT)/adm_qp.sby unframed
	sby -f -d $(PROOFS)/adm_qp_reach $(PROOF_SCRIPT)/adm_qp.sby reach

# Not decided: the cover stops at the time limit, and make then fails.
mutant-link-entry: $(PROOFS)/pending_queue_proof.sv
	timeout 900 sby -f -d $(PROOFS)/link_entry_reach $(PROOF_SCRIPT)/link_entry.sby

# Not equivalent: the control and ordered tasks fail in the base case, and
# make then fails. The data task, a bounded check, runs only after both pass.
EGRESS_READ := $(PROOFS)/egress_design.sv $(PROOFS)/egress_mutant.sv $(PROOFS)/beat_buffer_proof.sv

mutant-95: $(EGRESS_READ)
	sby -f -d $(PROOFS)/egress_read_reach $(PROOF_SCRIPT)/egress_read.sby reach
	-sby -f -d $(PROOFS)/egress_read_control $(PROOF_SCRIPT)/egress_read.sby control
	-sby -f -d $(PROOFS)/egress_read_ordered $(PROOF_SCRIPT)/egress_read.sby ordered
	test "$$(cut -d' ' -f1 $(PROOFS)/egress_read_control/status)" = PASS
	test "$$(cut -d' ' -f1 $(PROOFS)/egress_read_ordered/status)" = PASS
	timeout 1800 sby -f -d $(PROOFS)/egress_read_data $(PROOF_SCRIPT)/egress_read.sby data

# =============================================================================
# Proof copies
# =============================================================================

# The checks go into a copy of the module, so that they can read its
# internal signals. The converter copy keeps its clock gates, whose
# registers the proof cuts out.
$(PROOFS)/converter_proof.sv: rtl/converter.sv $(PROOF_SCRIPT)/adm_qp_checks.svh
	@mkdir -p $(@D)
	awk '{ line[NR] = $$0 } /^endmodule/ { last = NR } \
	    END { for (i = 1; i <= NR; i++) { if (i == last) print "`include \"adm_qp_checks.svh\""; print line[i] } }' $< > $@

$(PROOFS)/pending_queue_proof.sv: rtl/pending_queue.sv $(PROOF_SCRIPT)/link_entry_checks.svh $(PROOF_SCRIPT)/ungate.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROOF_SCRIPT)/ungate.py $< link_entry_checks.svh $@

# Egress and beat buffer on the unit clock enable, mutant 95 in its own copy
$(PROOFS)/egress_design.sv: rtl/egress.sv $(PROOF_SCRIPT)/egress_read_checks.svh $(PROOF_SCRIPT)/unit_clock.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROOF_SCRIPT)/unit_clock.py $< egress_design $@ --checks egress_read_checks.svh

$(PROOFS)/egress_mutant.sv: rtl/egress.sv $(PROOF_SCRIPT)/unit_clock.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROOF_SCRIPT)/unit_clock.py $< egress_mutant $@ \
	    --replace "assign rd_next_valid     = request_valid & ~request_read;" "assign rd_next_valid     = request_valid & ~1'b0;"

$(PROOFS)/beat_buffer_proof.sv: rtl/beat_buffer.sv $(PROOF_SCRIPT)/unit_clock.py
	@mkdir -p $(@D)
	$(PYTHON) $(PROOF_SCRIPT)/unit_clock.py $< beat_buffer_proof $@
