# -----------------------------------------------------------------------------
# qp96.mk    Layout stages of the NUM_QP 96 derivative
# -----------------------------------------------------------------------------

QP96_DESIGN  := rance_rwe_qp96
QP96_BUILD   := build/qp96/flow
QP96_ROUTE   := build/qp96/route
QP96_THREADS := 8
QP96_RTL     := $(RTL_FILES) rtl/rance_rwe_qp96.sv
QP96_NETLIST := $(QP96_BUILD)/synth/$(QP96_DESIGN).v

# Every stage runs on the updated kit, from synthesis on, through FLOW_HOME
# on the kit copy, and reads the derivative's settings over the base's.
QP96_ENV = FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl \
           FLOW_SDC=$(LAYOUT_SDC) FLOW_THREADS=$(QP96_THREADS)
QP96_COMMON  = $(FLOW_COMMON) flow/settings_qp96.tcl $(KIT_PLATFORM)/setRC.tcl

.PHONY: qp96-synth qp96-floorplan qp96-place qp96-cts qp96-route qp96-route-hold qp96-finish qp96-gds qp96-ci-flow qp96-images

qp96-% $(QP96_BUILD)/% $(QP96_ROUTE)/%: THREADS := $(QP96_THREADS)

# =============================================================================
# Content stamps
# =============================================================================

define qp96_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(QP96_BUILD)/stamps/synth: $(KIT_PLATFORM)/setRC.tcl FORCE
	$(call qp96_stamp,$(QP96_RTL) constraints/func.sdc tools/synth.tcl $(KIT_UPDATE)/stamps/kit)

$(QP96_BUILD)/stamps/floorplan: $(QP96_NETLIST) FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl)

$(QP96_BUILD)/stamps/place: $(QP96_BUILD)/2_1_scan.odb FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl)

$(QP96_ROUTE)/stamps/cts: $(QP96_BUILD)/3_place.odb FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/back_end.tcl flow/cts.tcl flow/scan_order.tcl flow/report.tcl)

$(QP96_ROUTE)/stamps/route: $(QP96_ROUTE)/4_cts.odb FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/back_end.tcl flow/route.tcl)

$(QP96_ROUTE)/stamps/route_hold: $(QP96_ROUTE)/5_route.odb FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/back_end.tcl flow/route_hold.tcl)

$(QP96_ROUTE)/stamps/finish: $(QP96_ROUTE)/5_2_hold.odb FORCE
	$(call qp96_stamp,$< $(QP96_COMMON) flow/back_end.tcl flow/finish.tcl flow/report.tcl)

