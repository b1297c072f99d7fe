# ===========================================================================
# sim.mk : four-state, macro pin, scan shift and mutant simulations
# ===========================================================================

# From tools.mk: SIM, RTL_FILES. From the Makefile: FLOW_DIR, PYTHON.

FLOW_DIR ?= build/flow
PYTHON   ?= python3

XCHECK_DIR   ?= build/xcheck
PINS_DIR     ?= build/pins
SCAN_SIM_DIR ?= build/scan-sim
MUTANT_DIR   ?= build/mutants
DISABLE_DIR  ?= build/disable
RESET_DIR    ?= build/resets
SIM_LIMIT_S  ?= 300

CELL_MODELS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS    = -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
               -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v
SRAM_MODEL   = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
TB_INCLUDES  = +incdir+tb
BENCH_FILES  = tb/scd_tb.sv
PINS_BENCH   = tb/scd_pins_tb.sv
PLACED       = $(FLOW_DIR)/4_place_global.v
CHAIN_LIST   = $(FLOW_DIR)/scan_chains.json

XCHECK_BAD_PATCH  = tests/cases/xcheck_pready_no_reset.patch
SCAN_BAD_FAULT    = tests/cases/scan_chain_swap.txt
PORT_SELECT_PATCH = tests/cases/port_select_inverted.patch
PORT1_TIE_PATCH   = tests/cases/port1_tie_active.patch
SCAN_SELECT_PATCH = tests/cases/scan_mode_chip_select.patch
DISABLE_PATCH     = tests/cases/port_select_enable_state.patch
DISABLE_BENCH     = tb/scd_disable_tb.sv
RESET_CORE_BENCH  = tb/scd_reset_core_tb.sv
RESET_APB_BENCH   = tb/scd_reset_apb_tb.sv
RESET_CORE_PATCH  = tests/cases/core_reset_flag_one_stage.patch
RESET_APB_PATCH   = tests/cases/apb_response_sync_reset.patch
PENDING_PATCH     = tests/cases/read_pending_no_reset.patch

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad pins-rtl pins-netlist scan-sim scan-sim-bad mutant-port-select mutant-port1-tie mutant-scan-select

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# $(1): log, $(2): simulator arguments. The exit status is kept beside the log.
define sim_run
	@mkdir -p $(dir $(1))
	@start=$$SECONDS; status=0; \
	timeout $(SIM_LIMIT_S) $(SIM) $(2) > $(1) 2>&1 || status=$$?; \
	grep -v ': warning: ' $(1) | head -n 60; \
	echo "$@: simulator exit $$status in $$((SECONDS - start)) s"; \
	echo $$status > $(1).status
endef

# $(1): log, $(2): pass line. Only exit 0 together with the pass line passes.
define expect_pass
	@status=$$(cat $(1).status); \
	if [ "$$status" -ne 0 ] || ! grep -qx '$(2)' $(1); then \
	    echo "$@: failed (simulator exit $$status), log in $(1)"; exit 1; \
	fi; \
	echo "$@: passed"
endef

# $(1): log, $(2): line that the failure must print. Exit 1 with that line is
# the expected failure, and any other outcome means the check did not run.
define expect_fail
	@status=$$(cat $(1).status); \
	if [ "$$status" -ne 1 ] || ! grep -q '$(2)' $(1); then \
	    echo "$@: the check ended with $$status on a broken input, not 1 with '$(2)'"; exit 1; \
	fi; \
	echo "$@: failed on the broken input, as it must"
endef

# $(1): log, $(2): line that the failure must print. The bench prints its
# verdict and exits 0 either way, so only exit 0 with BENCH FAIL and that line
# is the expected failure.
define expect_bench_fail
	@status=$$(cat $(1).status); \
	if [ "$$status" -ne 0 ] || ! grep -q '^BENCH FAIL' $(1) || ! grep -q '$(2)' $(1); then \
	    echo "$@: the bench ended with $$status on a broken input, not 0 with BENCH FAIL and '$(2)'"; exit 1; \
	fi; \
	echo "$@: $(notdir $(1)) failed on the broken input, as it must"
endef

# $(1): folder, $(2): patch. The patch is applied to a copy of the RTL, never
# to rtl/ itself.
define patched_rtl
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch --batch --forward --silent -p1 -d $(1) < $(2)
endef

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(XCHECK_DIR)/rtl/sim.log,--top scd_xcheck_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) tb/scd_xcheck_tb.sv)
	$(call expect_pass,$(XCHECK_DIR)/rtl/sim.log,XCHECK PASS)

