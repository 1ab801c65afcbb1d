# -----------------------------------------------------------------------------
# kit_eco.mk    Kit-update ECO on the routed block
# -----------------------------------------------------------------------------

KIT_UPDATE      := build/kit_update
KIT_PLATFORM    := $(KIT_UPDATE)/platforms/asap7
KIT_ECO_BUILD   := build/kit_eco
KIT_ECO_THREADS := 4
KIT_ECO_SDC     := $(LAYOUT_SDC)

# Routed base: build/route, or the block after its electrical ECO (build/eco)
KIT_ECO_BASE    ?= build/route

# The layout runs with FLOW_HOME on the kit copy, so the base's settings
# read the updated Liberty, LEF and wire values without a change.
KIT_ECO_ENV = FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_BUILD=$(KIT_ECO_BUILD) FLOW_SDC=$(KIT_ECO_SDC) \
              FLOW_THREADS=$(KIT_ECO_THREADS) FLOW_KIT_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
              FLOW_HOOKS=$(KIT_ECO_HOOKS)

include tools/eco_tools.mk

.PHONY: kit-update kit-eco check-kit-banned check-kit-banned-bad-case check-kit-changes \
        check-kit-changes-bad-case kit-checks

$(KIT_ECO_BUILD)/% kit-equiv kit-equiv-bad-case: THREADS := $(KIT_ECO_THREADS)

# =============================================================================
# Content stamps
# =============================================================================

