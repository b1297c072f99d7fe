#!/usr/bin/env bash
# ===========================================================================
# signoff.sh : rebuild to GDS and run every sign-off check
# ===========================================================================
set -uo pipefail

# Extra arguments go to the sign-off command, such as --record.
record_args=("$@")
final=build/flow
logs=build/signoff-steps
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Each step runs to the end, so that one failure does not hide the next.
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# ---- Layout ------------------------------------------------------------------

step layout      make gds

# ---- Project checks on the routed design -------------------------------------

step floorplan   python3 scripts/check_floorplan.py --def $final/final.def --chains $final/scan_chains.json
step trunks      make check-trunks
step constraints make check-constraints
step four-state  make xcheck-netlist PLACED=$final/final.v XCHECK_DIR=build/xcheck-final
step scan-shift  make scan-sim PLACED=$final/final.v SCAN_SIM_DIR=build/scan-sim-final

# ---- Sign-off command --------------------------------------------------------

step signoff     signoff run signoff/scd.toml "${record_args[@]}"

echo
grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/signoff.log" | tail -n 1
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
