#!/usr/bin/env bash
# ===========================================================================
# ci.sh : checks run on every landing
# ===========================================================================
set -uo pipefail

step_logs=build/ci
mkdir -p "$step_logs"
source "$(dirname "$0")/steps.sh"

step tools       make tools-check
step model       python3 model/test_model.py
step function    signoff run signoff/scd.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-function
step flow        make ci-flow
step constraints make check-constraints
step equivalence make equivalence EQ_NETLIST=build/flow/4_place_global.v
step four-state  make xcheck xcheck-bad
step macro-pins  make pins-rtl pins-netlist
step disable     make disable-race disable-race-bad
step resets      make reset-core reset-apb reset-core-bad reset-apb-bad reset-core-read-pending
# -k runs every bench of the step, since one failure would hide the next
step rate-resets make -k rate-stream rate-capture rate-drop rate-overrun rate-idle-overrun clock-stop table-write-reset rate-stream-bad rate-drop-bad rate-overrun-bad rate-idle-overrun-bad clock-stop-bad table-write-reset-bad
step mutants     make mutant-port-select mutant-port1-tie mutant-scan-select mutant-start-window
step scan-shift  make scan-sim scan-sim-bad
step early       signoff run signoff/scd.toml --early build/flow/4_place_global.def --out build/ci/signoff-early

echo
step_summary