xcheck-netlist: $(PLACED)
	$(call sim_run,$(XCHECK_DIR)/netlist/sim.log,--top scd_xcheck_tb $(SIM_CELLS) $(SRAM_MODEL) $(PLACED) $(TB_INCLUDES) tb/scd_xcheck_tb.sv)
	$(call expect_pass,$(XCHECK_DIR)/netlist/sim.log,XCHECK PASS)

xcheck-bad:
	$(call patched_rtl,$(XCHECK_DIR)/bad,$(XCHECK_BAD_PATCH))
	$(call sim_run,$(XCHECK_DIR)/bad/sim.log,--top scd_xcheck_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(XCHECK_DIR)/bad/,$(RTL_FILES)) $(TB_INCLUDES) tb/scd_xcheck_tb.sv)
	$(call expect_fail,$(XCHECK_DIR)/bad/sim.log,^UNKNOWN .*apb_pready)

# ---------------------------------------------------------------------------
# Macro pins
# ---------------------------------------------------------------------------

pins-rtl:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(PINS_DIR)/rtl/sim.log,--top scd_pins_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(PINS_BENCH))
	$(call expect_pass,$(PINS_DIR)/rtl/sim.log,PINS PASS)

pins-netlist: $(PLACED)
	$(call sim_run,$(PINS_DIR)/netlist/sim.log,--top scd_pins_tb $(SIM_CELLS) $(SRAM_MODEL) $(PLACED) $(TB_INCLUDES) $(PINS_BENCH))
	$(call expect_pass,$(PINS_DIR)/netlist/sim.log,PINS PASS)

# ---------------------------------------------------------------------------
# Mutants of the table memory ports
# ---------------------------------------------------------------------------

mutant-port-select:
	$(call patched_rtl,$(MUTANT_DIR)/port-select,$(PORT_SELECT_PATCH))
	$(call sim_run,$(MUTANT_DIR)/port-select/workload.log,--top scd_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/port-select/,$(RTL_FILES)) $(TB_INCLUDES) $(BENCH_FILES) +test=workload)
	$(call sim_run,$(MUTANT_DIR)/port-select/table_access.log,--top scd_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/port-select/,$(RTL_FILES)) $(TB_INCLUDES) $(BENCH_FILES) +test=table_access)
	$(call expect_bench_fail,$(MUTANT_DIR)/port-select/workload.log,^ERROR at .*: spike [0-9]* not accepted)
	$(call expect_bench_fail,$(MUTANT_DIR)/port-select/table_access.log,^ERROR at .*: table word [0-9a-f]* reads)

# Port 1 never samples with its clock held low, so the bench cannot see this
# one and the macro pin check judges it instead.
mutant-port1-tie:
	$(call patched_rtl,$(MUTANT_DIR)/port1-tie,$(PORT1_TIE_PATCH))
	$(call sim_run,$(MUTANT_DIR)/port1-tie/sim.log,--top scd_pins_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/port1-tie/,$(RTL_FILES)) $(TB_INCLUDES) $(PINS_BENCH))
	$(call expect_fail,$(MUTANT_DIR)/port1-tie/sim.log,^MACRO PIN .*: csb1 0)

# Scan mode no longer holds port 0's chip select off. The functional bench
# never raises scan_mode, so the macro pin check reads a table and sends a
# spike in scan mode.
mutant-scan-select:
	$(call patched_rtl,$(MUTANT_DIR)/scan-select,$(SCAN_SELECT_PATCH))
	$(call sim_run,$(MUTANT_DIR)/scan-select/sim.log,--top scd_pins_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/scan-select/,$(RTL_FILES)) $(TB_INCLUDES) $(PINS_BENCH))
	$(call expect_fail,$(MUTANT_DIR)/scan-select/sim.log,^MACRO PIN .*: csb0 0 in scan mode)

# ---------------------------------------------------------------------------
# Spike met by a disable
# ---------------------------------------------------------------------------

.PHONY: disable-race disable-race-bad

disable-race:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(DISABLE_DIR)/rtl/sim.log,--top scd_disable_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(DISABLE_BENCH))
	$(call expect_pass,$(DISABLE_DIR)/rtl/sim.log,DISABLE PASS)

