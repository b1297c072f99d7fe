# ==============================================================================
# Makefile  Synthesis, layout stages and checks of the scd block
# ==============================================================================

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON          ?= python3
OPENROAD        ?= openroad
FLOW_DIR        ?= build/flow
CONSTRAINTS_DIR ?= constraints
SYNTH_AREA      ?= $(dir $(SYNTH_NETLIST))area.json
PICTURE         ?= doc/images/scd_placement.png
ROUTED_PICTURE  ?= doc/images/scd_routed.png

# Macro arrangement of the flow settings and the utilization that its layout
# is built at; empty takes the settings' values.
FLOORPLAN          ?=
LAYOUT_UTILIZATION ?=
# Placement density and unit fences; empty takes the settings' values.
PLACE_DENSITY      ?=
PLACE_FENCES       ?=
PLACE_SEED         ?=
FLOW_OPTIONS       := $(FLOORPLAN) | $(LAYOUT_UTILIZATION) | $(PLACE_DENSITY) | $(PLACE_FENCES) | $(PLACE_SEED)

export FLOW_DIR SYNTH_NETLIST CONSTRAINTS_DIR FLOORPLAN LAYOUT_UTILIZATION PLACE_DENSITY PLACE_FENCES PLACE_SEED

STAMPS      := $(FLOW_DIR)/stamps
SRAM_VIEW   := $(FLOW_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF_COPY := $(FLOW_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_COMMON := flow/settings.tcl flow/scripts/lib.tcl
FLOW_PYTHON := flow/readers.py flow/floorplan.py flow/pins.py scripts/channel_plan.py
CONSTRAINTS := $(wildcard $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl)

.PHONY: synth floorplan channel-candidates place ci-flow check-place check-floorplan check-floorplan-bad check-floorplan-open-bad \
        check-floorplan-edges-bad check-floorplan-spares-bad channel-plan-bad \
        timing-place picture picture-routed clean FORCE

# ---- Content stamps ----------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so steps rerun on new content and never on new dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   echo '$(PNR) | $(SYNTH_NETLIST) | $(CONSTRAINTS_DIR) | $(FLOW_OPTIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1): stage name
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$SECONDS; \
	$(PNR) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; \
	echo "$(1): $$((SECONDS - start)) s" | tee -a $(FLOW_DIR)/logs/$(1).log
endef

# ---- Synthesis ---------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# ---- Run-time views ----------------------------------------------------------

$(SRAM_VIEW): scripts/sram_liberty.py
	$(PYTHON) scripts/sram_liberty.py $@

$(SRAM_LEF_COPY): scripts/sram_lef.py flow/settings.tcl
	$(PYTHON) scripts/sram_lef.py $@

# ---- Floorplan ---------------------------------------------------------------

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) $(FLOW_PYTHON) flow/settings.tcl FORCE
	$(stamp)

$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/floorplan.json $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/place_groups.tcl &: $(STAMPS)/floorplan.sum
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --area $(SYNTH_AREA) --out $(FLOW_DIR)
	$(PYTHON) flow/pins.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOW_DIR)/floorplan.json \
	    --out $(FLOW_DIR)/pins.tcl
	$(PYTHON) scripts/channel_plan.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOW_DIR)/floorplan.json \
	    --pins $(FLOW_DIR)/pins.tcl --groups $(FLOW_DIR)/place_groups.tcl \
	    --json $(FLOW_DIR)/channel_plan.json > $(FLOW_DIR)/reports/channel_plan.txt

# Every arrangement of the settings counted on the target outline, and the
# table of candidates that the arrangement is chosen by
CANDIDATES_DIR := $(FLOW_DIR)/candidates
ARRANGEMENTS    = $(shell tclsh <<< 'set env(FLOORPLAN) east; source flow/settings.tcl; puts $$arrangements')

# CANDIDATES_UTILIZATION counts them on another outline.
CANDIDATES_UTILIZATION ?=
CANDIDATES_OUTLINE = $(if $(CANDIDATES_UTILIZATION),--utilization $(CANDIDATES_UTILIZATION),--target)

