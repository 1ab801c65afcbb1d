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

.PHONY: checks check-xprop check-slvt check-clock-gating check-clock-gating-bad-case check-idle-power \
        check-idle-power-bad-case check-xprop-bad-case check-scan-shift check-skew \
        check-skew-bad-case check-floorplan-final check-floorplan-bad-case check-chains-bad-case path-classes cell-classes \
        routed-report scan-hold

checks: check-xprop check-slvt check-clock-gating check-scan-shift check-skew

# =============================================================================
# Four-state reset check
# =============================================================================

# XPROP_REPLACE takes pairs OLD=NEW that swap an RTL file for a test case.
# XPROP_DESIGN names the level's design file and XPROP_DEFINES the bench's
# defines (XPROP_QP96 for the derivative); XPROP_BUILD is the log folder.
XPROP_REPLACE ?=
XPROP_DESIGN  ?= design.json
XPROP_DEFINES ?=
XPROP_BUILD   ?= $(CHECKS)/xprop
XPROP_SOURCES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(XPROP_DESIGN)"))["files"]))')
XPROP_FILES    = $(foreach file,$(XPROP_SOURCES),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(XPROP_REPLACE))),$(file)))

# The kit model of the clock gate cell runs as it is in the simulator.
check-xprop:
	@mkdir -p $(XPROP_BUILD)
	@$(PYTHON) scripts/xprop.py --log $(XPROP_BUILD)/sim.log -- \
	    $(SIMULATE_4STATE) --top xprop_tb $(foreach define,$(XPROP_DEFINES),$(SIMULATE_DEFINE) $(define)) $(XPROP_FILES) $(MACRO_MODELS) \
	    $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/cases/xprop_tb.sv

# Bad case: a completion mux whose valid is unknown after reset. Takes the
# same XPROP_DESIGN and XPROP_DEFINES, so it serves both levels.
check-xprop-bad-case:
	@if $(MAKE) -s check-xprop XPROP_REPLACE=rtl/completion_mux.sv=tests/cases/xprop_bad_completion_mux.sv \
	    XPROP_BUILD=$(XPROP_BUILD)_bad; then \
	    echo "check-xprop-bad-case: FAIL, the check passed a block with an unknown control output"; exit 1; fi
	@echo "check-xprop-bad-case: pass, the check failed as expected"

# =============================================================================
# SLVT share
# =============================================================================

# The routed DEF once it exists, else the placed one
SLVT_INPUT ?= $(firstword $(wildcard build/flow/6_final.def) build/flow/3_place.def)

check-slvt:
	@$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT) --limit-pct 35 $(foreach macro,$(DESIGN_MACROS),--macro $(macro))

# =============================================================================
# Clock gating and idle power
# =============================================================================

GATING_DESIGN ?= build/flow/3_place.def
GATING_TOP    ?= rance_rwe
GATING_SDC    ?= constraints/func.sdc
GATING_MACROS ?= $(DESIGN_MACROS)
GATING_BUILD  ?= $(CHECKS)/gating

check-clock-gating:
	@$(PYTHON) scripts/clock_gating.py --design $(GATING_DESIGN) --top $(GATING_TOP) --sdc $(GATING_SDC) \
	    $(foreach macro,$(GATING_MACROS),--macro $(macro)) --build $(GATING_BUILD) --min-gated-pct 85

# Bad case: most flops on the free clock. The target passes when the check
# fails on it for that reason.
check-clock-gating-bad-case:
	@if $(MAKE) -s -f scripts/checks.mk check-clock-gating GATING_DESIGN=tests/cases/gating_bad_netlist.v \
	        GATING_TOP=gating_bad GATING_SDC=tests/cases/gating_bad.sdc GATING_MACROS= \
	        GATING_BUILD=$(CHECKS)/gating_bad_case > $(CHECKS)/gating_bad_case.log; then \
	    echo "check-clock-gating-bad-case: FAIL, the check passed 2 of 8 flops gated"; exit 1; \
	fi
	@cat $(CHECKS)/gating_bad_case.log
	@grep -q 'FAIL gated 25.0% below 85%' $(CHECKS)/gating_bad_case.log
	@echo "check-clock-gating-bad-case: pass, the check failed as expected"

