#!/bin/bash
# ============================================================================
# run.sh : floorplan check against planted faults
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

level=mrg_engine
database=build/mrg_engine/results/asap7/mrg_engine/base/3_3_place_gp.odb
routing_layer=M6
build=build/floorplan_faults
faults="move_memory mirror_memory loose_chain pin_m8"

usage() {
  echo "usage: tests/floorplan/run.sh [--level NAME] [--database FILE] [--routing-layer LAYER]"
  echo "                              [--build DIR] [--faults 'NAME ...']"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level)         level="${2:-}"; shift 2 ;;
    --database)      database="${2:-}"; shift 2 ;;
    --routing-layer) routing_layer="${2:-}"; shift 2 ;;
    --build)         build="${2:-}"; shift 2 ;;
    --faults)        faults="${2:-}"; shift 2 ;;
    *)               usage; exit 2 ;;
  esac
done

cannot_run() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v openroad > /dev/null || cannot_run "openroad not found"
[ -s "$database" ] || cannot_run "missing or empty: $database"
mkdir -p "$build" || cannot_run "no build folder $build"

openroad_script="timeout 300 openroad -no_init -no_splash -threads 1 -exit"

# ============================================================================
# Expected item of each fault
# ============================================================================

expected_item() {
  case "$1" in
    move_memory)   echo macro_orientation ;;
    mirror_memory) echo macro_orientation ;;
    loose_chain)   echo scan_chains ;;
    pin_m8)        echo routing_layers ;;
    *)             echo "" ;;
  esac
}

# ============================================================================
# Plant and check
# ============================================================================

passed=0
failed=0
for fault in $faults; do
  item=$(expected_item "$fault")
  [ -n "$item" ] || cannot_run "unknown fault $fault"
  planted=$build/$fault.odb
  rm -f "$planted"
  if ! env DATABASE="$database" OUTPUT="$planted" FAULT="$fault" \
         $openroad_script tests/floorplan/plant_fault.tcl > "$build/$fault.plant.log" 2>&1 \
       || [ ! -s "$planted" ]; then
    tail -n 5 "$build/$fault.plant.log"
    cannot_run "fault $fault could not be planted"
  fi
  env LEVEL="$level" DATABASE="$planted" MAX_ROUTING_LAYER="$routing_layer" \
    $openroad_script scripts/check_floorplan.tcl > "$build/$fault.check.log" 2>&1
  status=$?
  planted_line=$(grep '^PLANT ' "$build/$fault.plant.log" | head -n 1 | sed 's/^PLANT //')
  if [ $status -ne 0 ] && grep -q "^FAIL $item: " "$build/$fault.check.log"; then
    passed=$((passed + 1))
    echo "caught  $fault ($planted_line): $(grep "^FAIL $item: " "$build/$fault.check.log")"
  else
    failed=$((failed + 1))
    echo "MISSED  $fault ($planted_line): check status $status, no FAIL $item line"
  fi
  rm -f "$planted"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
