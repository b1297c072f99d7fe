# ===========================================================================
# steps.sh : logged check steps for ci.sh and signoff.sh
# ===========================================================================

# The caller sets step_logs to the folder of the step logs.
passed=0
failed=0
failures=()

# Each step runs to the end, so that one failure does not hide the next.
step() {
    local name=$1
    shift
    local log=$step_logs/$name.log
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

step_summary() {
    [ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
