# -----------------------------------------------------------------------------
# Makefile    Synthesis and layout of rance_rwe
# -----------------------------------------------------------------------------

DESIGN   := rance_rwe
BUILD    := build/flow
THREADS  := 8
MACROS   := fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32

# The layout stages leave scan_en free, and the sign-off modes hold it.
LAYOUT_SDC := constraints/flow.sdc

export FLOW_HOME ?= /opt/orfs/flow

# Packages first, then every other source in name order. The derivative's
# top is left out of the base.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv rtl/rance_rwe_qp96.sv,$(sort $(wildcard rtl/*.sv)))

comma := ,
empty :=
space := $(empty) $(empty)
SCAN_OUT_PORTS := scan_out
EQUIV_LIBS = $(foreach vt,LVT RVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
             $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

include tools/tools.mk
-include model/model.mk
-include flow/back_end.mk
-include flow/eco.mk
-include flow/views.mk
-include flow/views_timing.mk
-include flow/kit_eco.mk
-include flow/qp96.mk
-include scripts/checks.mk
-include scripts/mutant_proofs.mk
-include scripts/pick_proof.mk

.PHONY: synth floorplan place ci-flow ir images clean-flow FORCE
FORCE:

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the content of its inputs does, so a stage is
# rebuilt for a real change and never for a touched file.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(LAYOUT_SDC) constraints/func.sdc

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl)

$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl)

$(BUILD)/stamps/place: $(BUILD)/2_1_scan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl)

# =============================================================================
# Stages
# =============================================================================

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth
	printf '%s\n' $(abspath $(RTL_FILES)) > $(BUILD)/synth/sources.f
	$(call synthesize,$(BUILD)/synth/sources.f,constraints/func.sdc,$@,$(BUILD)/synth/stages,$(BUILD)/synth/reports,$(BUILD)/synth/synth.log)
	grep -E 'FLOW-040|Error' $(BUILD)/synth/synth.log || true

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb $(BUILD)/2_1_scan.odb &: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/$(DESIGN).v FLOW_SDC=$(LAYOUT_SDC) FLOW_SCAN=1 \
	    $(call layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)
	grep -E '^(floorplan|scan):' $(BUILD)/logs/floorplan.log

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb $(BUILD)/3_place.v &: $(BUILD)/stamps/place
	@mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$(BUILD)/2_1_scan.odb FLOW_SDC=$(LAYOUT_SDC) FLOW_SCAN=1 \
	    $(call layout,flow/place.tcl,$(BUILD)/logs/place.log)
	cat $(BUILD)/reports/place/summary.txt