$(QP96_ROUTE)/stamps/gds: $(QP96_ROUTE)/6_final.def FORCE
	$(call qp96_stamp,$< flow/gds_merge.py $(wildcard $(KIT_PLATFORM)/lef/*.lef))

$(QP96_ROUTE)/stamps/image: $(QP96_ROUTE)/6_final.def FORCE
	$(call qp96_stamp,$< flow/settings.tcl flow/settings_qp96.tcl flow/route_image.tcl)

# Chains, pins and outline of a stage's DEF. The stage's database is taken
# away on a failure, so that the next make runs the stage again.
define qp96_check
	@mkdir -p $(dir $(1))logs
	CHECK_DEF=$(1) CHECK_STAGE=$(2) FLOW_BUILD=$(dir $(1)) FLOW_HOME=$(abspath $(KIT_UPDATE)) \
	    FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(dir $(1))logs/check_$(2).log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(dir $(1))logs/check_$(2).log; rm -f $@; exit 1; }
	grep -hE '^(scan|check_floorplan)' $(dir $(1))logs/check_$(2).log
endef

# =============================================================================
# Synthesis, floorplan and placement
# =============================================================================

qp96-synth: $(QP96_NETLIST)

$(QP96_NETLIST): $(QP96_BUILD)/stamps/synth
	@mkdir -p $(QP96_BUILD)/synth
	printf '%s\n' $(abspath $(QP96_RTL)) > $(QP96_BUILD)/synth/sources.f
	FLOW_HOME=$(abspath $(KIT_UPDATE)) $(call synthesize,$(QP96_BUILD)/synth/sources.f,constraints/func.sdc,$@,$(QP96_BUILD)/synth/stages,$(QP96_BUILD)/synth/reports,$(QP96_BUILD)/synth/synth.log,$(QP96_DESIGN))
	grep -E 'FLOW-040|Error' $(QP96_BUILD)/synth/synth.log || true

qp96-floorplan: $(QP96_BUILD)/2_floorplan.odb

$(QP96_BUILD)/2_floorplan.odb $(QP96_BUILD)/2_1_scan.odb &: $(QP96_BUILD)/stamps/floorplan
	@mkdir -p $(QP96_BUILD)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_BUILD) FLOW_NETLIST=$(QP96_NETLIST) FLOW_SCAN=1 \
	    $(call layout,flow/floorplan.tcl,$(QP96_BUILD)/logs/floorplan.log)
	grep -E '^(floorplan|scan):' $(QP96_BUILD)/logs/floorplan.log
	$(call qp96_check,$(QP96_BUILD)/2_floorplan.def,floorplan)

qp96-place: $(QP96_BUILD)/3_place.odb

$(QP96_BUILD)/3_place.odb $(QP96_BUILD)/3_place.def &: $(QP96_BUILD)/stamps/place
	@mkdir -p $(QP96_BUILD)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_BUILD) FLOW_INPUT_DB=$(QP96_BUILD)/2_1_scan.odb FLOW_SCAN=1 \
	    $(call layout,flow/place.tcl,$(QP96_BUILD)/logs/place.log)
	cat $(QP96_BUILD)/reports/place/summary.txt
	$(call qp96_check,$(QP96_BUILD)/3_place.def,place)

# =============================================================================
# Clock tree, routing and finish
# =============================================================================

qp96-cts: $(QP96_ROUTE)/4_cts.odb

$(QP96_ROUTE)/4_cts.odb: $(QP96_ROUTE)/stamps/cts
	@mkdir -p $(QP96_ROUTE)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_ROUTE) FLOW_INPUT_DB=$(QP96_BUILD)/3_place.odb \
	    $(call layout,flow/cts.tcl,$(QP96_ROUTE)/logs/cts.log)
	cat $(QP96_ROUTE)/reports/cts/summary.txt
	$(call qp96_check,$(QP96_ROUTE)/4_cts.def,cts)

qp96-route: $(QP96_ROUTE)/5_route.odb

$(QP96_ROUTE)/5_route.odb: $(QP96_ROUTE)/stamps/route
	@mkdir -p $(QP96_ROUTE)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_ROUTE) FLOW_INPUT_DB=$(QP96_ROUTE)/4_cts.odb \
	    $(call layout,flow/route.tcl,$(QP96_ROUTE)/logs/route.log)
	grep -E '^route:' $(QP96_ROUTE)/logs/route.log
	cat $(QP96_ROUTE)/reports/route/summary.txt

# Hold margin set again on the extracted routes
qp96-route-hold: $(QP96_ROUTE)/5_2_hold.odb

$(QP96_ROUTE)/5_2_hold.odb: $(QP96_ROUTE)/stamps/route_hold
	@mkdir -p $(QP96_ROUTE)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_ROUTE) FLOW_INPUT_DB=$(QP96_ROUTE)/5_route.odb \
	    $(call layout,flow/route_hold.tcl,$(QP96_ROUTE)/logs/route_hold.log)
	grep -E '^route_hold:' $(QP96_ROUTE)/logs/route_hold.log
	cat $(QP96_ROUTE)/reports/route_hold/after/summary.txt

qp96-finish: $(QP96_ROUTE)/6_final.odb $(QP96_ROUTE)/route.png $(QP96_ROUTE)/$(QP96_DESIGN)_pins.txt

$(QP96_ROUTE)/6_final.odb $(QP96_ROUTE)/6_final.def $(QP96_ROUTE)/6_final.v &: $(QP96_ROUTE)/stamps/finish
	@mkdir -p $(QP96_ROUTE)/logs
	$(QP96_ENV) FLOW_BUILD=$(QP96_ROUTE) FLOW_INPUT_DB=$(QP96_ROUTE)/5_2_hold.odb \
	    $(call layout,flow/finish.tcl,$(QP96_ROUTE)/logs/finish.log)
	grep -E '^finish:|check_drc' $(QP96_ROUTE)/logs/finish.log
	cat $(QP96_ROUTE)/reports/final/summary.txt
	$(call qp96_check,$(QP96_ROUTE)/6_final.def,route)

$(QP96_ROUTE)/route.png: $(QP96_ROUTE)/stamps/image
	FLOW_BUILD=$(QP96_ROUTE) FLOW_DEF=$(QP96_ROUTE)/6_final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl \
	    openroad -no_splash -threads $(QP96_THREADS) -exit flow/route_image.tcl > $(QP96_ROUTE)/logs/image.log 2>&1

# The derivative's own pin order, from its routed DEF
$(QP96_ROUTE)/$(QP96_DESIGN)_pins.txt: $(QP96_ROUTE)/6_final.def
	tclsh flow/pin_order.tcl $< $@

qp96-gds: $(QP96_ROUTE)/6_final.gds

$(QP96_ROUTE)/6_final.gds: $(QP96_ROUTE)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(QP96_ROUTE)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(KIT_PLATFORM)/lef/$(macro).lef) \
	    $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --output $@

# =============================================================================
# CI flow and pictures
# =============================================================================

# The same checks as the base's CI flow, on the derivative's placed block
qp96-ci-flow: qp96-place
	$(QP96_ENV) FLOW_BUILD=$(QP96_BUILD) FLOW_INPUT_DB=$(QP96_BUILD)/3_place.odb FLOW_SDC=constraints/func.sdc \
	    $(call layout,flow/ci_check.tcl,$(QP96_BUILD)/logs/ci_check.log)
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(QP96_BUILD)/logs/*.log; then \
	    echo "qp96-ci-flow: a constraint matches nothing"; exit 1; fi
	@grep -E '^ci_check' $(QP96_BUILD)/logs/ci_check.log
	@grep -q '^ci_check: pass' $(QP96_BUILD)/logs/ci_check.log
	@echo "qp96-ci-flow: pass"

qp96-images: $(QP96_BUILD)/3_place.odb
	FLOW_BUILD=$(QP96_BUILD) FLOW_DEF=$(QP96_BUILD)/2_floorplan.def FLOW_IMAGE=$(QP96_BUILD)/floorplan.png \
	    FLOW_IMAGE_LAYERS="M4 M5" FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(QP96_BUILD)/logs/image.log 2>&1
	FLOW_BUILD=$(QP96_BUILD) FLOW_DEF=$(QP96_BUILD)/3_place.def FLOW_IMAGE=$(QP96_BUILD)/place.png \
	    FLOW_IMAGE_LAYERS="M9" FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl >> $(QP96_BUILD)/logs/image.log 2>&1

# =============================================================================
# Own checks on the routed derivative
# =============================================================================

QP96_SIGNOFF := build/signoff/$(QP96_DESIGN)
QP96_CHECKS  := build/checks/qp96

.PHONY: qp96-checks qp96-check-banned qp96-check-banned-bad-case

# SLVT share, clock gating, idle power from the sign-off's power check in the
# load and idle windows, skew on the sign-off's parasitics, scan shift through
# every chain and no banned cell. Floorplan and chains are checked by each
# layout stage.
qp96-checks: qp96-check-banned
	$(MAKE) -s check-slvt SLVT_INPUT=$(QP96_ROUTE)/6_final.def
	$(MAKE) -s check-clock-gating GATING_DESIGN=$(QP96_ROUTE)/6_final.def GATING_TOP=$(QP96_DESIGN) \
	    GATING_BUILD=$(QP96_CHECKS)/gating
	$(MAKE) -s check-idle-power IDLE_LOAD_RUN=$(QP96_SIGNOFF) IDLE_RUN=$(QP96_SIGNOFF)_idle \
	    IDLE_GATES=$(QP96_CHECKS)/gating/gates.txt
	FLOW_LEVEL_SETTINGS=flow/settings_qp96.tcl $(MAKE) -s check-skew FLOW_HOME=$(abspath $(KIT_UPDATE)) \
	    SKEW_DEF=$(QP96_ROUTE)/6_final.def SKEW_PARASITICS=$(QP96_SIGNOFF)/parasitics SKEW_BUILD=$(QP96_CHECKS)/skew
	$(MAKE) -s check-scan-shift SCAN_NETLIST=$(QP96_ROUTE)/6_final.v SCAN_TOP=$(QP96_DESIGN) \
	    SCAN_BUILD=$(QP96_CHECKS)/scan
	$(MAKE) -s check-xprop XPROP_DESIGN=designs/$(QP96_DESIGN).json XPROP_DEFINES=XPROP_QP96 \
	    XPROP_BUILD=$(QP96_CHECKS)/xprop

QP96_BANNED_INPUT ?= $(QP96_ROUTE)/6_final.def

qp96-check-banned:
	@mkdir -p $(QP96_CHECKS)
	@$(PYTHON) scripts/count_banned.py --none $(QP96_BANNED_INPUT) > $(QP96_CHECKS)/banned.txt; \
	    status=$$?; tail -2 $(QP96_CHECKS)/banned.txt; exit $$status

# Bad case: the base's routed block, built on the kit as installed
qp96-check-banned-bad-case:
	@if $(MAKE) -s qp96-check-banned QP96_BANNED_INPUT=$(ROUTE_BUILD)/6_final.def; then \
	    echo "qp96-check-banned-bad-case: FAIL, the check passed a block with banned cells"; exit 1; fi
	@echo "qp96-check-banned-bad-case: pass, the check failed as expected"

# A smaller copy of the derivative's routed picture, committed with the README
.PHONY: qp96-picture
qp96-picture: $(QP96_ROUTE)/route.png
	convert $< -resize 1000x doc/layout_qp96.png
