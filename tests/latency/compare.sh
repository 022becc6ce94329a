#!/bin/bash
# ============================================================================
# compare.sh : output beats of the engine against an earlier commit
# ============================================================================

set -u

base=905f7e1
runs=32
build=""

# Options
while [ $# -gt 0 ]; do
  case "$1" in
    --base)  base="$2"; shift 2 ;;
    --runs)  runs="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *)       echo "usage: tests/latency/compare.sh [--base COMMIT] [--runs N] [--build DIR]"; exit 2 ;;
  esac
done
case "$runs" in
  ''|*[!0-9]*) echo "--runs takes a whole number"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
if [ -z "$build" ]; then
  build=$(mktemp -d)
  trap 'rm -rf "$build"' EXIT
fi
mkdir -p "$build"

# Sources of the earlier commit
rm -rf "$build/base_src"
mkdir -p "$build/base_src"
if ! git archive "$base" rtl tb/models | tar -x -C "$build/base_src"; then
  echo "no commit $base"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build both
build_one() {
  local name=$1
  local source=$2
  verilator --binary --timing -j 2 -Wno-fatal \
    --top-module mrg_engine_compare_tb \
    tests/latency/mrg_engine_compare_tb.sv "$source"/rtl/*.sv "$source"/tb/models/*.v \
    -Mdir "$build/$name" -o compare_tb > "$build/$name.log" 2>&1
}
for name in base checkout; do
  source=$root
  [ "$name" = base ] && source=$build/base_src
  if ! build_one "$name" "$source"; then
    tail -n 20 "$build/$name.log"
    echo "build of $name failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run and compare, one seed at a time for each build
passed=0
failed=0
for seed in $(seq 1 "$runs"); do
  "$build/base/compare_tb" +seed="$seed" +log="$build/base_$seed.beats" > "$build/base_$seed.log" 2>&1 &
  "$build/checkout/compare_tb" +seed="$seed" +log="$build/checkout_$seed.beats" > "$build/checkout_$seed.log" 2>&1
  wait
  jobs=$(grep -c '^job' "$build/checkout_$seed.beats")
  beats=$(grep -vc '^job' "$build/checkout_$seed.beats")
  if ! grep -q '^COMPARE DONE' "$build/base_$seed.log" || ! grep -q '^COMPARE DONE' "$build/checkout_$seed.log"; then
    echo "seed $seed: run did not finish"
    failed=$((failed + 1))
  elif cmp -s "$build/base_$seed.beats" "$build/checkout_$seed.beats"; then
    echo "seed $seed: $jobs jobs, $beats beats, same as $base"
    passed=$((passed + 1))
  else
    echo "seed $seed: beats differ from $base, first at line $(cmp "$build/base_$seed.beats" "$build/checkout_$seed.beats" | awk '{print $NF}')"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
