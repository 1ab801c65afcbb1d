# -----------------------------------------------------------------------------
# eco_tools.mk    Tool commands of the kit-update ECO
# -----------------------------------------------------------------------------

# Layout hooks that use the layout tool's own commands
KIT_ECO_HOOKS := tools/kit_eco_hooks.tcl

# =============================================================================
# Equivalence of the ECO netlist with the RTL
# =============================================================================

KIT_EQUIV_DIR ?= $(KIT_ECO_BUILD)/equiv

# Cell Liberty of the kit copy, without the banned cells, then the macros
KIT_EQUIV_LIBS = $(foreach vt,LVT RVT,$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                     AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
                 $(foreach macro,$(MACROS),$(KIT_PLATFORM)/lib/NLDM/$(macro).lib)

# $(call kit_equiv_job,FOLDER) writes the job file of one check
define kit_equiv_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_EQUIV_LIBS),'$(abspath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'pcie_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {core_rst_n: 0, pcie_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "threads: $(KIT_ECO_THREADS)" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1200" \
	    "report_json: 'report.json'" > $(1)/job.yaml
endef

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below. Only exit
# 0 passes: 2 is no answer.
.PHONY: kit-equiv kit-equiv-bad-case
kit-equiv: $(KIT_ECO_BUILD)/6_final.odb
	@rm -rf $(KIT_EQUIV_DIR) && mkdir -p $(KIT_EQUIV_DIR)/in
	$(KIT_ECO_ENV) FLOW_INPUT_DB=$(KIT_ECO_BUILD)/6_final.odb FLOW_NETLIST_OUT=$(KIT_EQUIV_DIR)/in/net.v \
	    $(call layout,flow/kit_eco_netlist.tcl,$(KIT_EQUIV_DIR)/netlist.log)
	$(if $(KIT_EQUIV_BREAK),sed -i '$(KIT_EQUIV_BREAK_SED)' $(KIT_EQUIV_DIR)/in/net.v)
	gatesyn ref --top $(DESIGN) $(foreach lib,$(KIT_EQUIV_LIBS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUT_PORTS),--remove-port '$(port)') \
	    --findings $(KIT_EQUIV_DIR)/in/findings.txt -o $(KIT_EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(KIT_EQUIV_DIR)/ref.log 2>&1
	cp -r $(BUILD)/synth/stages $(KIT_EQUIV_DIR)/in/stages
	$(call kit_equiv_job,$(KIT_EQUIV_DIR))
	cd "$$(realpath $(KIT_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "check_kit_equiv: FAIL, exit $$status"; exit 1; fi
	@echo "check_kit_equiv: PASS"

# Bad case: the first AOI22 of the ECO netlist turned into an OAI22
KIT_EQUIV_BREAK_SED := 0,/^ *AOI22xp5_ASAP7_75t_\([A-Z]*\) /s//  OAI22xp5_ASAP7_75t_\1 /

kit-equiv-bad-case:
	@$(MAKE) -s kit-equiv KIT_EQUIV_BREAK=1 KIT_EQUIV_DIR=$(KIT_ECO_BUILD)/equiv_bad_case
