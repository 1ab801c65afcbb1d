# -----------------------------------------------------------------------------
# tools.mk    Synthesis, layout and equivalence tool commands
# -----------------------------------------------------------------------------

# =============================================================================
# Commands
# =============================================================================

# $(call synthesize,SOURCES,SDC,NETLIST,STAGES,REPORTS,LOG,TOP)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS) $(or $(7),$(DESIGN)) > $(6) 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1) > /dev/null

# =============================================================================
# Equivalence of the last netlist of the CI flow
# =============================================================================

EQUIV_DIR := $(BUILD)/equiv

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
.PHONY: equiv
equiv: $(BUILD)/3_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$(BUILD)/3_place.odb FLOW_SDC=constraints/func.sdc \
	    FLOW_NETLIST_OUT=$(EQUIV_DIR)/in/net.v $(call layout,flow/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUT_PORTS),--remove-port '$(port)') \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'pcie_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {core_rst_n: 0, pcie_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "threads: $(THREADS)" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1200" \
	    "report_json: 'report.json'" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: FAIL, exit $$status"; exit 1; fi
	@echo "equiv: pass"
