# -----------------------------------------------------------------------------
# chain_fix.mk    Release 1.3 chain fix on the routed 1.2 databases
# -----------------------------------------------------------------------------

FIX_BUILD   := build/chain_fix
FIX_RTL     := $(FIX_BUILD)/rtl
FIX_PATCH   := eco/chain_at_take.patch
FIX_THREADS := 4
FIX_NETLIST := $(FIX_BUILD)/synth/$(DESIGN).v

# The release 1.2 RTL and scripts rebuild these two routed databases, which
# are the starts of the fix. Their DEFs must be those that were delivered.
FIX_BASE_START    := $(ROUTE_BUILD)/6_final.def
FIX_KIT_START     := $(KIT_ECO_BUILD)/6_final.def
FIX_BASE_START_SHA := 280e25026ed3198061ec563621f273900d0d999955ee1f51815504618224d540
FIX_KIT_START_SHA  := 047bc67fae3f16ab66b1ba496e0f3b86afbcbb90c69474922d3f22f09e2596bb

FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_RTL)/%,$(RTL_FILES))
FIX_BENCH_FILES := tb/rwe_bench_pkg.sv tb/rwe_ref_model.sv tb/rance_rwe_tb.sv

.PHONY: chain-fix-rtl chain-fix-synth chain-fix-starts

include tools/chain_fix_tools.mk

$(FIX_BUILD)/%: THREADS := $(FIX_THREADS)

# =============================================================================
# Content stamps
# =============================================================================

define fix_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(FIX_BUILD)/stamps/rtl: FORCE
	$(call fix_stamp,$(RTL_FILES) $(FIX_PATCH))

$(FIX_BUILD)/stamps/synth: $(FIX_RTL)/patched FORCE
	$(call fix_stamp,$(FIX_RTL_FILES) constraints/func.sdc tools/synth.tcl)

# =============================================================================
# Patched RTL and its synthesis
# =============================================================================

# rtl/ stays as released, and the patch is applied to a copy.
chain-fix-rtl: $(FIX_RTL)/patched

$(FIX_RTL)/patched: $(FIX_BUILD)/stamps/rtl
	rm -rf $(FIX_RTL) && mkdir -p $(FIX_RTL)
	cp $(RTL_FILES) $(FIX_RTL)/
	patch -p1 -s --no-backup-if-mismatch -d $(FIX_BUILD) < $(FIX_PATCH)
	cp $< $@

chain-fix-synth: $(FIX_NETLIST)

$(FIX_NETLIST): $(FIX_BUILD)/stamps/synth
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(FIX_RTL_FILES)) > $(@D)/sources.f
	$(call synthesize,$(@D)/sources.f,constraints/func.sdc,$@,$(@D)/stages,$(@D)/reports,$(@D)/synth.log)

# =============================================================================
# Starts
# =============================================================================

# Both starts are compared with release 1.2's DEFs before any use.
chain-fix-starts: $(FIX_BASE_START) $(FIX_KIT_START)
	@echo "$(FIX_BASE_START_SHA)  $(FIX_BASE_START)" | sha256sum --quiet -c || \
	    { echo "chain-fix-starts: $(FIX_BASE_START) is not the release 1.2 base"; exit 1; }
	@echo "$(FIX_KIT_START_SHA)  $(FIX_KIT_START)" | sha256sum --quiet -c || \
	    { echo "chain-fix-starts: $(FIX_KIT_START) is not the release 1.2 kit-update ECO"; exit 1; }
	@echo "chain-fix-starts: both DEFs are release 1.2's"

# =============================================================================
# Cut points
# =============================================================================

FIX_BASE_ENV = FLOW_BUILD=$(FIX_BUILD)/base FLOW_SDC=$(LAYOUT_SDC) FLOW_THREADS=$(FIX_THREADS)
FIX_KIT_ENV  = FLOW_HOME=$(abspath $(KIT_UPDATE)) FLOW_BUILD=$(FIX_BUILD)/kit FLOW_SDC=$(LAYOUT_SDC) \
               FLOW_THREADS=$(FIX_THREADS)

FIX_MATCH_INPUTS := flow/chain_fix_cone.tcl flow/chain_fix_common.tcl flow/kit_eco_netlist.tcl $(FIX_BENCH_FILES) \
                    tools/chain_fix_tools.mk \
                    scripts/chain_fix_signatures.py scripts/chain_fix_match.py scripts/chain_fix_probes.py

.PHONY: chain-fix-match-base chain-fix-match-kit

chain-fix-match-base: $(FIX_BUILD)/match/base/cuts.tsv
chain-fix-match-kit: $(FIX_BUILD)/match/kit/cuts.tsv

