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
stages=$({ make --no-print-directory -pq ci-no-target; make --no-print-directory GRADE=_g145 -pq ci-no-target; } 2> /dev/null |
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

# A check of the 1.45 GHz grade: the same targets with GRADE=_g145.
check_grade() {
  local name=$1
  shift
  step "$name" make --no-print-directory GRADE=_g145 "${built[@]}" "$@"
}

not_run() {
  local name=$1
  shift
  echo "not run: $*" > "$log_dir/$name.log"
  record "$name" "FAILED 0"
  echo "FAILED $name (not run: $*)"
}

# Waits for a step of a layout lane, and fails unless it passed.
await() {
  while [ ! -f "$result_dir/$1" ] && { kill -0 "$layout_lane" || kill -0 "$grade_lane"; } 2> /dev/null; do
    sleep 5
  done
  [ -f "$result_dir/$1" ] && [ "$(cut -d ' ' -f 1 "$result_dir/$1")" = ok ]
}

# steps one after another, each only if the one before passed: make arguments before each step name
lane() {
  local failed=""
  while [ $# -gt 0 ]; do
    local name=$1 target=$2
    shift 2
    if [ -n "$failed" ]; then
      not_run "$name" "$failed failed"
    else
      step "$name" make --no-print-directory $target || failed=$name
    fi
  done
}

# LAYOUT LANES
# CI builds what ships: each part laid out whole from the RTL, the 1.35 GHz part in one lane and the 1.45
# GHz grade in another. Tiles run on 8 threads and tops on 6.
layout() {
  lane layout-tile layout-tile layout-engine layout-engine
}

layout_grade() {
  lane layout-tile_g145 "GRADE=_g145 layout-tile" layout-engine_g145 "GRADE=_g145 layout-engine"
}

# CHECK LANE
# The function checks go first, while the tiles are laid out. Sign-off runs one at a time, and each check
# waits for the layout step whose results it reads. The grade has the RTL and bench of the 1.35 GHz part,
# so its function check reads the lock and its design description alone.
checks() {
  check function-tile signoff-function-tile
  check function-engine signoff-function-engine
  check function-grade signoff-function-tile_g145 signoff-function-engine_g145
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

  if await layout-tile_g145; then
    check_grade early-tile_g145 early-tile
    check_grade floorplan-tile_g145 check-floorplan-tile
    check_grade layout-check-tile_g145 check-layout-tile-route
    check_grade scan-tile_g145 scan-tile
    check_grade equiv-tile_g145 equiv-tile
  else
    for name in early-tile_g145 floorplan-tile_g145 layout-check-tile_g145 scan-tile_g145 equiv-tile_g145; do
      not_run "$name" "layout-tile_g145 failed"
    done
  fi

  if await layout-engine_g145; then
    check_grade equiv-engine_g145 equiv-engine &
    check_grade route-check-engine_g145 check-layout-engine-route
    check_grade early-engine_g145 early-engine
    check_grade floorplan-engine_g145 check-floorplan-engine
    check_grade scan-engine_g145 scan-engine
    wait $!
  else
    for name in equiv-engine_g145 route-check-engine_g145 early-engine_g145 floorplan-engine_g145 scan-engine_g145; do
      not_run "$name" "layout-engine_g145 failed"
    done
  fi

  # The routed checks end CI, so the equivalence runs beside the layout check. The top's floorplan and scan
  # checks read its final layout, sign-off's early run its placement.
  if await layout-engine; then
    check equiv-engine equiv-engine &
    check route-check-engine check-layout-engine-route
    check early-engine early-engine
    check floorplan-engine check-floorplan-engine
    check scan-engine scan-engine
    wait $!
  else
    for name in route-check-engine equiv-engine early-engine floorplan-engine scan-engine; do
      not_run "$name" "layout-engine failed"
    done
  fi
}

layout &
layout_lane=$!
layout_grade &
grade_lane=$!
checks
wait "$layout_lane" "$grade_lane"

# COUNT
# A step of the plan that left no verdict counts as failed.
plan=(function-tile function-engine function-grade bench reset-x layout-tile early-tile floorplan-tile
  layout-check-tile scan-tile equiv-tile layout-engine route-check-engine equiv-engine early-engine
  floorplan-engine scan-engine layout-tile_g145 early-tile_g145 floorplan-tile_g145 layout-check-tile_g145 scan-tile_g145
  equiv-tile_g145 layout-engine_g145 equiv-engine_g145 route-check-engine_g145 early-engine_g145
  floorplan-engine_g145 scan-engine_g145)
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