# The port is switched to the table access by a stale idle flag, so the
# descriptor read of a spike taken just before spk_ready falls is dropped.
disable-race-bad:
	$(call patched_rtl,$(DISABLE_DIR)/bad,$(DISABLE_PATCH))
	$(call sim_run,$(DISABLE_DIR)/bad/sim.log,--top scd_disable_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(DISABLE_DIR)/bad/,$(RTL_FILES)) $(TB_INCLUDES) $(DISABLE_BENCH))
	$(call expect_fail,$(DISABLE_DIR)/bad/sim.log,^ERROR at .*: update index [0-9]* weight [0-9]* missing at idle)

# ---------------------------------------------------------------------------
# Each reset alone in traffic
# ---------------------------------------------------------------------------

.PHONY: reset-core reset-apb reset-core-bad reset-apb-bad reset-core-read-pending

reset-core:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RESET_DIR)/core/sim.log,--top scd_reset_core_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RESET_CORE_BENCH))
	$(call expect_pass,$(RESET_DIR)/core/sim.log,RESET CORE PASS)

reset-apb:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RESET_DIR)/apb/sim.log,--top scd_reset_apb_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RESET_APB_BENCH))
	$(call expect_pass,$(RESET_DIR)/apb/sim.log,RESET APB PASS)

# The APB side sees the end of a core reset one pclk cycle early, so a
# transfer that starts late in the 2-cycle window is carried out.
reset-core-bad:
	$(call patched_rtl,$(RESET_DIR)/core-bad,$(RESET_CORE_PATCH))
	$(call sim_run,$(RESET_DIR)/core-bad/sim.log,--top scd_reset_core_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RESET_DIR)/core-bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RESET_CORE_BENCH))
	$(call expect_fail,$(RESET_DIR)/core-bad/sim.log,ERROR at .*: round [0-9]*. read at [0-9a-f]* started [0-9.]* pclk cycles after rst_n rose ended without pslverr)

# The response registers clear only at a pclk edge, so apb_pready stays high
# when presetn falls in the cycle that ends a transfer.
reset-apb-bad:
	$(call patched_rtl,$(RESET_DIR)/apb-bad,$(RESET_APB_PATCH))
	$(call sim_run,$(RESET_DIR)/apb-bad/sim.log,--top scd_reset_apb_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RESET_DIR)/apb-bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RESET_APB_BENCH))
	$(call expect_fail,$(RESET_DIR)/apb-bad/sim.log,ERROR at .*: round [0-9]*. apb_pready 1. .* while presetn is low)

# Sign-off's mutant 22. The run only reports the bench's verdict.
reset-core-read-pending:
	$(call patched_rtl,$(RESET_DIR)/read-pending,$(PENDING_PATCH))
	$(call sim_run,$(RESET_DIR)/read-pending/sim.log,--top scd_reset_core_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RESET_DIR)/read-pending/,$(RTL_FILES)) $(TB_INCLUDES) $(RESET_CORE_BENCH))
	@grep -E '^RESET CORE (PASS|FAIL)$$' $(RESET_DIR)/read-pending/sim.log

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

$(SCAN_SIM_DIR)/chains.f: $(CHAIN_LIST) scripts/scan_chain_args.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chain_args.py --chains $(CHAIN_LIST) --out $@

scan-sim: $(PLACED) $(SCAN_SIM_DIR)/chains.f
	$(call sim_run,$(SCAN_SIM_DIR)/run/sim.log,--top scd_scan_tb $(SIM_CELLS) $(SRAM_MODEL) $(PLACED) $(TB_INCLUDES) tb/scd_scan_tb.sv -f $(SCAN_SIM_DIR)/chains.f)
	$(call expect_pass,$(SCAN_SIM_DIR)/run/sim.log,SCAN PASS)

scan-sim-bad: $(PLACED) $(SCAN_SIM_DIR)/chains.f
	@mkdir -p $(SCAN_SIM_DIR)/bad
	$(PYTHON) scripts/break_scan_chain.py --netlist $(PLACED) --chains $(CHAIN_LIST) \
	    --fault $(SCAN_BAD_FAULT) --out $(SCAN_SIM_DIR)/bad/4_place_global.v
	$(call sim_run,$(SCAN_SIM_DIR)/bad/sim.log,--top scd_scan_tb $(SIM_CELLS) $(SRAM_MODEL) $(SCAN_SIM_DIR)/bad/4_place_global.v $(TB_INCLUDES) tb/scd_scan_tb.sv -f $(SCAN_SIM_DIR)/chains.f)
	$(call expect_fail,$(SCAN_SIM_DIR)/bad/sim.log,^ERROR.*chain [0-9]*: the pattern comes out after)

# ---------------------------------------------------------------------------
# Stream rate, clock stop and table write under reset
# ---------------------------------------------------------------------------

