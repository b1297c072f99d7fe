#!/usr/bin/env bash
# ===========================================================================
# ci.sh : checks run on every landing
# ===========================================================================
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs to the end, so that one failure does not hide the next.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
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

step tools       make tools-check
step model       python3 model/test_model.py
step function    signoff run signoff/scd.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-function
step flow        make ci-flow
step constraints make check-constraints
step equivalence make equivalence EQ_NETLIST=build/flow/4_place_global.v
step four-state  make xcheck xcheck-bad
step scan-shift  make scan-sim scan-sim-bad
step early       signoff run signoff/scd.toml --early build/flow/4_place_global.def --out build/ci/signoff-early

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
