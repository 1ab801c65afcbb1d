# -----------------------------------------------------------------------------
# views.mk    Hand-off views of the base and ECO databases
# -----------------------------------------------------------------------------

# Database folders and the sign-off runs that judged them
VIEWS_BASE          ?= build/route
VIEWS_ECO           ?= build/kit_eco
VIEWS_BASE_SIGNOFF  ?= build/signoff/$(DESIGN)
VIEWS_ECO_SIGNOFF   ?= build/signoff/$(DESIGN)_eco

# Extraction rules, used only where no sign-off SPEF of the database exists.
# The ECO has none by default, since the stock rules lack the kit update's
# wire capacitance.
VIEWS_BASE_RULES    ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_ECO_RULES     ?=

VIEWS_CORNERS       := slow typical fast
VIEWS_MODES         := func shift
VIEWS_THREADS       := 4

signoff_corner.slow    := SS
signoff_corner.typical := TT
signoff_corner.fast    := FF

.PHONY: views views-base views-eco views-check-bad-case views-lef-check-bad-case

# The base must exist. The ECO views are built once its database does.
views: views-base
	@if [ -f $(VIEWS_ECO)/6_final.odb ]; then \
	    $(MAKE) --no-print-directory views-eco; \
	else \
	    echo "views: no ECO database ($(VIEWS_ECO)/6_final.odb), so only the base views are built"; \
	fi

# =============================================================================
# Rules of one database
# =============================================================================

# $(call views_rules,NAME,DATABASE,SIGNOFF,RULES)
define views_rules
views-$(1): $(2)/views/manifest.txt

$(2)/views/%: THREADS := $(VIEWS_THREADS)
$(2)/views_work/%: THREADS := $(VIEWS_THREADS)