define kit_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(KIT_UPDATE)/stamps/kit: FORCE
	$(call kit_stamp,scripts/kit_update.py scripts/count_banned.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(KIT_ECO_BUILD)/stamps/input: FORCE
	$(call kit_stamp,$(KIT_ECO_BASE)/6_final.odb $(KIT_ECO_BASE)/6_final.def)

$(KIT_ECO_BUILD)/stamps/base: $(KIT_ECO_BUILD)/input/6_final.odb $(KIT_PLATFORM)/setRC.tcl FORCE
	$(call kit_stamp,$(filter-out FORCE,$^) $(ROUTE_COMMON) flow/kit_eco_common.tcl flow/kit_eco_base.tcl)

$(KIT_ECO_BUILD)/stamps/remedy: $(KIT_ECO_BUILD)/critical_inputs.txt FORCE
	$(call kit_stamp,$(filter-out FORCE,$^) $(KIT_ECO_BUILD)/input/6_final.odb $(KIT_PLATFORM)/setRC.tcl \
	    $(ROUTE_COMMON) $(KIT_ECO_HOOKS) flow/kit_eco_common.tcl flow/kit_eco.tcl)

$(KIT_ECO_BUILD)/stamps/repair: $(KIT_ECO_BUILD)/1_remedy.odb FORCE
	$(call kit_stamp,$< $(ROUTE_COMMON) $(KIT_ECO_HOOKS) flow/kit_eco_common.tcl flow/kit_eco_repair.tcl)

$(KIT_ECO_BUILD)/stamps/gds: $(KIT_ECO_BUILD)/6_final.def FORCE
	$(call kit_stamp,$< flow/gds_merge.py $(wildcard $(KIT_PLATFORM)/lef/*.lef))

# =============================================================================
# Kit copy
# =============================================================================

kit-update: $(KIT_PLATFORM)/setRC.tcl

$(KIT_PLATFORM)/setRC.tcl: $(KIT_UPDATE)/stamps/kit
	$(PYTHON) scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_UPDATE)

# =============================================================================
# Stages
# =============================================================================

# The base is copied, and its own folder is only read.
$(KIT_ECO_BUILD)/input/6_final.odb: $(KIT_ECO_BUILD)/stamps/input
	@mkdir -p $(@D)
	cp $(KIT_ECO_BASE)/6_final.odb $(KIT_ECO_BASE)/6_final.def $(@D)/

# The base is timed with the kit as installed, so that its banned cells
# have their delays and each one's most critical input is known.
$(KIT_ECO_BUILD)/critical_inputs.txt: $(KIT_ECO_BUILD)/stamps/base
	@mkdir -p $(KIT_ECO_BUILD)/logs
	$(KIT_ECO_ENV) FLOW_HOME=$(FLOW_HOME) FLOW_INPUT_DB=$(KIT_ECO_BUILD)/input/6_final.odb \
	    $(call layout,flow/kit_eco_base.tcl,$(KIT_ECO_BUILD)/logs/base.log)
	grep -E '^(setup|hold)_wns_core_clk' $(KIT_ECO_BUILD)/reports/kit_eco/base_*/summary.txt

$(KIT_ECO_BUILD)/1_remedy.odb: $(KIT_ECO_BUILD)/stamps/remedy
	@mkdir -p $(KIT_ECO_BUILD)/logs
	$(KIT_ECO_ENV) FLOW_INPUT_DB=$(KIT_ECO_BUILD)/input/6_final.odb FLOW_CRITICAL_INPUTS=$(KIT_ECO_BUILD)/critical_inputs.txt \
	    $(call layout,flow/kit_eco.tcl,$(KIT_ECO_BUILD)/logs/remedy.log)
	grep -E '^kit_eco:' $(KIT_ECO_BUILD)/logs/remedy.log
	cat $(KIT_ECO_BUILD)/reports/kit_eco/remedy/summary.txt

$(KIT_ECO_BUILD)/6_final.odb $(KIT_ECO_BUILD)/6_final.def $(KIT_ECO_BUILD)/6_final.v &: $(KIT_ECO_BUILD)/stamps/repair
	@mkdir -p $(KIT_ECO_BUILD)/logs
	$(KIT_ECO_ENV) FLOW_INPUT_DB=$(KIT_ECO_BUILD)/1_remedy.odb \
	    $(call layout,flow/kit_eco_repair.tcl,$(KIT_ECO_BUILD)/logs/repair.log)
	grep -E '^kit_eco:' $(KIT_ECO_BUILD)/logs/repair.log
	cat $(KIT_ECO_BUILD)/reports/kit_eco/final/summary.txt

# The SRAM and register file macros have no layout and stay empty cells.
$(KIT_ECO_BUILD)/6_final.gds: $(KIT_ECO_BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(KIT_ECO_BUILD)/6_final.def --lyt $(KIT_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(KIT_PLATFORM)/lef/$(macro).lef) \
	    $(foreach vt,L R SL,--gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --output $@

kit-eco: $(KIT_ECO_BUILD)/6_final.gds
	$(MAKE) -s kit-checks

# =============================================================================
# Own checks
# =============================================================================

KIT_BANNED_INPUT  ?= $(KIT_ECO_BUILD)/6_final.def
KIT_CHANGES_START ?= $(KIT_ECO_BUILD)/input/6_final.def
KIT_CHANGES_END   ?= $(KIT_ECO_BUILD)/6_final.def

kit-checks: check-kit-banned check-kit-changes kit-equiv

check-kit-banned:
	@mkdir -p $(KIT_ECO_BUILD)/checks
	@$(PYTHON) scripts/count_banned.py --none $(KIT_BANNED_INPUT) > $(KIT_ECO_BUILD)/checks/banned.txt; \
	    status=$$?; tail -2 $(KIT_ECO_BUILD)/checks/banned.txt; exit $$status

# Bad case: the base, which still holds every banned cell
check-kit-banned-bad-case:
	@$(MAKE) -s check-kit-banned KIT_BANNED_INPUT=$(KIT_ECO_BUILD)/input/6_final.def

check-kit-changes:
	@$(PYTHON) scripts/kit_changes.py --start $(KIT_CHANGES_START) --end $(KIT_CHANGES_END) --limit-pct 5

# Bad case: 40 cells, of which one banned cell is swapped and three others
# are resized (7.5%)
check-kit-changes-bad-case:
	@$(MAKE) -s check-kit-changes KIT_CHANGES_START=tests/cases/kit_changes_start.def \
	    KIT_CHANGES_END=tests/cases/kit_changes_over.def
