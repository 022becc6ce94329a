#!/bin/bash
# ============================================================================
# run.sh : build and judge the engine latency test
# ============================================================================

set -u

limit=16
build=""
plusargs=""

# Options
while [ $# -gt 0 ]; do
  case "$1" in
    --limit)     limit="$2"; shift 2 ;;
    --build)     build="$2"; shift 2 ;;
    --tie-first) plusargs="+tie_first"; shift ;;
    --tie-upper) plusargs="+tie_upper"; shift ;;
    --equal)     plusargs="+equal_keys"; shift ;;
    --one-equal) plusargs="+one_equal"; shift ;;
    *)           echo "usage: tests/latency/run.sh [--limit CYCLES] [--build DIR] [--tie-first | --tie-upper | --equal | --one-equal]"; exit 2 ;;
  esac
done
case "$limit" in
  ''|*[!0-9]*) echo "--limit takes a whole number of cycles"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
if [ -z "$build" ]; then
  build=$(mktemp -d)
  trap 'rm -rf "$build"' EXIT
fi
mkdir -p "$build"

# Build
if ! verilator --binary --timing -j 2 -Wno-fatal \
       --top-module mrg_engine_latency_tb \
       tests/latency/mrg_engine_latency_tb.sv rtl/*.sv tb/models/*.v \
       -Mdir "$build" -o latency_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run
"$build/latency_tb" $plusargs > "$build/run.log" 2>&1
status=$?
grep -E '^(LATENCY|RATE)' "$build/run.log"

# Judge
passed=0
failed=0
if [ $status -ne 0 ] || grep -q '^LATENCY ERROR' "$build/run.log" || ! grep -q '^LATENCY DONE' "$build/run.log"; then
  echo "bench did not finish cleanly (exit status $status)"
  failed=$((failed + 1))
fi
for name in idle_k1 idle_k2 idle_k3 idle_k4 sustained_k1 sustained_k2 sustained_k3 sustained_k4; do
  value=$(awk -v name="$name" '$1 == "LATENCY" && $2 == name { print $3 }' "$build/run.log")
  case "$value" in
    ''|*[!0-9]*)
      echo "$name: no figure"
      failed=$((failed + 1))
      ;;
    *)
      if [ "$value" -le "$limit" ]; then
        echo "$name: $value cycles, within $limit"
        passed=$((passed + 1))
      else
        echo "$name: $value cycles, above $limit"
        failed=$((failed + 1))
      fi
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
