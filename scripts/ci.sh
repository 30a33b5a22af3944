#!/bin/bash
# Runs each CI step as a make target, keeps going after a failure, and ends with one count line.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
result_dir=$log_dir/results
mkdir -p "$log_dir"
rm -rf "$result_dir"
mkdir -p "$result_dir"
start_all=$SECONDS

# LAYOUT STAGES
# The stage targets are the ones whose recipe checks a stamp. Every check step names them with -o, so that
# no check reruns a stage: two make calls that test one stage's stamp at once can both decide to run it.
stages=$(make --no-print-directory -pq ci-no-target 2> /dev/null |
  awk '/^[^#\t ][^:=]*:([^=]|$)/ { target = $1; sub(/:.*/, "", target) } /^\t.*stage_begin/ { print target }' |
  grep -v '\$' | sort -u)
if [ -z "$stages" ]; then
  echo "FAILED ci: no layout stage target found in the make database"
  echo "0 passed, 1 failed"
  exit 1
fi
built=()
for stage in $stages; do
  built+=(-o "$stage")
done

# STEPS
# Each step leaves its verdict in result_dir, written whole by a rename, since the other lane reads it.
record() {
  echo "$2" > "$result_dir/.$1" && mv "$result_dir/.$1" "$result_dir/$1"
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    record "$name" "ok $((SECONDS - start))"
    echo "ok     $name ($((SECONDS - start)) s)"
  else
    record "$name" "FAILED $((SECONDS - start))"
    echo "FAILED $name ($((SECONDS - start)) s)"
    return 1
  fi
}

check() {
  local name=$1
  shift
  step "$name" make --no-print-directory "${built[@]}" "$@"
}

not_run() {
  local name=$1
  shift
  echo "not run: $*" > "$log_dir/$name.log"
  record "$name" "FAILED 0"
  echo "FAILED $name (not run: $*)"
}

# Waits for a step of the layout lane, and fails unless it passed.
await() {
  while [ ! -f "$result_dir/$1" ] && kill -0 "$layout_lane" 2> /dev/null; do
    sleep 5
  done
  [ -f "$result_dir/$1" ] && [ "$(cut -d ' ' -f 1 "$result_dir/$1")" = ok ]
}

# LAYOUT LANE
# Both levels through the top's detailed route and final stage, one stage target after another. The tile
# runs on 8 threads and the top on 6, which leaves the other cores to the check lane.
layout() {
  local failed=""
  for name in layout-tile place-engine groute-engine final-engine; do
    if [ -n "$failed" ]; then
      not_run "$name" "$failed failed"
    else
      step "$name" make --no-print-directory "$name" || failed=$name
    fi
  done
}

# CHECK LANE
# The function checks go first, while the tile is laid out. Sign-off runs one at a time, and each check
# waits for the layout step whose results it reads.
checks() {
  check function-tile signoff-function-tile
  check function-engine signoff-function-engine
  check bench bench
  check reset-x reset-x

  if await layout-tile; then
    check early-tile early-tile
    check floorplan-tile check-floorplan-tile
    check layout-check-tile check-layout-tile-route
    check scan-tile scan-tile
    check equiv-tile equiv-tile
  else
    for name in early-tile floorplan-tile layout-check-tile scan-tile equiv-tile; do
      not_run "$name" "layout-tile failed"
    done
  fi

  if await place-engine; then
    check early-engine early-engine
    check layout-check-engine check-layout-engine-place
  else
    for name in early-engine layout-check-engine; do
      not_run "$name" "place-engine failed"
    done
  fi

  if await groute-engine; then
    check groute-check-engine check-layout-engine-groute
  else
    not_run groute-check-engine "groute-engine failed"
  fi

  # The routed checks end CI, so the equivalence runs beside the layout check.
  # From release 1.4 the top's floorplan and scan checks read its final layout, the change on the frozen base.
  if await final-engine; then
    check equiv-engine equiv-engine &
    check route-check-engine check-layout-engine-route
    check floorplan-engine check-floorplan-engine
    check scan-engine scan-engine
    wait $!
  else
    for name in route-check-engine equiv-engine floorplan-engine scan-engine; do
      not_run "$name" "final-engine failed"
    done
  fi
}

layout &
layout_lane=$!
checks
wait "$layout_lane"

# COUNT
# A step of the plan that left no verdict counts as failed.
plan=(function-tile function-engine bench reset-x layout-tile early-tile floorplan-tile layout-check-tile
  scan-tile equiv-tile place-engine early-engine floorplan-engine layout-check-engine scan-engine
  groute-engine groute-check-engine final-engine route-check-engine equiv-engine)
passed=0
failed=0
failures=()
for name in "${plan[@]}"; do
  if [ -f "$result_dir/$name" ] && [ "$(cut -d ' ' -f 1 "$result_dir/$name")" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name"
    tail -25 "$log_dir/$name.log" 2> /dev/null | sed 's/^/    /'
  fi
done
for path in "$result_dir"/*; do
  name=$(basename "$path")
  if [[ " ${plan[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name is not in the plan"
  fi
done
echo "ci: $((SECONDS - start_all)) s in all"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
