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
step bench make bench
step reset-x make reset-x

# TILE
step layout-tile make layout-tile
step early-tile make early-tile
step floorplan-tile make check-floorplan-tile
step layout-check-tile make check-layout-tile-route
step scan-tile make scan-tile
step equiv-tile make equiv-tile

# TOP
# The top from placement through its detailed route and final stage (GDS), with the layout checks at
# placement, global route and the routed layout. Its whole sign-off is make signoff, outside CI.
step place-engine make place-engine
step early-engine make early-engine
step floorplan-engine make check-floorplan-engine
step layout-check-engine make check-layout-engine-place
step groute-engine make groute-engine
step groute-check-engine make check-layout-engine-groute
step final-engine make final-engine
step route-check-engine make check-layout-engine-route
step scan-engine make scan-engine
step equiv-engine make equiv-engine

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
