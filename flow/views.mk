# ==============================================================================
# views.mk  Hand-off views of the finished layout
# ==============================================================================

VIEWS_DIR     ?= build/views
VIEW_CORNERS  := $(shell sed -n '/^set corners *{/,/^}/p' flow/settings.tcl | awk 'NF == 2 {print $$1}')
VIEW_LAYOUT   := $(FLOW_DIR)/9_finish.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
VIEW_SCRIPTS  := $(ROUTE_COMMON) $(CONSTRAINTS) $(SRAM_VIEW)
VIEW_FILES    := $(VIEWS_DIR)/scd.lef $(VIEWS_DIR)/scd.sdc $(VIEWS_DIR)/scd_shift.sdc \
                 $(VIEWS_DIR)/scd.v $(VIEWS_DIR)/scd.gds \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/scd_$(corner).lib $(VIEWS_DIR)/scd_$(corner).spef)

ifeq ($(VIEW_CORNERS),)
$(error views.mk: no corner found in the corners table of flow/settings.tcl)
endif

.PHONY: views check-views check-views-bad

# The sessions run one after the other, so that the views take no more
# threads than a layout stage.
.NOTPARALLEL: views
views: $(VIEW_FILES)

# $(1): script, $(2): log name, $(3): corner or empty
define run_view
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$SECONDS; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(3) $(PNR) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(2).log; \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(FLOW_DIR)/logs/$(2).log
endef

# ---- Layout ------------------------------------------------------------------

# The views follow the finished layout by content and never start a layout
# stage themselves, so the layout is named in the stamp and not as a
# prerequisite. make route builds it.
$(VIEWS_DIR)/layout.sum: FORCE
	@for file in $(VIEW_LAYOUT); do \
	    test -f $$file || { echo "views: $$file is missing, the layout is not finished"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---- Abstract and constraints ------------------------------------------------

$(VIEWS_DIR)/scd.lef $(VIEWS_DIR)/scd.sdc $(VIEWS_DIR)/scd_shift.sdc &: $(VIEWS_DIR)/layout.sum \
        $(VIEW_SCRIPTS) flow/scripts/11_abstract.tcl
	$(call run_view,11_abstract,11_abstract,)

# ---- Timing views by corner --------------------------------------------------

$(VIEWS_DIR)/scd_%.lib $(VIEWS_DIR)/scd_%.spef: $(VIEWS_DIR)/layout.sum $(VIEW_SCRIPTS) flow/scripts/11_views.tcl
	$(call run_view,11_views,11_views_$*,$*)

# ---- Netlist and GDS ---------------------------------------------------------

$(VIEWS_DIR)/scd.v: $(VIEWS_DIR)/layout.sum
	cp $(FLOW_DIR)/final.v $@

$(VIEWS_DIR)/scd.gds: $(VIEWS_DIR)/layout.sum
	cp $(FLOW_DIR)/final.gds $@

# ---- Checks ------------------------------------------------------------------

check-views: views scripts/check_views.py
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) $(addprefix --corner ,$(VIEW_CORNERS)) \
	    2>&1 | tee $(FLOW_DIR)/logs/check_views.log

# The check must fail on views that disagree; exit 1 with the renamed pin is
# that failure, and anything else means the check did not run.
check-views-bad:
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(PYTHON) scripts/check_views.py --views tests/cases/views_bad --corner tt_025C_1v80 --mode func \
	    > $(FLOW_DIR)/logs/check_views_bad.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL scd.lef: port q of the netlist is missing' \
	        $(FLOW_DIR)/logs/check_views_bad.log; then \
	    cat $(FLOW_DIR)/logs/check_views_bad.log; \
	    echo "check-views-bad: the check ended with $$status on a renamed LEF pin, not 1"; exit 1; \
	fi; \
	echo "check-views-bad: $$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_views_bad.log) failures" \
	    "on the renamed LEF pin, as there must be"