# The database is taken as it stands and never rebuilt from here. A change in
# it, in the parasitics or in a script empties the views folder.
$(2)/views_work/stamp: FORCE
	tclsh flow/views_source.tcl $(2) $(3) '$(4)' $(2)/views_work/source.next
	@{ cat $(2)/views_work/source.next; \
	   sha256sum $(2)/6_final.v $(2)/6_final.gds $(wildcard $(3)/report.json $(3)/parasitics/*.spef) \
	       constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/views.mk flow/views.tcl \
	       flow/views_lef.tcl flow/pin_order.tcl flow/views_source.tcl flow/views_check.tcl \
	       flow/views_lef_check.tcl; } > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next $(2)/views_work/source.next; \
	    else mv -f $(2)/views_work/source.next $(2)/views_work/source.txt; mv -f $$@.next $$@; rm -rf $(2)/views; fi

# The timing models come from an SDC without set_driving_cell.
$(2)/views_work/views.sdc: $(2)/views_work/stamp
	grep -v '^set_driving_cell' constraints/func.sdc > $$@

$(2)/views/$(DESIGN)_%.lib: $(2)/views_work/views.sdc
	@mkdir -p $(2)/views $(2)/logs
	@spef=; if grep -q '^parasitics *signoff' $(2)/views_work/source.txt; then \
	    spef=$(3)/parasitics/$$(signoff_corner.$$*).spef; cp $$$$spef $(2)/views/$(DESIGN)_$$*.spef; fi; \
	FLOW_BUILD=$(2) FLOW_THREADS=$(VIEWS_THREADS) FLOW_INPUT_DB=$(2)/6_final.odb FLOW_SDC=$$< \
	    FLOW_VIEWS=$(2)/views FLOW_CORNER=$$* FLOW_SPEF=$$$$spef FLOW_RULES='$(4)' \
	    $$(call layout,flow/views.tcl,$(2)/logs/views_$$*.log) || { tail -5 $(2)/logs/views_$$*.log; exit 1; }
	@if grep -E '^\[(ERROR|WARNING) (STA|ORD|RCX|ODB)-[0-9]+\]' $(2)/logs/views_$$*.log; then \
	    echo "views: $$* session reported the warnings above"; exit 1; fi
	@grep '^views:' $(2)/logs/views_$$*.log

$(2)/views/$(DESIGN).lef: $(2)/views_work/stamp
	@mkdir -p $(2)/views $(2)/logs
	FLOW_BUILD=$(2) FLOW_THREADS=$(VIEWS_THREADS) FLOW_INPUT_DB=$(2)/6_final.odb FLOW_VIEWS=$(2)/views \
	    $$(call layout,flow/views_lef.tcl,$(2)/logs/views_lef.log)

$(2)/views/$(DESIGN).gds: $(2)/views_work/stamp
	@mkdir -p $(2)/views
	cp $(2)/6_final.gds $$@

$(2)/views/$(DESIGN).v: $(2)/views_work/stamp
	@mkdir -p $(2)/views
	cp $(2)/6_final.v $$@

$(2)/views/$(DESIGN)_%.sdc: constraints/%.sdc $(2)/views_work/stamp
	@mkdir -p $(2)/views
	{ echo "# Source: $$< of $(DESIGN), copied unchanged for the $$* mode"; cat $$<; } > $$@

$(2)/views/$(DESIGN)_pins.txt: $(2)/views_work/stamp
	@mkdir -p $(2)/views
	tclsh flow/pin_order.tcl $(2)/6_final.def $$@

# =============================================================================
# Checks and manifest
# =============================================================================

$(2)/views_work/lef_check.log: $(2)/views/$(DESIGN).lef $(2)/views/$(DESIGN)_pins.txt
	VIEWS_DESIGN=$(DESIGN) VIEWS_LEF=$(2)/views/$(DESIGN).lef VIEWS_PINS=$(2)/views/$(DESIGN)_pins.txt FLOW_BUILD=$(2) \
	    $$(call layout,flow/views_lef_check.tcl,$$@.next) || { grep '^views_lef_check' $$@.next; exit 1; }
	@mv -f $$@.next $$@
	@grep '^views_lef_check' $$@

$(2)/views_work/liberty_check.log: $(foreach corner,$(VIEWS_CORNERS),$(2)/views/$(DESIGN)_$(corner).lib) \
                                   $(2)/views/$(DESIGN)_pins.txt
	VIEWS_DIR=$(2)/views VIEWS_DESIGN=$(DESIGN) VIEWS_CORNERS='$(VIEWS_CORNERS)' \
	    VIEWS_PINS=$(2)/views/$(DESIGN)_pins.txt VIEWS_WORK=$(2)/views_work \
	    sta -no_splash -exit flow/views_check.tcl > $$@.next 2>&1 || { cat $$@.next; exit 1; }
	@mv -f $$@.next $$@
	@cat $$@

$(2)/views/manifest.txt: $(2)/views_work/lef_check.log $(2)/views_work/liberty_check.log \
                         $(2)/views/$(DESIGN).gds $(2)/views/$(DESIGN).v \
                         $(foreach mode,$(VIEWS_MODES),$(2)/views/$(DESIGN)_$(mode).sdc)
	cp $(2)/views_work/source.txt $(2)/views/source.txt
	cd $(2)/views && sha256sum $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pins.txt source.txt \
	    $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	    $(foreach mode,$(VIEWS_MODES),$(DESIGN)_$(mode).sdc) > manifest.next
	@mv -f $(2)/views/manifest.next $$@
	@if [ $$$$(ls $(2)/views | wc -l) -ne $$$$(($$$$(wc -l < $$@) + 1)) ]; then \
	    echo "views: $(2)/views holds files outside the manifest"; ls $(2)/views; exit 1; fi
	cat $$@
endef

$(eval $(call views_rules,base,$(VIEWS_BASE),$(VIEWS_BASE_SIGNOFF),$(VIEWS_BASE_RULES)))
$(eval $(call views_rules,eco,$(VIEWS_ECO),$(VIEWS_ECO_SIGNOFF),$(VIEWS_ECO_RULES)))

# =============================================================================
# Bad cases
# =============================================================================

# A fast view that carries the slow clock-to-output, as one written with both
# corners loaded does. The check must fail on it.
views-check-bad-case:
	VIEWS_DIR=tests/cases VIEWS_DESIGN=views_mixed VIEWS_CORNERS='slow fast' \
	    VIEWS_PINS=tests/cases/views_mixed_pins.txt VIEWS_WORK=build/checks/views_bad_case \
	    sta -no_splash -exit flow/views_check.tcl

# An abstract left from an older placement, with one pin 0.256 um off the
# place that the pin order gives. The check must fail on it.
views-lef-check-bad-case: THREADS := $(VIEWS_THREADS)
views-lef-check-bad-case:
	@mkdir -p build/checks/views_lef_bad_case
	VIEWS_DESIGN=views_stale VIEWS_LEF=tests/cases/views_stale.lef VIEWS_PINS=tests/cases/views_stale_pins.txt \
	    FLOW_BUILD=build/checks/views_lef_bad_case \
	    $(call layout,flow/views_lef_check.tcl,build/checks/views_lef_bad_case/check.log) || \
	    { grep '^views_lef_check' build/checks/views_lef_bad_case/check.log; exit 1; }
