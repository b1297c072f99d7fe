# ===========================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ===========================================================================

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 4

SYNTH   = gatesyn
PNR     = laypnr -no_splash -exit -threads $(PNR_THREADS)
SIM     = poppy sim
EQCHECK = eqcheck

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

DESIGN_JSON ?= design.json
LANES       ?=

RTL_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON) 2>/dev/null)

CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR    ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/scd.v
SYNTH_AREA    = $(SYNTH_DIR)/area.json
SYNTH_INPUTS  = $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) tools/synth.tcl constraints/func.sdc constraints/grade_change.tcl

# The stamp is rewritten only when the inputs' content changes, so that a
# checkout or a touch alone does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "tools.mk: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@echo "lanes=$(LANES) $$($(SYNTH) --version)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST) $(SYNTH_AREA) &: $(SYNTH_DIR)/inputs.sha256
	rm -f $(SYNTH_DIR)/run.json
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) lanes=$(LANES) "includes=$(RTL_INCLUDES)" $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { rm -f $(SYNTH_NETLIST) $(SYNTH_AREA); tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(standard cells|clock gates)' $(SYNTH_DIR)/synth.log

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST) $(SYNTH_AREA)
FORCE:

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with every input one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS   ?= $(SYNTH_DIR)/stages

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "tools.mk: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@test -d $(EQ_HINTS) || { echo "tools.mk: $(EQ_HINTS) is missing; synthesize first"; exit 1; }
	rm -rf build/eqcheck
	mkdir -p build/eqcheck/in
	$(SYNTH) ref --top scd --lib $(CELL_LIB) --lib $(SRAM_LIB) $(if $(LANES),-G LANES=$(LANES)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out -o build/eqcheck/in/ref.v $(RTL_FILES) > build/eqcheck/ref.log 2>&1 \
	    || { tail -n 30 build/eqcheck/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) build/eqcheck/in/net.v --top scd --port scan_out
	cp $(CELL_LIB) $(SRAM_LIB) build/eqcheck/in/
	cp -r $(EQ_HINTS) build/eqcheck/in/stages
	cp tools/eqcheck.yaml build/eqcheck/job.yaml
	cd $$(readlink -f build/eqcheck) && $(EQCHECK) --config job.yaml

# ---------------------------------------------------------------------------
# Installation
# ---------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) laypnr poppy $(EQCHECK); do \
	    command -v $$tool >/dev/null || { echo "tools.mk: $$tool is not installed"; exit 1; }; \
	done
	@$(SYNTH) --version
	@$(EQCHECK) --version

# ---------------------------------------------------------------------------
# Layout hooks
# ---------------------------------------------------------------------------

export ROUTE_HOOK := tools/route_hook.tcl
