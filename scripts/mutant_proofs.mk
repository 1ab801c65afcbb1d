# -----------------------------------------------------------------------------
# mutant_proofs.mk    Formal runs for mutants that the testbench cannot show
# -----------------------------------------------------------------------------

PROOFS       := build/mutant_proofs
PROOF_SCRIPT := scripts/mutant_proofs
PYTHON       ?= python3

.PHONY: mutant-proofs mutant-link-entry

# The unframed task must fail, and sby returns 0 when it does.
mutant-proofs: $(PROOFS)/converter_proof.sv
	sby -f -d $(PROOFS)/adm_qp_proof $(PROOF_SCRIPT)/adm_qp.sby proof
	sby -f -d $(PROOFS)/adm_qp_unframed $(PROOF_SCRIPT)/adm_qp.sby unframed
	sby -f -d $(PROOFS)/adm_qp_reach $(PROOF_SCRIPT)/adm_qp.sby reach

# Not decided: the cover stops at the time limit, and make then fails.
mutant-link-entry: $(PROOFS)/pending_queue_proof.sv
	timeout 900 sby -f -d $(PROOFS)/link_entry_reach $(PROOF_SCRIPT)/link_entry.sby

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
