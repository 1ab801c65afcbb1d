# -----------------------------------------------------------------------------
# chain_fix_tools.mk    Equivalence jobs of the chain fix
# -----------------------------------------------------------------------------

FIX_CHANGES_DIR := $(FIX_BUILD)/changes

# $(call fix_reference,FOLDER,REMOVED_PORTS) writes the patched RTL as the
# checker's reference
define fix_reference
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach port,$(2),--remove-port '$(port)') \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(FIX_RTL_FILES) > $(1)/ref.log 2>&1
endef

# =============================================================================
# Registers whose next state the patch changes
# =============================================================================

# The release 1.2 synthesized netlist against the patched RTL, with the
# release's own equivalence settings. The job cannot pass: its diagnosis
# names the register points that differ and the flops behind them, which
# must be the six request_chunk flops alone.
.PHONY: chain-fix-changes
chain-fix-changes: $(FIX_RTL)/patched $(BUILD)/synth/$(DESIGN).v
	@rm -rf $(FIX_CHANGES_DIR) && mkdir -p $(FIX_CHANGES_DIR)/in
	$(call fix_reference,$(FIX_CHANGES_DIR))
	cp $(BUILD)/synth/$(DESIGN).v $(FIX_CHANGES_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(FIX_CHANGES_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'pcie_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {core_rst_n: 0, pcie_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "threads: $(FIX_THREADS)" \
	    "hints: ['in/stages']" \
	    "max_reported_differences: 1000" \
	    "budget_wall_s: 1200" \
	    "report_json: 'report.json'" > $(FIX_CHANGES_DIR)/job.yaml
	cd "$$(realpath $(FIX_CHANGES_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    echo "$$?" > exit.txt
	$(PYTHON) scripts/chain_fix_changes.py --log $(FIX_CHANGES_DIR)/eqcheck.log --exit $(FIX_CHANGES_DIR)/exit.txt \
	    --expect 'u_egress.request_chunk' --count 6 > $(FIX_CHANGES_DIR)/changed_registers.txt; \
	    status=$$?; cat $(FIX_CHANGES_DIR)/changed_registers.txt; exit $$status

# =============================================================================
# Cut points of the patch on each routed database
# =============================================================================

# $(call fix_job,FOLDER,LIBRARIES,REPORTED) writes the job file of a check
# of in/net.v against the reference in/ref.v
define fix_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(abspath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'pcie_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {core_rst_n: 0, pcie_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "threads: $(FIX_THREADS)" \
	    "hints: ['in/stages']" \
	    "max_reported_differences: $(3)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > $(1)/job.yaml
endef

# $(call fix_match,NAME,DATABASE,ENVIRONMENT,LIBRARIES). The cone and the
# region that only request_chunk reads are found on the database, both
# simulations of the release 1.2 RTL and of the database's netlist propose
# the nets that carry the signals at the cut, and the equivalence job proves
# each chosen net against the release 1.2 RTL, where the signals are defined
# as in the patched RTL and the netlist follows the RTL register for
# register. Only exit 0 passes.
FIX_MATCH_CASES := +test=workload +test=pcie_reset,core_reset

define fix_match
	@rm -rf $(FIX_BUILD)/match/$(1) && mkdir -p $(FIX_BUILD)/match/$(1)/in
	$(3) FLOW_INPUT_DB=$(2) FLOW_CONE_OUT=$(FIX_BUILD)/match/$(1)/cone.tsv FLOW_REGION_OUT=$(FIX_BUILD)/match/$(1)/region.tsv \
	    $(call layout,flow/chain_fix_cone.tcl,$(FIX_BUILD)/match/$(1)/cone.log)
	grep '^chain_fix_cone:' $(FIX_BUILD)/match/$(1)/cone.log
	$(3) FLOW_INPUT_DB=$(2) FLOW_NETLIST_OUT=$(FIX_BUILD)/match/$(1)/net.v \
	    $(call layout,flow/kit_eco_netlist.tcl,$(FIX_BUILD)/match/$(1)/netlist.log)
	$(PYTHON) scripts/chain_fix_signatures.py --cone $(FIX_BUILD)/match/$(1)/cone.tsv \
	    --netlist $(dir $(2))6_final.v --rtl $(RTL_FILES) --bench $(FIX_BENCH_FILES) \
	    --macro-models $(MACRO_MODELS) --cell-models $(STDCELL_SIM) --simulate '$(SIMULATE_NETLIST)' \
	    $(foreach case,$(FIX_MATCH_CASES),--case=$(case)) --period-ns 0.943396 \
	    --build $(FIX_BUILD)/match/$(1)/sim --out $(FIX_BUILD)/match/$(1)/candidates.tsv
	$(PYTHON) scripts/chain_fix_match.py --candidates $(FIX_BUILD)/match/$(1)/candidates.tsv \
	    --region $(FIX_BUILD)/match/$(1)/region.tsv --out $(FIX_BUILD)/match/$(1)/cuts.next \
	    --probes $(FIX_BUILD)/match/$(1)/probes.tsv --inputs $(FIX_BUILD)/match/$(1)/region_inputs.tsv
	gatesyn ref --top $(DESIGN) $(foreach lib,$(4),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUT_PORTS),--remove-port '$(port)') \
	    --findings $(FIX_BUILD)/match/$(1)/findings.txt -o $(FIX_BUILD)/match/$(1)/ref.v $(RTL_FILES) \
	    > $(FIX_BUILD)/match/$(1)/ref.log 2>&1
	$(call fix_match_proof,$(FIX_BUILD)/match/$(1),$(FIX_BUILD)/match/$(1),$(4))
	@tail -2 $(FIX_BUILD)/match/$(1)/eqcheck.log
	@status=$$(cat $(FIX_BUILD)/match/$(1)/exit.txt); if [ "$$status" != 0 ]; then \
	    echo "chain-fix-match: FAIL, cut points not proved, exit $$status"; exit 1; fi
	mv $(FIX_BUILD)/match/$(1)/cuts.next $(FIX_BUILD)/match/$(1)/cuts.tsv
	@echo "chain-fix-match: pass, every cut point of $(1) proved"
endef

# $(call fix_match_proof,SOURCE,FOLDER,LIBRARIES) proves the probes of
# FOLDER/probes.tsv on the reference and netlist of SOURCE and writes the
# checker's exit status to FOLDER/exit.txt
define fix_match_proof
	mkdir -p $(2)/in && cp $(1)/ref.v.boxes $(2)/in/ref.v.boxes
	$(PYTHON) scripts/chain_fix_probes.py --probes $(2)/probes.tsv --ref $(1)/ref.v --net $(1)/net.v \
	    --ref-out $(2)/in/ref.v --net-out $(2)/in/net.v
	rm -rf $(2)/in/stages && cp -r $(BUILD)/synth/stages $(2)/in/stages
	$(call fix_job,$(2),$(3),16)
	cd "$$(realpath $(2))" && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "$$?" > exit.txt
endef

# =============================================================================
# Equivalence of a patched database with the patched RTL
# =============================================================================

# $(call fix_equiv,FOLDER,DATABASE,ENVIRONMENT,LIBRARIES); only exit 0 passes
define fix_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	$(3) FLOW_INPUT_DB=$(2) FLOW_NETLIST_OUT=$(1)/in/net.v \
	    $(call layout,flow/kit_eco_netlist.tcl,$(1)/netlist.log)
	$(if $(FIX_EQUIV_BREAK),sed -i '$(FIX_EQUIV_BREAK_SED)' $(1)/in/net.v && grep -q '$(FIX_EQUIV_BROKEN)' $(1)/in/net.v)
	$(call fix_reference,$(1),$(SCAN_OUT_PORTS))
	cp -r $(FIX_BUILD)/synth/stages $(1)/in/stages
	$(call fix_job,$(1),$(4),16)
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "chain-fix-equiv: FAIL, exit $$status"; exit 1; fi
	@echo "chain-fix-equiv: pass, $(2) equals the patched RTL"
endef

# Bad case: the patch's enable gate turned from an AOI21 into an OAI21
FIX_EQUIV_BREAK_SED := s/AOI21x1_ASAP7_75t_L chain_fix_4 /OAI21x1_ASAP7_75t_L chain_fix_4 /
FIX_EQUIV_BROKEN    := OAI21x1_ASAP7_75t_L chain_fix_4 