# Standard-cell power is the sign-off's power less its macros, in the
# workload's load window (the full run) and its idle window (the same
# configuration run again with --only power and the idle window). The gate
# table comes from check-clock-gating on the same database.
IDLE_LOAD_RUN ?= build/signoff/$(DESIGN)
IDLE_RUN      ?= build/signoff/$(DESIGN)_idle
IDLE_GATES    ?= $(CHECKS)/gating/gates.txt

check-idle-power:
	@$(PYTHON) scripts/idle_power.py --load $(IDLE_LOAD_RUN) --idle $(IDLE_RUN) --gates $(IDLE_GATES) \
	    --max-idle-pct 15 --min-stopped-pct 85

# Bad cases: one clock gate enable that toggles in the idle window, every
# gate held open through it, and an idle power of a fifth of the load. The
# target passes when the check fails on each for its reason.
IDLE_BAD := $(CHECKS)/idle_power_bad_case

check-idle-power-bad-case:
	@rm -rf $(IDLE_BAD) && for case in toggle open high; do \
	    mkdir -p $(IDLE_BAD)/$$case/activity $(IDLE_BAD)/$$case/power; \
	    cp $(IDLE_RUN)/report.json $(IDLE_BAD)/$$case/; \
	    cp $(IDLE_RUN)/power/instances.tsv $(IDLE_BAD)/$$case/power/; \
	    cp $(IDLE_RUN)/activity/activity.tcl $(IDLE_BAD)/$$case/activity/; \
	done
	@sed -E -i '0,/\.ENA\)" \{0 /s//.ENA)" {2e+08 /' $(IDLE_BAD)/toggle/activity/activity.tcl
	@sed -E -i 's/(\.ENA\)" \{0) 0\}/\1 1}/' $(IDLE_BAD)/open/activity/activity.tcl
	@$(PYTHON) -c 'import json, sys; load = json.load(open(sys.argv[1])); idle = json.load(open(sys.argv[2])); \
	    figures = idle["checks"]["power"]["figures"]; \
	    cells = load["figures"]["power_mw"] - load["figures"]["macro_power_mw"]; \
	    figures["power_mw"]["value"] = figures["macro_power_mw"]["value"] + 0.2 * cells; \
	    json.dump(idle, open(sys.argv[2], "w"))' $(IDLE_LOAD_RUN)/report.json $(IDLE_BAD)/high/report.json
	@for case in toggle:'enables not steady' open:'gates held open' high:'above 15%'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(PYTHON) scripts/idle_power.py --load $(IDLE_LOAD_RUN) --idle $(IDLE_BAD)/$$name --gates $(IDLE_GATES) \
	            --max-idle-pct 15 --min-stopped-pct 85 > $(IDLE_BAD)/$$name.log; then \
	        echo "check-idle-power-bad-case: FAIL, the check passed the $$name case"; exit 1; fi; \
	    grep -q "$$reason" $(IDLE_BAD)/$$name.log || { cat $(IDLE_BAD)/$$name.log; \
	        echo "check-idle-power-bad-case: FAIL, the $$name case failed for another reason"; exit 1; }; \
	    cat $(IDLE_BAD)/$$name.log; \
	done
	@echo "check-idle-power-bad-case: pass, the check failed on every case as expected"

# =============================================================================
# Scan shift
# =============================================================================

SCAN_NETLIST ?= $(firstword $(wildcard build/route/6_final.v) build/flow/3_place.v)
SCAN_BUILD   ?= $(CHECKS)/scan
SCAN_TOP     ?= rance_rwe

check-scan-shift:
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --bench tests/cases/scan_shift_tb.sv \
	    --macro-models $(MACRO_MODELS) --cell-models $(STDCELL_SIM) --simulate '$(SIMULATE_NETLIST)' \
	    --chains core_clk:14,pcie_clk:2 --design-top $(SCAN_TOP) --build $(SCAN_BUILD) $(SCAN_OPTIONS)

# Bad case: a copy of the netlist with one scan input of chain 3 rewired
check-scan-shift-bad-case:
	@$(MAKE) -s -f scripts/checks.mk check-scan-shift SCAN_OPTIONS='--break-chain 3' SCAN_BUILD=$(CHECKS)/scan_bad_case

# =============================================================================
# Clock skew
# =============================================================================

# The routed block with the parasitics that the sign-off command extracted
# from it, one corner a session.
SKEW_DEF         ?= build/route/6_final.def
SKEW_PARASITICS  ?= build/signoff/rance_rwe/parasitics
SKEW_SDC         ?= constraints/func.sdc
SKEW_LIMIT_PS    ?= 80
SKEW_BUILD       ?= $(CHECKS)/skew

