# ==============================================================================
# route.mk  Clock tree, routing and finish stages of the layout
# ==============================================================================

ROUTE_COMMON   := $(FLOW_COMMON) flow/scripts/route_lib.tcl
FINAL_FILES    := $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_physical.v \
                  $(FLOW_DIR)/9_finish.odb
TRUNK_LISTING  := $(FLOW_DIR)/reports/clock_trunks.txt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export PNR_THREADS

.PHONY: clock-tree global-route detail-route route-eco trunk-repair finish gds route check-trunks check-trunks-bad

# ---- Clock tree --------------------------------------------------------------

$(STAMPS)/6_clock_tree.sum: $(FLOW_DIR)/5_place_detail.odb $(CONSTRAINTS) $(SRAM_VIEW) \
        $(ROUTE_COMMON) flow/scripts/6_clock_tree.tcl FORCE
	$(stamp)

$(FLOW_DIR)/6_clock_tree.odb $(FLOW_DIR)/6_clock_tree.def &: $(STAMPS)/6_clock_tree.sum
	$(call run_stage,6_clock_tree)

clock-tree: $(FLOW_DIR)/6_clock_tree.odb

# ---- Global routing ----------------------------------------------------------

$(STAMPS)/7_global_route.sum: $(FLOW_DIR)/6_clock_tree.odb $(CONSTRAINTS) $(SRAM_VIEW) $(SRAM_LEF_COPY) \
        $(ROUTE_COMMON) flow/scripts/7_global_route.tcl FORCE
	$(stamp)

$(FLOW_DIR)/7_global_route.odb $(FLOW_DIR)/7_global_route.def &: $(STAMPS)/7_global_route.sum
	$(call run_stage,7_global_route)

global-route: $(FLOW_DIR)/7_global_route.odb

# ---- Detailed routing --------------------------------------------------------

$(STAMPS)/8_detail_route.sum: $(FLOW_DIR)/7_global_route.odb $(CONSTRAINTS) $(SRAM_VIEW) \
        $(ROUTE_COMMON) flow/scripts/8_detail_route.tcl FORCE
	$(stamp)

$(FLOW_DIR)/8_detail_route.odb $(FLOW_DIR)/8_detail_route.def &: $(STAMPS)/8_detail_route.sum
	$(call run_stage,8_detail_route)

detail-route: $(FLOW_DIR)/8_detail_route.odb

# ---- Repair on the routed design ---------------------------------------------

$(STAMPS)/8_route_eco.sum: $(FLOW_DIR)/8_detail_route.odb $(CONSTRAINTS) $(SRAM_VIEW) \
        $(ROUTE_COMMON) flow/scripts/8_route_eco.tcl FORCE
	$(stamp)

$(FLOW_DIR)/8_route_eco.odb &: $(STAMPS)/8_route_eco.sum
	$(call run_stage,8_route_eco)

route-eco: $(FLOW_DIR)/8_route_eco.odb

# ---- Clock trunk repair ------------------------------------------------------

# The router narrows a trunk where it cannot keep the rule's spacing to a
# supply via stack or obstruction, so the trunks are redrawn or rerouted at
# the rule's width before the finish, and routing and timing are checked again.
$(STAMPS)/8_trunk_repair.sum: $(FLOW_DIR)/8_route_eco.odb $(CONSTRAINTS) $(SRAM_VIEW) \
        $(ROUTE_COMMON) flow/scripts/8_trunk_repair.tcl FORCE
	$(stamp)

$(FLOW_DIR)/8_trunk_repair.odb $(FLOW_DIR)/8_trunk_repair.def &: $(STAMPS)/8_trunk_repair.sum
	$(call run_stage,8_trunk_repair)

trunk-repair: $(FLOW_DIR)/8_trunk_repair.odb

# ---- Finish ------------------------------------------------------------------

$(STAMPS)/9_finish.sum: $(FLOW_DIR)/8_trunk_repair.odb $(ROUTE_COMMON) flow/scripts/9_finish.tcl FORCE
	$(stamp)

$(FINAL_FILES) &: $(STAMPS)/9_finish.sum
	$(call run_stage,9_finish)

finish: $(FLOW_DIR)/final.def

# KLayout streams the layout from the final DEF with the cells' own layouts.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(SRAM_LEF_COPY) flow/settings.tcl flow/scripts/10_gds.py
	@start=$$SECONDS; \
	$(KLAYOUT_PYTHON) flow/scripts/10_gds.py --settings flow/settings.tcl --def $< --out $@ \
	    2>&1 | tee $(FLOW_DIR)/logs/10_gds.log; \
	echo "10_gds: $$((SECONDS - start)) s" | tee -a $(FLOW_DIR)/logs/10_gds.log

gds: $(FLOW_DIR)/final.gds

route: gds check-trunks

# ---- Clock trunks ------------------------------------------------------------

check-trunks: $(FLOW_DIR)/final.def scripts/clock_trunks.py
	$(PYTHON) scripts/clock_trunks.py --def $< --clock clk --clock pclk > $(TRUNK_LISTING) \
	    || { tail -n 20 $(TRUNK_LISTING); exit 1; }
	@tail -n 3 $(TRUNK_LISTING)