# =============================================================================
# CI flow
# =============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin.
ci-flow: place
	FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$(BUILD)/3_place.odb FLOW_SDC=constraints/func.sdc \
	    $(call layout,flow/ci_check.tcl,$(BUILD)/logs/ci_check.log)
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/logs/*.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@grep -E '^ci_check' $(BUILD)/logs/ci_check.log
	@grep -q '^ci_check: pass' $(BUILD)/logs/ci_check.log
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_STAGE=floorplan FLOW_BUILD=$(BUILD) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(BUILD)/logs/check_floorplan.log; exit 1; }
	CHECK_DEF=$(BUILD)/3_place.def CHECK_STAGE=place FLOW_BUILD=$(BUILD) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_place.log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(BUILD)/logs/check_place.log; exit 1; }
	@grep -hE '^(scan|check_floorplan)' $(BUILD)/logs/check_floorplan.log $(BUILD)/logs/check_place.log
	@echo "ci-flow: pass"

# =============================================================================
# Estimates and pictures
# =============================================================================

ir: $(BUILD)/3_place.odb
	FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$(BUILD)/3_place.odb FLOW_SDC=constraints/func.sdc \
	    $(call layout,flow/ir.tcl,$(BUILD)/logs/ir.log)
	@grep -E 'Percentage drop|PSM-9101' $(BUILD)/logs/ir.log

images: $(BUILD)/3_place.odb
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/2_floorplan.def FLOW_IMAGE=$(BUILD)/floorplan.png FLOW_IMAGE_LAYERS="M4 M5" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	FLOW_BUILD=$(BUILD) FLOW_DEF=$(BUILD)/3_place.def FLOW_IMAGE=$(BUILD)/place.png FLOW_IMAGE_LAYERS="M9" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl >> $(BUILD)/logs/image.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_JOBS ?= 8

# The test command of the README, in four lanes side by side. The
# function lane: the function checks on the RTL of the base, with coverage
# and mutants. The base's lane: the flow through placement with its checks,
# equivalence of the placed netlist with the RTL, and the early sign-off of
# the placed block. The derivative's function lane: its lock, design and
# bench checks. The derivative's lane: its flow through placement on the
# updated kit with the same rules, and the early sign-off of its placed
# block. The kit copy is made once, before the lanes. The lanes share no
# build folder; each sign-off run takes CI_JOBS threads, and each layout
# step the flow's pinned THREADS. With -k a miss in one lane lets the others
# finish and report.
CI_JOBS ?= 7

ci:
	$(MAKE) kit-update
	$(MAKE) -k -j 4 --output-sync=line ci-function ci-base ci-qp96-function ci-qp96
	@echo "ci: pass"

ci-function:
	signoff run signoff/rance_rwe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
	    -j $(CI_JOBS)
	@echo "ci-function: pass"

ci-base:
	$(MAKE) ci-flow
	$(MAKE) equiv
	signoff run signoff/rance_rwe.toml --early $(BUILD)/3_place.def --out build/signoff/ci-early -j $(CI_JOBS)
	@echo "ci-base: pass"

ci-qp96-function:
	signoff run signoff/rance_rwe_qp96.toml --only lock,design,bench --out build/signoff/ci-qp96-function \
	    -j $(CI_JOBS)
	@echo "ci-qp96-function: pass"

ci-qp96:
	$(MAKE) qp96-ci-flow
	signoff run signoff/rance_rwe_qp96.toml --early $(QP96_BUILD)/3_place.def --out build/signoff/ci-qp96-early \
	    -j $(CI_JOBS)
	@echo "ci-qp96: pass"

.PHONY: ci ci-function ci-base ci-qp96-function ci-qp96

# =============================================================================
# Sign-off
# =============================================================================

# Rebuilds the base block to GDS and the kit-update ECO on the routed base,
# runs the sign-off command and the own checks on both, and then builds the
# hand-off views of both and times them against the flat block. Beside it,
# in a second lane, the NUM_QP 96 derivative is built to GDS on the updated
# kit and signed off with its own checks. A failing sign-off run is written
# to the lane's miss file and the lane goes on, so that its idle power run
# and own checks still report; the lane then ends with a failing status. Any
# other miss stops its lane at once, and the other lane runs to its end
# (make -k). The sign-off's power check runs a second time on each database
# with the workload's idle window, for the idle power target.
IDLE_WINDOW       := -D power_start=idle_start_ns -D power_end=idle_end_ns
QP96_SIGNOFF_JOBS := 6

LANE_MISSES = build/signoff/$(1)_misses.txt
# $(call lane_signoff,LANE,ARGUMENTS)
lane_signoff = signoff run $(2) || echo "sign-off exited $$? for: $(2)" >> $(call LANE_MISSES,$(1))
# $(call lane_end,LANE)
lane_end = @if [ -s $(call LANE_MISSES,$(1)) ]; then cat $(call LANE_MISSES,$(1)); echo "$(1): FAIL"; exit 1; fi; \
           echo "$(1): pass"

signoff: place qp96-place
	$(MAKE) -k -j 2 --output-sync=recurse signoff-base signoff-qp96
	@echo "signoff: pass"

signoff-base:
	@mkdir -p build/signoff && rm -f $(call LANE_MISSES,signoff-base)
	$(MAKE) finish gds
	$(MAKE) kit-eco
	$(call lane_signoff,signoff-base,signoff/rance_rwe.toml -D stage=route -j $(SIGNOFF_JOBS))
	signoff run signoff/rance_rwe.toml -D stage=route $(IDLE_WINDOW) --only power \
	    --out build/signoff/$(DESIGN)_idle -j $(SIGNOFF_JOBS)
	$(MAKE) -s check-clock-gating GATING_DESIGN=build/route/6_final.def
	$(MAKE) -s check-idle-power
	$(MAKE) -s check-skew
	$(MAKE) -s check-slvt SLVT_INPUT=build/route/6_final.def
	$(MAKE) -s check-xprop
	$(MAKE) -s check-scan-shift SCAN_NETLIST=build/route/6_final.v
	$(MAKE) -s check-floorplan-final CHECK_FINAL_DEF=build/route/6_final.def
	$(MAKE) -s mutant-proofs
	$(call lane_signoff,signoff-base,signoff/rance_rwe_eco.toml -j $(SIGNOFF_JOBS))
	signoff run signoff/rance_rwe_eco.toml $(IDLE_WINDOW) --only power --out build/signoff/$(DESIGN)_eco_idle \
	    -j $(SIGNOFF_JOBS)
	$(MAKE) -s check-clock-gating GATING_DESIGN=build/kit_eco/6_final.def GATING_BUILD=build/checks/gating_eco
	$(MAKE) -s check-idle-power IDLE_LOAD_RUN=build/signoff/$(DESIGN)_eco IDLE_RUN=build/signoff/$(DESIGN)_eco_idle \
	    IDLE_GATES=build/checks/gating_eco/gates.txt
	$(MAKE) -s check-skew SKEW_DEF=build/kit_eco/6_final.def SKEW_PARASITICS=build/signoff/rance_rwe_eco/parasitics \
	    SKEW_BUILD=build/checks/skew_eco
	$(MAKE) -s check-slvt SLVT_INPUT=build/kit_eco/6_final.def
	$(MAKE) -s check-scan-shift SCAN_NETLIST=build/kit_eco/6_final.v SCAN_BUILD=build/checks/scan_eco
	$(MAKE) -s check-floorplan-final CHECK_FINAL_DEF=build/kit_eco/6_final.def
	$(MAKE) views
	$(MAKE) views-timing
	$(call lane_end,signoff-base)

signoff-qp96:
	@mkdir -p build/signoff && rm -f $(call LANE_MISSES,signoff-qp96)
	$(MAKE) qp96-finish qp96-gds
	$(call lane_signoff,signoff-qp96,signoff/rance_rwe_qp96.toml -j $(QP96_SIGNOFF_JOBS))
	signoff run signoff/rance_rwe_qp96.toml $(IDLE_WINDOW) --only power --out build/signoff/$(QP96_DESIGN)_idle \
	    -j $(QP96_SIGNOFF_JOBS)
	$(MAKE) -s qp96-checks
	$(MAKE) -s pick-proof
	$(call lane_end,signoff-qp96)

.PHONY: signoff signoff-base signoff-qp96
