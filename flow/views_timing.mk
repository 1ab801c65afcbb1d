# -----------------------------------------------------------------------------
# views_timing.mk    Hand-off views timed against the flat block
# -----------------------------------------------------------------------------

VIEWS_TIMING         ?= build/checks/views_timing
VIEWS_TIMING_BAD     ?= build/checks/views_timing_bad
VIEWS_TIMING_LIMIT   := 2
VIEWS_TIMING_THREADS := 4

# The views carry one model per corner, written in the functional mode. The
# shift mode is timed against the same model.
VIEWS_TIMING_CASES   := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))

.SECONDARY: $(foreach name,base eco,$(foreach case,$(VIEWS_TIMING_CASES),\
                $(VIEWS_TIMING)/$(name)/flat_$(case).txt $(VIEWS_TIMING)/$(name)/view_$(case).txt)) \
            $(foreach name,corner spef,$(VIEWS_TIMING_BAD)/$(name)/$(DESIGN)_fast.lib)

.PHONY: views-timing views-timing-base views-timing-eco views-timing-corner-bad-case views-timing-spef-bad-case

views-timing: views-timing-base
	@if [ -f $(VIEWS_ECO)/views/manifest.txt ]; then \
	    $(MAKE) --no-print-directory views-timing-eco; \
	else \
	    echo "views-timing: no ECO views ($(VIEWS_ECO)/views/manifest.txt), so only the base is timed"; \
	fi

# $(call views_timing_session,KIND,VIEWS,OUTPUT,LIB,MODE_CORNER)
# Pins that no path passes (STA-9716) are the block's unused inputs.
define views_timing_session
	@mkdir -p $(@D)
	FLOW_BUILD=$(@D) FLOW_THREADS=$(VIEWS_TIMING_THREADS) TIMING_KIND=$(1) TIMING_VIEWS=$(2) \
	    TIMING_MODE=$(word 1,$(subst _, ,$(5))) TIMING_CORNER=$(word 2,$(subst _, ,$(5))) \
	    TIMING_SPEF=$(2)/$(DESIGN)_$(word 2,$(subst _, ,$(5))).spef TIMING_LIB=$(4) \
	    TIMING_ARRIVALS=$(@D)/arrivals_$(5).txt TIMING_OUT=$(3).next \
	    $(call layout,flow/views_timing.tcl,$(@D)/$(1)_$(5).log) || { grep '^views_timing' $(@D)/$(1)_$(5).log; exit 1; }
	@if grep -E '^\[(ERROR|WARNING) (STA|ORD|ODB)-[0-9]+\]' $(@D)/$(1)_$(5).log | grep -v 'STA-9716'; then \
	    echo "views-timing: $(1) $(5) session reported the warnings above"; exit 1; fi
	@mv -f $(3).next $(3)
	@grep '^views_timing' $(@D)/$(1)_$(5).log
endef

# =============================================================================
# Rules of one database
# =============================================================================

# $(call views_timing_rules,NAME,DATABASE)
define views_timing_rules
views-timing-$(1): $(VIEWS_TIMING)/$(1)/compare.log

$(VIEWS_TIMING)/$(1)/%: THREADS := $(VIEWS_TIMING_THREADS)

# The flat top measures the mean clock arrival that both tops count from.
$(VIEWS_TIMING)/$(1)/flat_%.txt: $(2)/views/manifest.txt flow/views_timing.tcl
	$$(call views_timing_session,flat,$(2)/views,$$@,,$$*)

$(VIEWS_TIMING)/$(1)/view_%.txt: $(VIEWS_TIMING)/$(1)/flat_%.txt
	$$(call views_timing_session,view,$(2)/views,$$@,$(2)/views/$(DESIGN)_$$(word 2,$$(subst _, ,$$*)).lib,$$*)

$(VIEWS_TIMING)/$(1)/compare.log: $(foreach case,$(VIEWS_TIMING_CASES),$(VIEWS_TIMING)/$(1)/view_$(case).txt) \
                                  flow/views_timing_compare.tcl
	tclsh flow/views_timing_compare.tcl $(VIEWS_TIMING_LIMIT) $(VIEWS_TIMING)/$(1) $(VIEWS_TIMING_CASES) \
	    > $$@.next || { cat $$@.next; exit 1; }
	@mv -f $$@.next $$@
	@cat $$@