# The listing must fail on a trunk that breaks its rules; exit 1 is that
# failure, and any other status means the check did not run. The spacing
# case holds one data wire too close to a trunk and one wire and one strap
# at exactly twice the spacing, so it must fail once.
check-trunks-bad:
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(PYTHON) scripts/clock_trunks.py --def tests/cases/clock_trunks_bad.def --clock clk \
	    > $(FLOW_DIR)/logs/check_trunks_bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    cat $(FLOW_DIR)/logs/check_trunks_bad.log; \
	    echo "check-trunks-bad: the listing ended with $$status on a broken input, not 1"; exit 1; \
	fi; \
	echo "check-trunks-bad: $$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_trunks_bad.log) failures" \
	    "on the broken input, as there must be"
	@status=0; \
	$(PYTHON) scripts/clock_trunks.py --def tests/cases/clock_trunks_spacing_bad.def --clock clk \
	    > $(FLOW_DIR)/logs/check_trunks_spacing_bad.log || status=$$?; \
	faults=$$(grep -c '^FAIL.*spacing' $(FLOW_DIR)/logs/check_trunks_spacing_bad.log); \
	if [ $$status -ne 1 ] || [ $$faults -ne 1 ] || [ $$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_trunks_spacing_bad.log) -ne 1 ]; then \
	    cat $(FLOW_DIR)/logs/check_trunks_spacing_bad.log; \
	    echo "check-trunks-bad: the listing ended with $$status and $$faults spacing faults on the" \
	        "spacing case, not 1 and 1 alone"; exit 1; \
	fi; \
	echo "check-trunks-bad: one spacing failure on the spacing case, and none on the wires" \
	    "at twice the spacing, as there must be"

# ---- Clock transitions -------------------------------------------------------

# The constraints hold every clock pin to 0.4 ns, and sign-off's electrical
# group judges no clock pin against it (signoff/pending), so the timer reads
# every clock pin's transition in sign-off's own parasitics, one mode and
# corner a session. The sign-off run must come first.
SIGNOFF_OUT        ?= build/signoff/scd
CLOCK_TRANSITION   := $(FLOW_DIR)/reports/clock_transition
CLOCK_CASE         := tests/cases/clock_transition_bad

.PHONY: check-clock-transition check-clock-transition-bad

check-clock-transition: scripts/clock_transition.tcl
	@for file in $(FLOW_DIR)/final.v $(SRAM_VIEW); do \
	    test -f $$file || { echo "check-clock-transition: $$file is missing, the layout is not finished"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_TRANSITION)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	    for mode in func shift; do \
	        status=0; run=$(CLOCK_TRANSITION)/$${mode}_$$corner; \
	        NETLIST=$(FLOW_DIR)/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CORNER=$$corner MODES=$$mode \
	        SRAM_LIB=$(SRAM_VIEW) REPORT=$$run.txt \
	            sta -no_splash -exit scripts/clock_transition.tcl > $$run.log 2>&1 || status=$$?; \
	        grep -E '^(func|shift) |^FAIL' $$run.txt 2>/dev/null | head -n 12; \
	        grep -E '^CLOCK TRANSITION|^FAIL clock transition' $$run.log \
	            || { tail -n 5 $$run.log; echo "clock transition $$mode at $$corner: no verdict"; }; \
	        if [ $$status -ne 0 ]; then failed=1; fi; \
	    done; \
	done; \
	exit $$failed

# The cases come from make_cases.py beside them. A branch at 0.455 ns must
# fail and one at 0.361 ns pass, in both modes; a clock net without
# parasitics must fail, and a missing SRAM view stop the check. Any other
# outcome means the check did not run.
check-clock-transition-bad:
	@mkdir -p $(FLOW_DIR)/logs
	@for case in over_limit:1:'^FAIL shift +sink/CLK' under_limit:0:'^shift .* worst 0\.36' \
	        no_branch:1:'^FAIL func: 1 clock nets without wire parasitics' \
	        no_port:1:'^FAIL shift: 1 clock nets without wire parasitics' \
	        no_sram_view:2:'^FAIL clock transition: SRAM_LIB is not set'; do \
	    name=$${case%%:*}; rest=$${case#*:}; expected_status=$${rest%%:*}; expected=$${rest#*:}; \
	    spef=$(CLOCK_CASE)/$$name.spef; macros=0; \
	    if [ $$name = no_sram_view ]; then spef=$(CLOCK_CASE)/under_limit.spef; macros=1; fi; \
	    log=$(FLOW_DIR)/logs/clock_transition_$$name.log; report=$(FLOW_DIR)/logs/clock_transition_$$name.txt; \
	    rm -f $$report; status=0; \
	    NETLIST=$(CLOCK_CASE)/branch.v SPEF=$$spef CORNER=ss_100C_1v60 SDC_DIR=$(CLOCK_CASE) \
	    MACRO_CLOCK_PINS=$$macros SRAM_LIB= REPORT=$$report \
	        sta -no_splash -exit scripts/clock_transition.tcl > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne $$expected_status ] || ! grep -Eqh "$$expected" $$log $$(ls $$report 2>/dev/null); then \
	        cat $$log; \
	        echo "check-clock-transition-bad: $$name ended with $$status, not $$expected_status with $$expected"; exit 1; \
	    fi; \
	    echo "check-clock-transition-bad: $$name ended with $$status, as it must"; \
	done