check-skew:
	@rm -rf $(SKEW_BUILD) && mkdir -p $(SKEW_BUILD)
	@status=0; \
	for corner in slow fast; do \
	    spef=$(SKEW_PARASITICS)/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    SKEW_CORNER=$$corner SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$$spef SKEW_SDC=$(SKEW_SDC) \
	        SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_RESULT=$(SKEW_BUILD)/$$corner.txt FLOW_BUILD=$(SKEW_BUILD) \
	        openroad -no_splash -threads 4 -exit scripts/clock_skew.tcl > $(SKEW_BUILD)/$$corner.log 2>&1 || status=1; \
	    grep -h '^clock_skew' $(SKEW_BUILD)/$$corner.log || { echo "clock_skew: $$corner printed no result"; status=1; }; \
	    [ -s $(SKEW_BUILD)/$$corner.txt ] || status=1; \
	done; \
	figures=$$(cat $(SKEW_BUILD)/slow.txt $(SKEW_BUILD)/fast.txt 2>/dev/null | \
	    awk '{ printf "%s%s %s ps (%s ps with derates)", (NR > 1 ? ", " : ""), $$1, $$3, $$4 }'); \
	if [ $$status -eq 0 ]; then \
	    echo "CHECK clock_skew: PASS, core_clk spread $$figures against $(SKEW_LIMIT_PS) ps, $(SKEW_DEF)"; \
	else \
	    echo "CHECK clock_skew: FAIL, core_clk spread $${figures:-not measured} against $(SKEW_LIMIT_PS) ps, $(SKEW_DEF)"; \
	    exit 1; \
	fi

# Bad case: the leaf cell of one register 200 ps slow
check-skew-bad-case:
	@if $(MAKE) -s -f scripts/checks.mk check-skew SKEW_SDC=tests/cases/clock_skew_bad.sdc \
	        SKEW_BUILD=$(CHECKS)/skew_bad_case; then \
	    echo "check-skew-bad-case: FAIL, the check passed a clock leaf 200 ps slow"; exit 1; \
	fi
	@grep -q ' fail, spread' $(CHECKS)/skew_bad_case/slow.log
	@echo "check-skew-bad-case: pass, the check failed as expected"

# =============================================================================
# Worst path of each class
# =============================================================================

PATHS_DEF  ?= build/route/6_final.def
PATHS_SPEF ?= build/signoff/rance_rwe/parasitics/SS.spef
PATHS_OUT  ?= $(CHECKS)/path_classes

path-classes:
	@mkdir -p $(PATHS_OUT)
	@PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_SDC=constraints/func.sdc PATHS_OUT=$(PATHS_OUT) \
	    FLOW_BUILD=$(PATHS_OUT) openroad -no_splash -threads 4 -exit scripts/path_classes.tcl > $(PATHS_OUT)/run.log 2>&1 || \
	    { tail -5 $(PATHS_OUT)/run.log; exit 1; }
	@cat $(PATHS_OUT)/summary.txt

# =============================================================================
# Stage figures on the sign-off parasitics
# =============================================================================

# The flow SDC, so that the scan enable tree is judged as the sign-off timer
# judges it.
REPORT_DB         ?= build/route/6_final.odb
REPORT_PARASITICS ?= build/signoff/rance_rwe/parasitics
REPORT_BUILD      ?= $(CHECKS)/routed_report

routed-report: THREADS := 4
routed-report:
	@mkdir -p $(REPORT_BUILD)
	@FLOW_BUILD=$(REPORT_BUILD) FLOW_INPUT_DB=$(REPORT_DB) FLOW_SDC=constraints/flow.sdc FLOW_THREADS=4 \
	    FLOW_SPEF_SLOW=$(REPORT_PARASITICS)/SS.spef FLOW_SPEF_FAST=$(REPORT_PARASITICS)/FF.spef \
	    $(call layout,scripts/routed_report.tcl,$(REPORT_BUILD)/run.log)
	@cat $(REPORT_BUILD)/summary/summary.txt

# =============================================================================
# Placed cells by class
# =============================================================================

CLASSES_DEF ?= build/route/6_final.def

cell-classes:
	@$(PYTHON) scripts/cell_classes.py --def $(CLASSES_DEF) --netlist build/flow/synth/rance_rwe.v

