#!/usr/bin/env bash
# ===========================================================================
# signoff.sh : rebuild to GDS and run every sign-off check
# ===========================================================================
set -uo pipefail

# Extra arguments go to the sign-off command, such as --record.
record_args=("$@")
final=build/flow
step_logs=build/signoff-steps
mkdir -p "$step_logs"
source "$(dirname "$0")/steps.sh"

# ---- Layout ------------------------------------------------------------------

step layout      make gds
step handoff     make handoff

# ---- Project checks on the routed design -------------------------------------

step floorplan   python3 scripts/check_floorplan.py --def $final/final.def --chains $final/scan_chains.json
step trunks      make check-trunks
step constraints make check-constraints
step four-state  make xcheck-netlist PLACED=$final/final.v XCHECK_DIR=build/xcheck-final
step scan-shift  make scan-sim PLACED=$final/final.v SCAN_SIM_DIR=build/scan-sim-final

# ---- Sign-off command --------------------------------------------------------

step signoff     signoff run signoff/scd.toml "${record_args[@]}"

# ---- Clock transitions in sign-off's parasitics -------------------------------

step clock-transition make check-clock-transition

echo
grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$step_logs/signoff.log" | tail -n 1
step_summary