.PHONY: rate-stream rate-stream-bad clock-stop clock-stop-bad table-write-reset table-write-reset-bad
.PHONY: rate-capture rate-drop rate-drop-bad mutant-start-window
.PHONY: rate-overrun rate-overrun-bad rate-idle-overrun rate-idle-overrun-bad rate-odd-words

RATE_DIR              ?= build/rate
CLOCK_STOP_DIR        ?= build/clock-stop
TABLE_RESET_DIR       ?= build/table-write-reset
RATE_BENCH             = tb/scd_rate_tb.sv
CLOCK_STOP_BENCH       = tb/scd_clock_stop_tb.sv
TABLE_RESET_BENCH      = tb/scd_table_write_reset_tb.sv
RATE_BAD_PATCH         = tests/cases/rate_head_override.patch
CLOCK_STOP_BAD_PATCH   = tests/cases/apb_core_reset_from_pin.patch
TABLE_RESET_BAD_PATCH  = tests/cases/table_address_follows_strobe.patch
START_WINDOW_PATCH     = tests/cases/start_window_bit_inverted.patch
IDLE_TAIL_PATCH        = tests/cases/idle_waits_for_tail_words.patch
DROP_BAD_PATCH         = tests/cases/drop_two_words.patch
OVERRUN_BAD_PATCH      = tests/cases/weight_fetch_release_1_4.patch

rate-stream:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/rtl/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH))
	$(call expect_pass,$(RATE_DIR)/rtl/sim.log,RATE PASS)

# A head read of a later spike overrides the tail reads of the list that
# takes over the weight fetch, so its fourth group waits a cycle.
rate-stream-bad:
	$(call patched_rtl,$(RATE_DIR)/bad,$(RATE_BAD_PATCH))
	$(call sim_run,$(RATE_DIR)/bad/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RATE_DIR)/bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH))
	$(call expect_fail,$(RATE_DIR)/bad/sim.log,^ERROR at .*: 744 updates took [0-9]* cycles from the first transfer to the last. expected 93)

# Lists that start from the capture register, at weight offsets 0 and 1
rate-capture:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/capture/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=capture -DCAPTURE_PROBE)
	$(call sim_run,$(RATE_DIR)/capture-offset/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=capture-offset -DCAPTURE_PROBE)
	$(call expect_pass,$(RATE_DIR)/capture/sim.log,RATE PASS)
	$(call expect_pass,$(RATE_DIR)/capture-offset/sim.log,RATE PASS)

# Sign-off's mutant 6. Bit 15 of the low capture register word is inverted
# in the window of a list that starts from the capture register.
mutant-start-window:
	$(call patched_rtl,$(MUTANT_DIR)/start-window,$(START_WINDOW_PATCH))
	$(call sim_run,$(MUTANT_DIR)/start-window/capture.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/start-window/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH) +stream=capture -DCAPTURE_PROBE)
	$(call sim_run,$(MUTANT_DIR)/start-window/capture-offset.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(MUTANT_DIR)/start-window/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH) +stream=capture-offset -DCAPTURE_PROBE)
	$(call expect_fail,$(MUTANT_DIR)/start-window/capture.log,^ERROR at .*: bank [0-9]*. spike [0-9]* .source [0-9]*. update 3: expected index [0-9]* weight [0-9]* ts [0-9]*. seen index [0-9]* weight)
	$(call expect_fail,$(MUTANT_DIR)/start-window/capture-offset.log,^ERROR at .*: bank [0-9]*. spike [0-9]* .source [0-9]*. update 3: expected index [0-9]* weight [0-9]* ts [0-9]*. seen index [0-9]* weight)

# A list whose fourth group needs tail words while the words that the list
# before it read beyond its end are still being dropped
rate-drop:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/drop/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=drop)
	$(call expect_pass,$(RATE_DIR)/drop/sim.log,RATE PASS)

rate-drop-bad:
	$(call patched_rtl,$(RATE_DIR)/drop-bad,$(DROP_BAD_PATCH))
	$(call sim_run,$(RATE_DIR)/drop-bad/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RATE_DIR)/drop-bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH) +stream=drop)
	$(call expect_fail,$(RATE_DIR)/drop-bad/sim.log,^ERROR at .*: 128 updates took [0-9]* cycles from the first transfer to the last. expected 16)

# Lists that read weight words beyond their end, back to back, then
# after 100 idle cycles
rate-overrun:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/overrun/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=overrun)
	$(call expect_pass,$(RATE_DIR)/overrun/sim.log,RATE PASS)

