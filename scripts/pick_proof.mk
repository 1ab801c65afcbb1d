# -----------------------------------------------------------------------------
# pick_proof.mk    Proof of the grouped release pick at 96 QPs
# -----------------------------------------------------------------------------

PICK_PROOF     := build/pick_proof
PICK_SCRIPT    := scripts/pick_proof/pick_proof.tcl
PICK_FLAT_COPY := $(PICK_PROOF)/release_pick_flat.sv
PICK_BAD_COPY  := $(PICK_PROOF)/release_pick_bad.sv

.PHONY: pick-proof pick-proof-bad

pick-proof: $(PICK_FLAT_COPY)
	PICK_FLAT=$(PICK_FLAT_COPY) PICK_GROUPED=rtl/release_pick.sv \
	    timeout 600 yosys -q -l $(PICK_PROOF)/proof.log -c $(PICK_SCRIPT) > /dev/null
	grep -q 'SUCCESS!' $(PICK_PROOF)/proof.log
	@echo "pick-proof: grouped pick equals the flat pick at NUM_QP 96"

# The bad copy swaps the two group priorities, so the miter must find a
# difference. Any other failure, a time-out included, fails this target.
pick-proof-bad: $(PICK_FLAT_COPY) $(PICK_BAD_COPY)
	-PICK_FLAT=$(PICK_FLAT_COPY) PICK_GROUPED=$(PICK_BAD_COPY) \
	    timeout 600 yosys -q -l $(PICK_PROOF)/bad.log -c $(PICK_SCRIPT) > /dev/null
	grep -q 'model found: FAIL!' $(PICK_PROOF)/bad.log
	@echo "pick-proof-bad: counterexample found, as it must be"

# =============================================================================
# Copies
# =============================================================================

# The flat copy takes the base's branch at every size.
$(PICK_FLAT_COPY): rtl/release_pick.sv
	@mkdir -p $(@D)
	sed -e 's/^module release_pick #(/module release_pick_flat #(/' \
	    -e 's/if (NUM_QP <= 64) begin : g_flat/if (1) begin : g_flat/' $< > $@
	test "$$(grep -c -e '^module release_pick_flat #(' -e 'if (1) begin : g_flat' $@)" = 2

$(PICK_BAD_COPY): rtl/release_pick.sv
	@mkdir -p $(@D)
	sed -e 's/assign select_above = group_above & ~lower_group_above;/assign select_above = group_above \& ~lower_group_above \& {GROUPS{~|group_all}};/' \
	    -e 's/assign select_all   = group_all & ~lower_group_all & {GROUPS{~|group_above}};/assign select_all   = group_all \& ~lower_group_all;/' $< > $@
	test "$$(grep -c -e '{GROUPS{~|group_all}}' -e 'select_all   = group_all & ~lower_group_all;' $@)" = 2