endef

$(eval $(call views_timing_rules,base,$(VIEWS_BASE)))
$(eval $(call views_timing_rules,eco,$(VIEWS_ECO)))

# =============================================================================
# Bad cases
# =============================================================================

# Each bad view is written from the base database as the views are, then timed
# at the fast corner against the base's flat top. A bad case passes only when
# the comparison fails and names a port at which the view is optimistic.
$(VIEWS_TIMING_BAD)/%: THREADS := $(VIEWS_TIMING_THREADS)

$(VIEWS_TIMING_BAD)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# A fast model written with the slow libraries loaded
$(VIEWS_TIMING_BAD)/corner/$(DESIGN)_fast.lib: $(VIEWS_TIMING_BAD)/views.sdc $(VIEWS_BASE)/views/manifest.txt
	@mkdir -p $(@D)
	FLOW_BUILD=$(@D) FLOW_THREADS=$(VIEWS_TIMING_THREADS) FLOW_INPUT_DB=$(VIEWS_BASE)/6_final.odb FLOW_SDC=$< \
	    FLOW_VIEWS=$(@D) FLOW_CORNER=slow FLOW_SPEF=$(VIEWS_BASE)/views/$(DESIGN)_fast.spef FLOW_RULES= \
	    $(call layout,flow/views.tcl,$(@D)/views.log)
	mv -f $(@D)/$(DESIGN)_slow.lib $@

# A fast model written without parasitics. The reader wants one net, so the
# SPEF holds scan_en alone, with no capacitance.
$(VIEWS_TIMING_BAD)/spef/$(DESIGN)_fast.lib: $(VIEWS_TIMING_BAD)/views.sdc $(VIEWS_BASE)/views/manifest.txt
	@mkdir -p $(@D)
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "$(DESIGN)"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	    '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' \
	    '*D_NET scan_en 0' '*CONN' '*P scan_en I' '*CAP' '1 scan_en 0' '*END' > $(@D)/empty.spef
	FLOW_BUILD=$(@D) FLOW_THREADS=$(VIEWS_TIMING_THREADS) FLOW_INPUT_DB=$(VIEWS_BASE)/6_final.odb FLOW_SDC=$< \
	    FLOW_VIEWS=$(@D) FLOW_CORNER=fast FLOW_SPEF=$(@D)/empty.spef FLOW_RULES= \
	    $(call layout,flow/views.tcl,$(@D)/views.log)

$(VIEWS_TIMING_BAD)/%/view_func_fast.txt: $(VIEWS_TIMING_BAD)/%/$(DESIGN)_fast.lib $(VIEWS_TIMING)/base/flat_func_fast.txt
	cp $(VIEWS_TIMING)/base/flat_func_fast.txt $(VIEWS_TIMING)/base/arrivals_func_fast.txt $(@D)/
	$(call views_timing_session,view,$(VIEWS_BASE)/views,$@,$<,func_fast)

views-timing-corner-bad-case views-timing-spef-bad-case: views-timing-%-bad-case: $(VIEWS_TIMING_BAD)/%/view_func_fast.txt
	@if tclsh flow/views_timing_compare.tcl $(VIEWS_TIMING_LIMIT) $(VIEWS_TIMING_BAD)/$* func_fast \
	        > $(VIEWS_TIMING_BAD)/$*/compare.log; then \
	    echo "views-timing-$*-bad-case: FAIL, the comparison passed the bad view"; exit 1; \
	fi
	@grep -E '^views_timing: FAIL func_fast (setup|hold) [^ ]+: view .* optimistic by' \
	    $(VIEWS_TIMING_BAD)/$*/compare.log > $(VIEWS_TIMING_BAD)/$*/optimistic.log || \
	    { tail -5 $(VIEWS_TIMING_BAD)/$*/compare.log; \
	      echo "views-timing-$*-bad-case: FAIL, the comparison failed without an optimistic port"; exit 1; }
	@head -3 $(VIEWS_TIMING_BAD)/$*/optimistic.log
	@tail -1 $(VIEWS_TIMING_BAD)/$*/compare.log
	@echo "views-timing-$*-bad-case: pass, the comparison failed with $$(wc -l < $(VIEWS_TIMING_BAD)/$*/optimistic.log) optimistic port checks"