channel-candidates: $(SYNTH_NETLIST) $(FLOW_PYTHON) flow/settings.tcl
	@test -n "$(ARRANGEMENTS)" || { echo "channel-candidates: the settings list no arrangements"; exit 1; }
	@for arrangement in $(ARRANGEMENTS); do \
	    out=$(CANDIDATES_DIR)/$$arrangement; mkdir -p $$out; \
	    $(PYTHON) flow/floorplan.py --arrangement $$arrangement $(CANDIDATES_OUTLINE) --netlist $(SYNTH_NETLIST) \
	        --area $(SYNTH_AREA) --out $$out > /dev/null || exit 1; \
	    $(PYTHON) flow/pins.py --netlist $(SYNTH_NETLIST) --floorplan $$out/floorplan.json \
	        --out $$out/pins.tcl > /dev/null || exit 1; \
	    $(PYTHON) scripts/channel_plan.py --netlist $(SYNTH_NETLIST) --floorplan $$out/floorplan.json \
	        --pins $$out/pins.tcl --json $$out/channel_plan.json > $$out/channel_plan.txt || exit 1; \
	done
	$(PYTHON) scripts/channel_plan.py --summary $(foreach a,$(ARRANGEMENTS),$(CANDIDATES_DIR)/$(a)/channel_plan.json) \
	    | tee $(CANDIDATES_DIR)/candidates.txt

$(STAMPS)/1_floorplan.sum: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(SYNTH_NETLIST) $(SRAM_VIEW) \
        $(FLOW_COMMON) flow/scripts/1_floorplan.tcl FORCE
	$(stamp)

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(STAMPS)/1_floorplan.sum
	$(call run_stage,1_floorplan)

$(STAMPS)/2_power_grid.sum: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/floorplan.tcl $(CONSTRAINTS) $(SRAM_VIEW) \
        $(FLOW_COMMON) flow/scripts/2_power_grid.tcl FORCE
	$(stamp)

$(FLOW_DIR)/2_power_grid.odb $(FLOW_DIR)/2_power_grid.def &: $(STAMPS)/2_power_grid.sum
	$(call run_stage,2_power_grid)

floorplan: $(FLOW_DIR)/2_power_grid.odb

# ---- Placement ---------------------------------------------------------------

$(STAMPS)/3_scan_swap.sum: $(FLOW_DIR)/2_power_grid.odb $(FLOW_COMMON) flow/scripts/3_scan_swap.tcl FORCE
	$(stamp)

$(FLOW_DIR)/3_scan_swap.odb $(FLOW_DIR)/3_scan_swap.def &: $(STAMPS)/3_scan_swap.sum
	$(call run_stage,3_scan_swap)

$(STAMPS)/4_place_global.sum: $(FLOW_DIR)/3_scan_swap.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/place_groups.tcl \
        $(CONSTRAINTS) $(SRAM_VIEW) \
        $(FLOW_COMMON) flow/scripts/4_place_global.tcl flow/scripts/scan_stitch.tcl \
        flow/scripts/spare_cells.tcl FORCE
	$(stamp)

$(FLOW_DIR)/4_place_global.odb $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/4_place_global.v \
        $(FLOW_DIR)/scan_chains.json &: $(STAMPS)/4_place_global.sum
	$(call run_stage,4_place_global)

$(STAMPS)/5_place_detail.sum: $(FLOW_DIR)/4_place_global.odb $(CONSTRAINTS) $(SRAM_VIEW) \
        $(FLOW_COMMON) flow/scripts/5_place_detail.tcl FORCE
	$(stamp)

$(FLOW_DIR)/5_place_detail.odb $(FLOW_DIR)/5_place_detail.def &: $(STAMPS)/5_place_detail.sum
	$(call run_stage,5_place_detail)

place: $(FLOW_DIR)/5_place_detail.odb

timing-place: $(FLOW_DIR)/5_place_detail.odb
	@sed -n '1,4p' $(FLOW_DIR)/reports/5_timing_slow.rpt
	@echo "paths: $(FLOW_DIR)/reports/5_timing_slow.rpt"

# ---- Checks ------------------------------------------------------------------

ci-flow: check-place check-floorplan check-floorplan-bad check-floorplan-spares-bad check-floorplan-open-bad \
        check-floorplan-edges-bad check-trunks-bad check-clock-transition-bad check-views-bad readback-bad readback-compare-bad channel-plan-bad \
        $(SRAM_LEF_COPY)

check-place: $(FLOW_DIR)/4_place_global.odb $(SRAM_VIEW)
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR) flow/scripts/check_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_place.log

check-floorplan: $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/scan_chains.json
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/4_place_global.def \
	    --chains $(FLOW_DIR)/scan_chains.json

