#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Build and check the Murphi models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("$root/formal/handshake.m" "$root/formal/pipeline.m")
fi

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

passed=0
failed=0
printf '%-18s %-12s %10s %11s %8s\n' model verdict states rules seconds

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"
  states=-
  rules=-
  seconds=-
  rm -f "$out/$name" "$out/$name.c" "$log"

  # Deadlock detection is off because every model states its progress as
  # liveness and bounded-response properties, which are stronger.
  if [ ! -f "$model" ]; then
    verdict=NO-MODEL
  elif ! rumur --deadlock-detection off --colour off \
         --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    verdict=BUILD-ERROR
    log="$out/$name.rumur.log"
  elif ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.cc.log" 2>&1; then
    verdict=BUILD-ERROR
    log="$out/$name.cc.log"
  else
    start=$(date +%s.%N)
    timeout "$limit" "$out/$name" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.1f", e - s }')

    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
    if [ -n "$summary" ]; then
      states=$(echo "$summary" | awk '{ print $1 }')
      rules=$(echo "$summary" | awk '{ print $3 }')
    fi

    if [ "$status" -eq 124 ]; then
      verdict=TIMEOUT
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict=PASS
    else
      verdict=FAIL
    fi
  fi

  printf '%-18s %-12s %10s %11s %8s\n' "$name" "$verdict" "$states" "$rules" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ -f "$log" ]; then
      grep -E -m 3 'Assertion failed|invariant .* failed|violated|not hit|undefined|: error:' "$log" \
        | sed 's/^[[:space:]]*/    /'
      echo "    log: $log"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