# =============================================================================
# Hold of the chain links
# =============================================================================

# Each link from a scan flop's output to the next scan input, with its hold
# slack at the fast corner, the slack it would have without its buffers and
# whether the two flops share a clock leaf net. Parasitics are those of the
# sign-off run of the same DEF.
SCAN_HOLD_DEF    ?= build/route/6_final.def
SCAN_HOLD_SPEF   ?= build/signoff/rance_rwe/parasitics/FF.spef
SCAN_HOLD_BUILD  ?= $(CHECKS)/scan_hold
SCAN_HOLD_MARGIN ?= 10

scan-hold:
	@rm -rf $(SCAN_HOLD_BUILD) && mkdir -p $(SCAN_HOLD_BUILD)
	@SCAN_HOLD_DEF=$(SCAN_HOLD_DEF) SCAN_HOLD_SPEF=$(SCAN_HOLD_SPEF) SCAN_HOLD_SDC=constraints/func.sdc \
	    SCAN_HOLD_OUT=$(SCAN_HOLD_BUILD) FLOW_BUILD=$(SCAN_HOLD_BUILD) \
	    openroad -no_splash -threads 4 -exit scripts/scan_hold.tcl > $(SCAN_HOLD_BUILD)/scan_hold.log 2>&1 || \
	    { grep -E '^scan_hold|Error' $(SCAN_HOLD_BUILD)/scan_hold.log; exit 1; }
	@grep '^scan_hold' $(SCAN_HOLD_BUILD)/scan_hold.log
	@$(PYTHON) scripts/scan_hold.py $(SCAN_HOLD_BUILD)/links.csv --margin-ps $(SCAN_HOLD_MARGIN) \
	    --nets $(SCAN_HOLD_BUILD)/link_nets.txt --def $(SCAN_HOLD_DEF)

# =============================================================================
# Floorplan rules
# =============================================================================

# Floorplan and chain rules on a final DEF
CHECK_FINAL_DEF ?= build/route/6_final.def

check-floorplan-final:
	@mkdir -p $(CHECKS)/floorplan_final
	@CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=route FLOW_BUILD=build/route \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_final/check.log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(CHECKS)/floorplan_final/check.log; exit 1; }
	@grep -E '^check_floorplan' $(CHECKS)/floorplan_final/check.log

# Bad case: an outline derived from an earlier netlist, off the fixed figures
check-floorplan-bad-case:
	@mkdir -p $(CHECKS)/floorplan_bad_case
	@if CHECK_DEF=tests/cases/floorplan_off_outline.def CHECK_STAGE=floorplan FLOW_BUILD=$(CHECKS)/floorplan_bad_case \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_bad_case/check.log 2>&1; then \
	    echo "check-floorplan-bad-case: FAIL, the check passed an outline off the fixed figures"; exit 1; \
	fi
	@grep -E '^FAIL (die|core)_' $(CHECKS)/floorplan_bad_case/check.log
	@grep -q '^FAIL die_width' $(CHECKS)/floorplan_bad_case/check.log
	@echo "check-floorplan-bad-case: pass, the check failed on the outline as expected"

# Bad case: a copy of the clock tree stage's DEF with the first scan input
# of the net list taken off its net, so that one chain stops there
CHAINS_BAD_DEF ?= build/route/4_cts.def

check-chains-bad-case:
	@mkdir -p $(CHECKS)/chains_bad_case
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    match = re.compile(r"\( \S+ SI \)").search(text, text.index("\nNETS ")); \
	    open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])' \
	    $(CHAINS_BAD_DEF) $(CHECKS)/chains_bad_case/broken.def
	@if CHECK_DEF=$(CHECKS)/chains_bad_case/broken.def CHECK_STAGE=cts FLOW_BUILD=$(CHECKS)/chains_bad_case \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/chains_bad_case/check.log 2>&1; then \
	    echo "check-chains-bad-case: FAIL, the check passed a broken chain"; exit 1; \
	fi
	@grep -E '^FAIL' $(CHECKS)/chains_bad_case/check.log
	@grep -qE '^FAIL chain [0-9]+ does not end' $(CHECKS)/chains_bad_case/check.log
	@echo "check-chains-bad-case: pass, the check failed on the broken chain as expected"

.DEFAULT_GOAL := $(check_default_goal)