# The check must fail on a placement that breaks its rules; exit 1 is that
# failure, and any other status means the check did not run.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --chains tests/cases/scan_chains_bad.json --pending /dev/null \
	    > $(FLOW_DIR)/logs/check_floorplan_bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(FLOW_DIR)/logs/check_floorplan_bad.log; \
	    echo "check-floorplan-bad: the check ended with $$status on a broken input, not 1"; exit 1; \
	fi; \
	echo "check-floorplan-bad: $$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_floorplan_bad.log) failures" \
	    "on the broken input, as there must be"

# The check must also fail when a region has lost its spare cells. A copy of
# the placed design without channel B's spares and their tie nets must fail
# on that region with exit 1, and any other status means the check did not
# run.
SPARES_CASE := $(FLOW_DIR)/cases/spares_without_channel_b.def

check-floorplan-spares-bad: $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/scan_chains.json
	@mkdir -p $(FLOW_DIR)/logs $(dir $(SPARES_CASE))
	@awk '/^ *- spare_channel_b_/ {skip = 1} skip {if (/;[[:space:]]*$$/) skip = 0; next} {print}' \
	    $(FLOW_DIR)/4_place_global.def > $(SPARES_CASE)
	@echo "check-floorplan-spares-bad: $$(grep -c '^ *- spare_channel_b_' $(FLOW_DIR)/4_place_global.def)" \
	    "spare cells and nets of channel B taken out"
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(SPARES_CASE) --chains $(FLOW_DIR)/scan_chains.json \
	    > $(FLOW_DIR)/logs/check_floorplan_spares_bad.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: region channel B holds no spare cells" \
	        $(FLOW_DIR)/logs/check_floorplan_spares_bad.log; then \
	    cat $(FLOW_DIR)/logs/check_floorplan_spares_bad.log; \
	    echo "check-floorplan-spares-bad: the check ended with $$status and no failure of channel B's" \
	        "spares, not 1 with one"; exit 1; \
	fi; \
	grep "^FAIL: region channel B" $(FLOW_DIR)/logs/check_floorplan_spares_bad.log; \
	echo "check-floorplan-spares-bad: failed without channel B's spares, as it must"

# The open utilization miss must not let another outline pass: the placed
# design checked against a layout utilization that it was not built at fails.
check-floorplan-open-bad: $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/scan_chains.json
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/4_place_global.def \
	    --chains $(FLOW_DIR)/scan_chains.json --layout-utilization 0.31 \
	    > $(FLOW_DIR)/logs/check_floorplan_open_bad.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "is not the layout's" $(FLOW_DIR)/logs/check_floorplan_open_bad.log; then \
	    cat $(FLOW_DIR)/logs/check_floorplan_open_bad.log; \
	    echo "check-floorplan-open-bad: the check ended with $$status on another outline, not 1"; exit 1; \
	fi; \
	echo "check-floorplan-open-bad: failed on another outline, as it must"

# The check must also fail when the bank pins leave their edge or their order.
# The placed design's bank pins are mirrored onto the opposite edge, which is
# off the plan's edge whatever edge they were built on, and every moved pin
# must be reported. A second copy reverses them along their own edge.
EDGE_CASES := $(FLOW_DIR)/cases

