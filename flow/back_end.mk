# -----------------------------------------------------------------------------
# back_end.mk    Clock tree, routing, finish and GDS
# -----------------------------------------------------------------------------

PLACE_BUILD   := build/flow
ROUTE_BUILD   := build/route
ROUTE_THREADS := 4
ROUTE_SDC     := constraints/func.sdc
ROUTE_COMMON  := flow/settings.tcl flow/setup.tcl flow/back_end.tcl $(LAYOUT_SDC) $(ROUTE_SDC)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

ROUTE_ENV = FLOW_BUILD=$(ROUTE_BUILD) FLOW_SDC=$(LAYOUT_SDC) FLOW_THREADS=$(ROUTE_THREADS)

.PHONY: cts route finish gds

# Every stage after placement runs on four threads.
$(ROUTE_BUILD)/%: THREADS := $(ROUTE_THREADS)

# =============================================================================
# Content stamps
# =============================================================================

# Each stamp holds the sha256 of the stage's inputs and changes only with
# their content, so a stage is rebuilt for a real change alone.
define route_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(ROUTE_BUILD)/stamps/input: $(PLACE_BUILD)/3_place.odb FORCE
	$(call route_stamp,$(PLACE_BUILD)/3_place.odb $(PLACE_BUILD)/3_place.def)

$(ROUTE_BUILD)/stamps/cts: $(ROUTE_BUILD)/3_place.odb FORCE
	$(call route_stamp,$< $(ROUTE_COMMON) flow/cts.tcl flow/scan_order.tcl flow/report.tcl)

$(ROUTE_BUILD)/stamps/route: $(ROUTE_BUILD)/4_cts.odb FORCE
	$(call route_stamp,$< $(ROUTE_COMMON) flow/route.tcl)

$(ROUTE_BUILD)/stamps/finish: $(ROUTE_BUILD)/5_route.odb FORCE
	$(call route_stamp,$< $(ROUTE_COMMON) flow/finish.tcl flow/report.tcl)

$(ROUTE_BUILD)/stamps/image: $(ROUTE_BUILD)/6_final.def FORCE
	$(call route_stamp,$< flow/settings.tcl flow/route_image.tcl)

$(ROUTE_BUILD)/stamps/gds: $(ROUTE_BUILD)/6_final.def FORCE
	$(call route_stamp,$< flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))

# Chains, pins and outline of a stage's DEF. The stage's database is taken
# away on a failure, so that the next make runs the stage again.
define check_chains
	CHECK_DEF=$(1) CHECK_STAGE=$(2) FLOW_BUILD=$(ROUTE_BUILD) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(ROUTE_BUILD)/logs/check_$(2).log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(ROUTE_BUILD)/logs/check_$(2).log; rm -f $@; exit 1; }
	grep -E '^check_floorplan' $(ROUTE_BUILD)/logs/check_$(2).log
endef

# =============================================================================
# Stages
# =============================================================================

# The placed database is copied, and the placement's own folder is only read.
$(ROUTE_BUILD)/3_place.odb: $(ROUTE_BUILD)/stamps/input
	cp $(PLACE_BUILD)/3_place.odb $(PLACE_BUILD)/3_place.def $(ROUTE_BUILD)/

cts: $(ROUTE_BUILD)/4_cts.odb

$(ROUTE_BUILD)/4_cts.odb: $(ROUTE_BUILD)/stamps/cts
	@mkdir -p $(ROUTE_BUILD)/logs
	$(ROUTE_ENV) FLOW_INPUT_DB=$(ROUTE_BUILD)/3_place.odb \
	    $(call layout,flow/cts.tcl,$(ROUTE_BUILD)/logs/cts.log)
	cat $(ROUTE_BUILD)/reports/cts/summary.txt
	$(call check_chains,$(ROUTE_BUILD)/4_cts.def,cts)

route: $(ROUTE_BUILD)/5_route.odb

$(ROUTE_BUILD)/5_route.odb: $(ROUTE_BUILD)/stamps/route
	@mkdir -p $(ROUTE_BUILD)/logs
	$(ROUTE_ENV) FLOW_INPUT_DB=$(ROUTE_BUILD)/4_cts.odb \
	    $(call layout,flow/route.tcl,$(ROUTE_BUILD)/logs/route.log)
	grep -E '^route:' $(ROUTE_BUILD)/logs/route.log
	cat $(ROUTE_BUILD)/reports/route/summary.txt

finish: $(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/route.png

$(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.def $(ROUTE_BUILD)/6_final.v &: $(ROUTE_BUILD)/stamps/finish
	@mkdir -p $(ROUTE_BUILD)/logs
	$(ROUTE_ENV) FLOW_INPUT_DB=$(ROUTE_BUILD)/5_route.odb \
	    $(call layout,flow/finish.tcl,$(ROUTE_BUILD)/logs/finish.log)
	grep -E '^finish:|check_drc' $(ROUTE_BUILD)/logs/finish.log
	cat $(ROUTE_BUILD)/reports/final/summary.txt
	$(call check_chains,$(ROUTE_BUILD)/6_final.def,route)

# The picture is drawn by OpenROAD from the DEF, with the power straps hidden.
$(ROUTE_BUILD)/route.png: $(ROUTE_BUILD)/stamps/image
	FLOW_BUILD=$(ROUTE_BUILD) FLOW_DEF=$(ROUTE_BUILD)/6_final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads $(ROUTE_THREADS) -exit flow/route_image.tcl > $(ROUTE_BUILD)/logs/image.log 2>&1

# =============================================================================
# GDS
# =============================================================================

gds: $(ROUTE_BUILD)/6_final.gds

# The SRAM and register file macros have no layout and stay empty cells.
$(ROUTE_BUILD)/6_final.gds: $(ROUTE_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(ROUTE_BUILD)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --output $@

# =============================================================================
# README picture
# =============================================================================

# A smaller copy of the routed picture, committed with the README
.PHONY: picture
picture: $(ROUTE_BUILD)/route.png
	convert $< -resize 1000x doc/layout.png