# Release 1.4's weight aligner. The overrun lists lose cycles only with both
# the head override and the two-word drop.
rate-overrun-bad:
	$(call patched_rtl,$(RATE_DIR)/overrun-bad,$(OVERRUN_BAD_PATCH))
	$(call sim_run,$(RATE_DIR)/overrun-bad/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RATE_DIR)/overrun-bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH) +stream=overrun)
	$(call expect_fail,$(RATE_DIR)/overrun-bad/sim.log,^ERROR at .*: 320 updates took [0-9]* cycles from the first transfer to the last. expected 40)

rate-idle-overrun:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/idle-overrun/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=idle-overrun)
	$(call expect_pass,$(RATE_DIR)/idle-overrun/sim.log,RATE PASS)

# The aligner stays busy while words read beyond the first list's end wait
# in its tail queue, so STATUS.idle reads 0 in the gap and the table reads
# after the stream end with pslverr.
rate-idle-overrun-bad:
	$(call patched_rtl,$(RATE_DIR)/idle-overrun-bad,$(IDLE_TAIL_PATCH))
	$(call sim_run,$(RATE_DIR)/idle-overrun-bad/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(RATE_DIR)/idle-overrun-bad/,$(RTL_FILES)) $(TB_INCLUDES) $(RATE_BENCH) +stream=idle-overrun)
	$(call expect_fail,$(RATE_DIR)/idle-overrun-bad/sim.log,^ERROR at .*: STATUS reads [0-9a-f]* in the idle gap)
	$(call expect_fail,$(RATE_DIR)/idle-overrun-bad/sim.log,^ERROR at .*: APB read at 2[0-9a-f]* ended with pready 1 pslverr 1)

# Lists of three and five words with every other word empty, outside the
# interface specification's condition on list length. Not in CI: it fails.
rate-odd-words:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(RATE_DIR)/odd-words/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=odd-words)
	$(call sim_run,$(RATE_DIR)/odd-words-5/sim.log,--top scd_rate_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(RATE_BENCH) +stream=odd-words-5)
	$(call expect_pass,$(RATE_DIR)/odd-words/sim.log,RATE PASS)
	$(call expect_pass,$(RATE_DIR)/odd-words-5/sim.log,RATE PASS)

clock-stop:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(CLOCK_STOP_DIR)/rtl/sim.log,--top scd_clock_stop_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(CLOCK_STOP_BENCH))
	$(call expect_pass,$(CLOCK_STOP_DIR)/rtl/sim.log,CLOCK STOP PASS)

# The APB side takes the end of the core reset from the rst_n pin, so a
# request raised while clk is stopped is never seen by the core.
clock-stop-bad:
	$(call patched_rtl,$(CLOCK_STOP_DIR)/bad,$(CLOCK_STOP_BAD_PATCH))
	$(call sim_run,$(CLOCK_STOP_DIR)/bad/sim.log,--top scd_clock_stop_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(CLOCK_STOP_DIR)/bad/,$(RTL_FILES)) $(TB_INCLUDES) $(CLOCK_STOP_BENCH))
	$(call expect_fail,$(CLOCK_STOP_DIR)/bad/sim.log,^ERROR at .*: case [0-9]* .*: apb_pready still 0 64 pclk cycles after clk restarted)

table-write-reset:
	@test -n "$(RTL_FILES)" || { echo "sim.mk: no RTL files listed"; exit 1; }
	$(call sim_run,$(TABLE_RESET_DIR)/rtl/sim.log,--top scd_table_write_reset_tb $(SIM_CELLS) $(SRAM_MODEL) $(RTL_FILES) $(TB_INCLUDES) $(TABLE_RESET_BENCH))
	$(call expect_pass,$(TABLE_RESET_DIR)/rtl/sim.log,TABLE WRITE RESET PASS)

# Port 0's address follows the table strobe, which the core reset clears at
# once, so addr0 moves to the datapath address while a write is presented.
table-write-reset-bad:
	$(call patched_rtl,$(TABLE_RESET_DIR)/bad,$(TABLE_RESET_BAD_PATCH))
	$(call sim_run,$(TABLE_RESET_DIR)/bad/sim.log,--top scd_table_write_reset_tb $(SIM_CELLS) $(SRAM_MODEL) $(addprefix $(TABLE_RESET_DIR)/bad/,$(RTL_FILES)) $(TB_INCLUDES) $(TABLE_RESET_BENCH))
	$(call expect_fail,$(TABLE_RESET_DIR)/bad/sim.log,^ERROR at .*: round [0-9]* .*: addr0 left the write address)
