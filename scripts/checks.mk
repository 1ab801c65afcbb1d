# -----------------------------------------------------------------------------
# checks.mk    Project checks beyond the sign-off command
# -----------------------------------------------------------------------------

include tools/checks_tools.mk

# Included ahead of the main targets, so the default goal is kept
check_default_goal := $(.DEFAULT_GOAL)

CHECKS      := build/checks
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
STDCELL_SIM := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))

.PHONY: checks check-xprop check-slvt check-gating-power check-scan-shift

checks: check-xprop check-slvt check-gating-power check-scan-shift

# =============================================================================
# Four-state reset check
# =============================================================================

# XPROP_REPLACE takes pairs OLD=NEW that swap an RTL file for a test case.
XPROP_REPLACE ?=
XPROP_FILES    = $(foreach file,$(DESIGN_FILES),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(XPROP_REPLACE))),$(file)))

# The kit model of the clock gate cell runs as it is in the simulator.
check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@$(PYTHON) scripts/xprop.py --log $(CHECKS)/xprop/sim.log -- \
	    $(SIMULATE_4STATE) --top xprop_tb $(XPROP_FILES) $(MACRO_MODELS) \
	    $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/cases/xprop_tb.sv

# =============================================================================
# SLVT share
# =============================================================================

# The routed DEF once it exists, else the placed one
SLVT_INPUT ?= $(firstword $(wildcard build/flow/6_final.def) build/flow/3_place.def)

check-slvt:
	@$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT) --limit-pct 35 $(foreach macro,$(DESIGN_MACROS),--macro $(macro))

# =============================================================================
# Clock-gated flops and idle power
# =============================================================================

# The workload runs on the layout's own netlist, and its activity is read
# onto the DEF of the same stage at the typical corner.
POWER_NETLIST ?= build/flow/3_place.v
POWER_DESIGN  ?= build/flow/3_place.def
POWER_TOP     ?= rance_rwe
POWER_SDC     ?= constraints/func.sdc
POWER_BENCH   ?= tb/rwe_bench_pkg.sv tb/rwe_ref_model.sv tb/rance_rwe_tb.sv
POWER_TB_TOP  ?= rance_rwe_tb
POWER_MACROS  ?= $(DESIGN_MACROS)
POWER_MODELS  ?= $(MACRO_MODELS)
POWER_BUILD   ?= $(CHECKS)/power
POWER_CLOCK   ?= core_clk

check-gating-power:
	@$(PYTHON) scripts/gating_power.py --netlist $(POWER_NETLIST) --design $(POWER_DESIGN) \
	    --top $(POWER_TOP) --sdc $(POWER_SDC) $(foreach macro,$(POWER_MACROS),--macro $(macro)) \
	    --macro-models $(POWER_MODELS) --bench $(POWER_BENCH) --bench-top $(POWER_TB_TOP) \
	    --plusargs '+test=workload' --simulate '$(SIMULATE_NETLIST)' --window-options '$(SIMULATE_WINDOW)' \
	    --cell-models $(STDCELL_SIM) --build $(POWER_BUILD) --clock $(POWER_CLOCK) --clock-period-ps 943.396 \
	    --min-gated-pct 85 --max-idle-pct 15

# Bad case: most flops on the free clock
check-gating-power-bad-case:
	@$(MAKE) -s -f scripts/checks.mk check-gating-power POWER_NETLIST=tests/cases/gating_bad_netlist.v \
	    POWER_DESIGN=tests/cases/gating_bad_netlist.v POWER_TOP=gating_bad POWER_SDC=tests/cases/gating_bad.sdc POWER_CLOCK=clk \
	    POWER_BENCH=tests/cases/gating_bad_tb.sv POWER_TB_TOP=gating_bad_tb POWER_MACROS= POWER_MODELS= \
	    POWER_BUILD=$(CHECKS)/power_bad_case

# =============================================================================
# Scan shift
# =============================================================================

SCAN_NETLIST ?= build/flow/3_place.v
SCAN_BUILD   ?= $(CHECKS)/scan

check-scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --bench tests/cases/scan_shift_tb.sv \
	    --macro-models $(MACRO_MODELS) --cell-models $(STDCELL_SIM) --simulate '$(SIMULATE_NETLIST)' \
	    --chains core_clk:14,pcie_clk:2 --build $(SCAN_BUILD) $(SCAN_OPTIONS)

# Bad case: a copy of the netlist with one scan input of chain 3 rewired
check-scan-shift-bad-case:
	@$(MAKE) -s -f scripts/checks.mk check-scan-shift SCAN_OPTIONS='--break-chain 3' SCAN_BUILD=$(CHECKS)/scan_bad_case

.DEFAULT_GOAL := $(check_default_goal)
