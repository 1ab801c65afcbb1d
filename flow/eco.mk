# -----------------------------------------------------------------------------
# eco.mk    Electrical ECO on the routed block
# -----------------------------------------------------------------------------

ECO_BUILD       := build/eco
ECO_THREADS     := 4
ECO_SDC         := $(LAYOUT_SDC)
ECO_PARASITICS  := build/signoff/$(DESIGN)/parasitics

ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(ECO_SDC) FLOW_THREADS=$(ECO_THREADS) \
          FLOW_INPUT_DB=$(ECO_BUILD)/input/6_final.odb \
          FLOW_SPEF_SLOW=$(ECO_BUILD)/input/SS.spef FLOW_SPEF_FAST=$(ECO_BUILD)/input/FF.spef

.PHONY: eco

$(ECO_BUILD)/%: THREADS := $(ECO_THREADS)

# =============================================================================
# Content stamps
# =============================================================================

define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# The routed block is taken as it stands and never rebuilt from here. The
# parasitics must come from a sign-off run of that same block, since the
# stage trusts them for every net that it leaves alone.
$(ECO_BUILD)/stamps/input: FORCE
	$(call eco_stamp,$(ROUTE_BUILD)/6_final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/input/6_final.odb FORCE
	$(call eco_stamp,$< $(ECO_BUILD)/input/SS.spef $(ECO_BUILD)/input/FF.spef \
	    $(ROUTE_COMMON) flow/eco.tcl)

$(ECO_BUILD)/stamps/gds: $(ECO_BUILD)/6_final.def FORCE
	$(call eco_stamp,$< flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))

# =============================================================================
# Stages
# =============================================================================

# The routed database and the sign-off parasitics are copied, and both of
# their folders are only read.
$(ECO_BUILD)/input/6_final.odb: $(ECO_BUILD)/stamps/input
	@mkdir -p $(@D)
	cp $(ROUTE_BUILD)/6_final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef $(@D)/

eco: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) $(call layout,flow/eco.tcl,$(ECO_BUILD)/logs/eco.log)
	grep -E '^eco:' $(ECO_BUILD)/logs/eco.log
	cat $(ECO_BUILD)/reports/eco/after/summary.txt

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_BUILD)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --output $@