$(FIX_BUILD)/stamps/match_base: FORCE
	$(call fix_stamp,$(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.v $(RTL_FILES) $(FIX_MATCH_INPUTS))

$(FIX_BUILD)/stamps/match_kit: FORCE
	$(call fix_stamp,$(KIT_ECO_BUILD)/6_final.odb $(KIT_ECO_BUILD)/6_final.v $(RTL_FILES) $(FIX_MATCH_INPUTS))

$(FIX_BUILD)/match/base/cuts.tsv: $(FIX_BUILD)/stamps/match_base
	$(call fix_match,base,$(ROUTE_BUILD)/6_final.odb,$(FIX_BASE_ENV),$(EQUIV_LIBS))

$(FIX_BUILD)/match/kit/cuts.tsv: $(FIX_BUILD)/stamps/match_kit
	$(call fix_match,kit,$(KIT_ECO_BUILD)/6_final.odb,$(FIX_KIT_ENV),$(KIT_EQUIV_LIBS))

# =============================================================================
# ECO stage on both databases
# =============================================================================

.PHONY: chain-fix chain-fix-base chain-fix-kit

chain-fix: chain-fix-base chain-fix-kit
chain-fix-base: $(FIX_BUILD)/base/6_final.gds
chain-fix-kit: $(FIX_BUILD)/kit/6_final.gds

# The starts are copied after their hashes are checked, and the folders of
# release 1.2 are only read.
$(FIX_BUILD)/base/input/6_final.odb: chain-fix-starts
	@mkdir -p $(@D)
	@if ! cmp -s $(ROUTE_BUILD)/6_final.odb $@ || ! cmp -s $(ROUTE_BUILD)/6_final.def $(@D)/6_final.def; then \
	    cp $(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.def $(@D)/; fi

$(FIX_BUILD)/kit/input/6_final.odb: chain-fix-starts
	@mkdir -p $(@D)
	@if ! cmp -s $(KIT_ECO_BUILD)/6_final.odb $@ || ! cmp -s $(KIT_ECO_BUILD)/6_final.def $(@D)/6_final.def; then \
	    cp $(KIT_ECO_BUILD)/6_final.odb $(KIT_ECO_BUILD)/6_final.def $(@D)/; fi

$(FIX_BUILD)/stamps/eco_base: $(FIX_BUILD)/base/input/6_final.odb $(FIX_BUILD)/match/base/cuts.tsv FORCE
	$(call fix_stamp,$(filter-out FORCE,$^) $(ROUTE_COMMON) flow/chain_fix_common.tcl flow/chain_fix.tcl)

$(FIX_BUILD)/stamps/eco_kit: $(FIX_BUILD)/kit/input/6_final.odb $(FIX_BUILD)/match/kit/cuts.tsv $(KIT_PLATFORM)/setRC.tcl FORCE
	$(call fix_stamp,$(filter-out FORCE,$^) $(ROUTE_COMMON) flow/chain_fix_common.tcl flow/chain_fix.tcl)

$(FIX_BUILD)/base/6_final.odb $(FIX_BUILD)/base/6_final.def $(FIX_BUILD)/base/6_final.v &: $(FIX_BUILD)/stamps/eco_base
	@mkdir -p $(FIX_BUILD)/base/logs
	$(FIX_BASE_ENV) FLOW_INPUT_DB=$(FIX_BUILD)/base/input/6_final.odb FLOW_CUTS=$(FIX_BUILD)/match/base/cuts.tsv \
	    $(call layout,flow/chain_fix.tcl,$(FIX_BUILD)/base/logs/chain_fix.log)
	grep -E '^chain_fix:' $(FIX_BUILD)/base/logs/chain_fix.log

$(FIX_BUILD)/kit/6_final.odb $(FIX_BUILD)/kit/6_final.def $(FIX_BUILD)/kit/6_final.v &: $(FIX_BUILD)/stamps/eco_kit
	@mkdir -p $(FIX_BUILD)/kit/logs
	$(FIX_KIT_ENV) FLOW_INPUT_DB=$(FIX_BUILD)/kit/input/6_final.odb FLOW_CUTS=$(FIX_BUILD)/match/kit/cuts.tsv \
	    $(call layout,flow/chain_fix.tcl,$(FIX_BUILD)/kit/logs/chain_fix.log)
	grep -E '^chain_fix:' $(FIX_BUILD)/kit/logs/chain_fix.log

$(FIX_BUILD)/stamps/gds_base: $(FIX_BUILD)/base/6_final.def FORCE
	$(call fix_stamp,$< flow/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))

$(FIX_BUILD)/stamps/gds_kit: $(FIX_BUILD)/kit/6_final.def FORCE
	$(call fix_stamp,$< flow/gds_merge.py $(wildcard $(KIT_PLATFORM)/lef/*.lef))

# $(call fix_gds,DEF,PLATFORM,OUT); the SRAM and register file macros have
# no layout and stay empty cells.
define fix_gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) --lyt $(2)/KLayout/asap7.lyt \
	    --lef $(2)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,--lef $(2)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),--lef $(2)/lef/$(macro).lef) \
	    $(foreach vt,L R SL,--gds $(2)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --output $(3)
endef

$(FIX_BUILD)/base/6_final.gds: $(FIX_BUILD)/stamps/gds_base
	$(call fix_gds,$(FIX_BUILD)/base/6_final.def,$(PLATFORM_DIR),$@)

$(FIX_BUILD)/kit/6_final.gds: $(FIX_BUILD)/stamps/gds_kit
	$(call fix_gds,$(FIX_BUILD)/kit/6_final.def,$(KIT_PLATFORM),$@)

# =============================================================================
# Own checks of the patched databases
# =============================================================================

FIX_EQUIV_BASE_DB ?= $(FIX_BUILD)/base/6_final.odb
FIX_EQUIV_KIT_DB  ?= $(FIX_BUILD)/kit/6_final.odb

.PHONY: chain-fix-equiv-base chain-fix-equiv-kit chain-fix-equiv-bad-case

chain-fix-equiv-base: $(FIX_RTL)/patched
	$(call fix_equiv,$(FIX_BUILD)/base/equiv$(if $(FIX_EQUIV_BREAK),_bad_case),$(FIX_EQUIV_BASE_DB),$(FIX_BASE_ENV),$(EQUIV_LIBS))

chain-fix-equiv-kit: $(FIX_RTL)/patched
	$(call fix_equiv,$(FIX_BUILD)/kit/equiv,$(FIX_EQUIV_KIT_DB),$(FIX_KIT_ENV),$(KIT_EQUIV_LIBS))

# Must fail: the base's patch with its enable gate turned into an OAI21.
# The checker ends this case without a proof (exit 2), not with a trace.
chain-fix-equiv-bad-case: $(FIX_RTL)/patched
	@if $(MAKE) -s chain-fix-equiv-base FIX_EQUIV_BREAK=1 > $(FIX_BUILD)/equiv_bad_case.log 2>&1; then \
	    echo "chain-fix-equiv-bad-case: FAIL, the broken patch passed"; exit 1; fi
	@grep -q 'chain-fix-equiv: FAIL, exit' $(FIX_BUILD)/equiv_bad_case.log || \
	    { tail -5 $(FIX_BUILD)/equiv_bad_case.log; echo "chain-fix-equiv-bad-case: FAIL, another reason"; exit 1; }
	@grep 'chain-fix-equiv: FAIL, exit' $(FIX_BUILD)/equiv_bad_case.log
	@echo "chain-fix-equiv-bad-case: pass, the broken patch was not proved"

# Chains, pins and outline of a final DEF, as after routing
CHECK_FINAL_DEF ?= $(FIX_BUILD)/base/6_final.def

.PHONY: check-floorplan-final chain-fix-checks chain-fix-views-check

check-floorplan-final:
	@mkdir -p $(FIX_BUILD)/logs
	@CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=route FLOW_BUILD=$(ROUTE_BUILD) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(FIX_BUILD)/logs/check_final.log 2>&1 || \
	    { grep -E '^(FAIL|check_floorplan)' $(FIX_BUILD)/logs/check_final.log; exit 1; }
	@grep -E '^check_floorplan' $(FIX_BUILD)/logs/check_final.log

# Equivalence of both patched databases with the patched RTL, and on the
# kit side no banned instance and the changed instances against the
# release 1.2 base, the kit ECO and the patch together
chain-fix-checks: chain-fix chain-fix-synth
	$(MAKE) -s -j 2 chain-fix-equiv-base chain-fix-equiv-kit
	$(MAKE) -s check-kit-banned KIT_BANNED_INPUT=$(FIX_BUILD)/kit/6_final.def
	$(MAKE) -s check-kit-changes KIT_CHANGES_START=$(KIT_ECO_BUILD)/input/6_final.def \
	    KIT_CHANGES_END=$(FIX_BUILD)/kit/6_final.def

# The views' LEF and pin order against those of the release 1.2 databases.
# The LEF is compared byte for byte; the pin order file line for line
# but for its first comment line, which names the DEF that it was written
# from.
FIX_VIEWS_CHECK := $(FIX_BUILD)/views_check

chain-fix-views-check:
	@rm -rf $(FIX_VIEWS_CHECK) && mkdir -p $(FIX_VIEWS_CHECK)/base $(FIX_VIEWS_CHECK)/kit
	FLOW_BUILD=$(FIX_VIEWS_CHECK)/base FLOW_THREADS=$(FIX_THREADS) FLOW_INPUT_DB=$(FIX_BUILD)/base/input/6_final.odb \
	    FLOW_VIEWS=$(FIX_VIEWS_CHECK)/base $(call layout,flow/views_lef.tcl,$(FIX_VIEWS_CHECK)/base.log)
	FLOW_BUILD=$(FIX_VIEWS_CHECK)/kit FLOW_THREADS=$(FIX_THREADS) FLOW_INPUT_DB=$(FIX_BUILD)/kit/input/6_final.odb \
	    FLOW_VIEWS=$(FIX_VIEWS_CHECK)/kit $(call layout,flow/views_lef.tcl,$(FIX_VIEWS_CHECK)/kit.log)
	tclsh flow/pin_order.tcl $(FIX_BUILD)/base/input/6_final.def $(FIX_VIEWS_CHECK)/base/$(DESIGN)_pins.txt
	tclsh flow/pin_order.tcl $(FIX_BUILD)/kit/input/6_final.def $(FIX_VIEWS_CHECK)/kit/$(DESIGN)_pins.txt
	$(if $(FIX_VIEWS_BAD_LEF),cp $(FIX_VIEWS_BAD_LEF) $(FIX_VIEWS_CHECK)/base/$(DESIGN).lef)
	$(if $(FIX_VIEWS_SWAP_PINS),sed -i '4{h;d};5{G}' $(FIX_VIEWS_CHECK)/base/$(DESIGN)_pins.txt)
	@for level in base:$(VIEWS_BASE) kit:$(VIEWS_ECO); do \
	    name=$${level%%:*}; folder=$${level#*:}; \
	    if ! cmp -s $(FIX_VIEWS_CHECK)/$$name/$(DESIGN).lef $$folder/views/$(DESIGN).lef; then \
	        echo "chain-fix-views-check: FAIL, $$folder/views/$(DESIGN).lef differs from release 1.2"; exit 1; fi; \
	    echo "chain-fix-views-check: $$folder/views/$(DESIGN).lef equals release 1.2's"; \
	    grep -v '^# Pin order of .*, written by ' $(FIX_VIEWS_CHECK)/$$name/$(DESIGN)_pins.txt > $(FIX_VIEWS_CHECK)/$$name/pins_12.txt; \
	    grep -v '^# Pin order of .*, written by ' $$folder/views/$(DESIGN)_pins.txt > $(FIX_VIEWS_CHECK)/$$name/pins_13.txt; \
	    lines=$$(wc -l < $(FIX_VIEWS_CHECK)/$$name/pins_13.txt); \
	    if [ "$$lines" -lt 1108 ] || ! cmp -s $(FIX_VIEWS_CHECK)/$$name/pins_12.txt $(FIX_VIEWS_CHECK)/$$name/pins_13.txt; then \
	        echo "chain-fix-views-check: FAIL, $$folder/views/$(DESIGN)_pins.txt differs from release 1.2 ($$lines lines)"; \
	        exit 1; fi; \
	    echo "chain-fix-views-check: $$folder/views/$(DESIGN)_pins.txt equals release 1.2's in all $$lines lines" \
	         "but the comment line naming its DEF"; \
	done

# Picture of the patch's nets on the base, and a copy of 700 pixels for the
# README (doc/chain_fix_base.png)
.PHONY: chain-fix-picture
chain-fix-picture: $(FIX_BUILD)/base/chain_fix.png

$(FIX_BUILD)/base/chain_fix.png: $(FIX_BUILD)/base/6_final.def flow/chain_fix_image.tcl
	@mkdir -p $(FIX_BUILD)/base/logs
	FLOW_BUILD=$(FIX_BUILD)/base FLOW_THREADS=$(FIX_THREADS) FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -threads $(FIX_THREADS) -exit flow/chain_fix_image.tcl > $(FIX_BUILD)/base/logs/image.log 2>&1
	@grep '^chain_fix_image:' $(FIX_BUILD)/base/logs/image.log
	convert $@ -resize 700x -colors 256 $(FIX_BUILD)/base/chain_fix_700.png
	@echo "chain-fix-picture: $(FIX_BUILD)/base/chain_fix_700.png is the copy for doc/chain_fix_base.png"

# =============================================================================
# Bad cases of the chain fix's own checks
# =============================================================================

.PHONY: chain-fix-starts-bad-case chain-fix-changes-bad-case chain-fix-match-bad-case chain-fix-views-check-bad-case \
        chain-fix-pins-check-bad-case chain-fix-bad-cases

chain-fix-bad-cases: chain-fix-starts-bad-case chain-fix-changes-bad-case chain-fix-match-bad-case \
                     chain-fix-equiv-bad-case chain-fix-views-check-bad-case chain-fix-pins-check-bad-case

# The release 1.2 base DEF held to the kit-update ECO's hash
chain-fix-starts-bad-case:
	@if $(MAKE) -s chain-fix-starts FIX_BASE_START_SHA=$(FIX_KIT_START_SHA) > $(FIX_BUILD)/starts_bad_case.log 2>&1; then \
	    echo "chain-fix-starts-bad-case: FAIL, a DEF with another hash passed"; exit 1; fi
	@grep -q 'is not the release 1.2 base' $(FIX_BUILD)/starts_bad_case.log || \
	    { cat $(FIX_BUILD)/starts_bad_case.log; echo "chain-fix-starts-bad-case: FAIL, another reason"; exit 1; }
	@echo "chain-fix-starts-bad-case: pass, the check failed on the wrong hash"

# The changed-register diagnosis read as if request_beat had to change
chain-fix-changes-bad-case:
	@if $(PYTHON) scripts/chain_fix_changes.py --log $(FIX_CHANGES_DIR)/eqcheck.log --exit $(FIX_CHANGES_DIR)/exit.txt \
	        --expect 'u_egress.request_beat' --count 6 > $(FIX_BUILD)/changes_bad_case.log; then \
	    echo "chain-fix-changes-bad-case: FAIL, the check passed"; exit 1; fi
	@grep 'FAIL' $(FIX_BUILD)/changes_bad_case.log
	@echo "chain-fix-changes-bad-case: pass, the check failed on the wrong register"

# The base's cut points with the polarity of the rd_stall net turned over
FIX_MATCH_BAD := $(FIX_BUILD)/match_bad_case

chain-fix-match-bad-case: $(FIX_BUILD)/match/base/cuts.tsv
	@rm -rf $(FIX_MATCH_BAD) && mkdir -p $(FIX_MATCH_BAD)/in
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "rd_stall" && !done { $$3 = 1 - $$3; done = 1 } { print }' \
	    $(FIX_BUILD)/match/base/probes.tsv > $(FIX_MATCH_BAD)/probes.tsv
	$(call fix_match_proof,$(FIX_BUILD)/match/base,$(FIX_MATCH_BAD),$(EQUIV_LIBS))
	@tail -1 $(FIX_MATCH_BAD)/eqcheck.log
	@if [ "$$(cat $(FIX_MATCH_BAD)/exit.txt)" != 1 ]; then \
	    echo "chain-fix-match-bad-case: FAIL, exit $$(cat $(FIX_MATCH_BAD)/exit.txt) where 1 (a difference) is expected"; exit 1; fi
	@echo "chain-fix-match-bad-case: pass, the proof failed on the wrong polarity"

# The base's LEF compared with a stale abstract of the project's test cases
chain-fix-views-check-bad-case:
	@if $(MAKE) -s chain-fix-views-check FIX_VIEWS_BAD_LEF=tests/cases/views_stale.lef > $(FIX_BUILD)/views_check_bad_case.log 2>&1; then \
	    echo "chain-fix-views-check-bad-case: FAIL, a stale LEF passed"; exit 1; fi
	@grep 'FAIL' $(FIX_BUILD)/views_check_bad_case.log
	@echo "chain-fix-views-check-bad-case: pass, the check failed on the stale LEF"

# The base's pin order with its first two pins swapped in the release 1.2 copy
chain-fix-pins-check-bad-case:
	@if $(MAKE) -s chain-fix-views-check FIX_VIEWS_SWAP_PINS=1 > $(FIX_BUILD)/pins_check_bad_case.log 2>&1; then \
	    echo "chain-fix-pins-check-bad-case: FAIL, a swapped pin order passed"; exit 1; fi
	@grep 'FAIL' $(FIX_BUILD)/pins_check_bad_case.log
	@grep -q '_pins.txt differs from release 1.2' $(FIX_BUILD)/pins_check_bad_case.log || \
	    { echo "chain-fix-pins-check-bad-case: FAIL, another reason"; exit 1; }
	@echo "chain-fix-pins-check-bad-case: pass, the check failed on the swapped pins"