check-floorplan-edges-bad: $(FLOW_DIR)/4_place_global.def $(FLOW_DIR)/scan_chains.json
	@mkdir -p $(FLOW_DIR)/logs $(EDGE_CASES)
	@moved=$$($(PYTHON) scripts/move_pins.py --def $(FLOW_DIR)/4_place_global.def --pins 'bank_*' \
	    --move opposite --out $(EDGE_CASES)/bank_pins_opposite.def); \
	echo "check-floorplan-edges-bad: $$moved"; \
	count=$$(echo "$$moved" | awk '{print $$2}'); \
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(EDGE_CASES)/bank_pins_opposite.def \
	    --chains $(FLOW_DIR)/scan_chains.json > $(FLOW_DIR)/logs/check_floorplan_edges_bad.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: $$count of the $$count pins of .* are not on the .* edge" \
	        $(FLOW_DIR)/logs/check_floorplan_edges_bad.log; then \
	    cat $(FLOW_DIR)/logs/check_floorplan_edges_bad.log; \
	    echo "check-floorplan-edges-bad: the check ended with $$status and no edge failure of all" \
	        "$$count moved bank pins, not 1 with one"; exit 1; \
	fi; \
	grep "^FAIL: $$count of the" $(FLOW_DIR)/logs/check_floorplan_edges_bad.log
	@moved=$$($(PYTHON) scripts/move_pins.py --def $(FLOW_DIR)/4_place_global.def --pins 'bank_*' \
	    --move reverse --out $(EDGE_CASES)/bank_pins_reversed.def); \
	echo "check-floorplan-edges-bad: $$moved"; \
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(EDGE_CASES)/bank_pins_reversed.def \
	    --chains $(FLOW_DIR)/scan_chains.json > $(FLOW_DIR)/logs/check_floorplan_order_bad.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: the .* edge holds" $(FLOW_DIR)/logs/check_floorplan_order_bad.log; then \
	    cat $(FLOW_DIR)/logs/check_floorplan_order_bad.log; \
	    echo "check-floorplan-edges-bad: the check ended with $$status and no bank order failure on" \
	        "the reversed bank pins, not 1 with one"; exit 1; \
	fi; \
	grep "^FAIL: the .* edge holds" $(FLOW_DIR)/logs/check_floorplan_order_bad.log; \
	echo "check-floorplan-edges-bad: failed on moved and reversed bank pins, as it must"

# The channel plan must reject the centre arrangement on the target outline,
# where the router found the edge of column 2 with its gaps 407 tracks short
# (run O45); exit 1 is that failure, and any other status means it did not run.
PLAN_CASE := $(FLOW_DIR)/cases/channel_plan_centre

channel-plan-bad: $(SYNTH_NETLIST) $(FLOW_PYTHON) flow/settings.tcl
	@mkdir -p $(PLAN_CASE)
	@$(PYTHON) flow/floorplan.py --arrangement centre --target --netlist $(SYNTH_NETLIST) \
	    --area $(SYNTH_AREA) --out $(PLAN_CASE) > /dev/null
	@$(PYTHON) flow/pins.py --netlist $(SYNTH_NETLIST) --floorplan $(PLAN_CASE)/floorplan.json \
	    --out $(PLAN_CASE)/pins.tcl > /dev/null
	@status=0; \
	$(PYTHON) scripts/channel_plan.py --check --netlist $(SYNTH_NETLIST) --floorplan $(PLAN_CASE)/floorplan.json \
	    --pins $(PLAN_CASE)/pins.tcl > $(PLAN_CASE)/channel_plan.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: edge of column 2 + gaps" $(PLAN_CASE)/channel_plan.txt; then \
	    tail -n 20 $(PLAN_CASE)/channel_plan.txt; \
	    echo "channel-plan-bad: the plan ended with $$status on the centre arrangement at 45%, not 1"; exit 1; \
	fi; \
	grep "^FAIL" $(PLAN_CASE)/channel_plan.txt; \
	echo "channel-plan-bad: failed on the centre arrangement at 45%, as it must"

# ---- Picture -----------------------------------------------------------------

picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/5_place_detail.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FLOW_DIR)/final.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

# ---- Clock arrival by region -------------------------------------------------

# Stage of the report and the corner roles that it times
CLOCK_STAGE   ?= 9_finish
CLOCK_CORNERS ?= slow
export CLOCK_STAGE CLOCK_CORNERS

.PHONY: clock-regions
clock-regions:
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR) scripts/clock_regions.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_regions.log

# ---- Housekeeping ------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# ---- Constraints -------------------------------------------------------------

.PHONY: check-constraints
check-constraints: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_constraints.py --netlist $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_constraints.py --netlist $(SYNTH_NETLIST) \
	    --sdc-dir tests/cases/sdc_without_end_of_life --modes func --expect-miss

# ---- Continuous integration --------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ---- Protocol models ---------------------------------------------------------

# Outside CI: needs the rumur package.
.PHONY: model
model:
	formal/run_models.sh

# ---- Clock tree, routing and finish ------------------------------------------

include flow/route.mk

# ---- Hand-off views ----------------------------------------------------------

include flow/views.mk

# ---- Own simulations ---------------------------------------------------------

include tools/sim.mk

# ---- Sign-off ----------------------------------------------------------------

# The whole flow to GDS, the project's own checks on the routed design and the
# sign-off command; SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	bash scripts/signoff.sh $(SIGNOFF_ARGS)
