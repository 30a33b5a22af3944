#!/bin/bash
# Runs each CI step as a make target, keeps going after a failure, and ends with one count line.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok     $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED $name ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# FUNCTION
step function-tile make signoff-function-tile
step function-engine make signoff-function-engine

# TILE LAYOUT
step synth-tile make synth-tile
step place-tile make place-tile
step early-tile make early-tile
step floorplan-check-tile make check-floorplan-tile
step route-tile make route-tile
step route-check-tile make check-route-tile
step equiv-tile make equiv-tile

# TOP LAYOUT
step synth-engine make synth-engine
step early-engine make early-engine
step place-engine make place-engine
step floorplan-check-engine make check-floorplan-engine
step route-engine make route-engine
step route-check-engine make check-route-engine
step equiv-engine make equiv-engine

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
