#!/bin/bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

# Every step runs even when an earlier one fails, and the run ends with one
# closing line. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
log_dir=$root/build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=""

listed=0

# A project check that fails while its key stands in signoff/pending is a
# listed miss. A listed check that passes must lose its row.
pending_row() {
  grep -q -E "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "---- $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    if pending_row "$name"; then
      failed=$((failed + 1))
      failed_steps="$failed_steps $name"
      echo "FAIL  $name passes but still stands in signoff/pending"
    else
      passed=$((passed + 1))
      echo "PASS  $name ($((SECONDS - started)) s)"
    fi
  elif pending_row "$name"; then
    listed=$((listed + 1))
    echo "MISS  $name, listed in signoff/pending ($((SECONDS - started)) s), last lines:"
    tail -n 8 "$log_dir/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# expects a command to fail, for the checks that are seen to fail on bad input
fails() {
  ! "$@"
}

# expects a failed check, status 1, from a test that gives status 2 when it
# cannot run, so that a bad-input run that could not start is not counted
fails_check() {
  "$@"
  [ $? -eq 1 ]
}

signoff_verdict() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -q -E "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# ----------------------------------------------------------------------------
# Reference model and memory model
# ----------------------------------------------------------------------------

step model_check      python3 model/check_model.py
step model_self_test  python3 model/check_model.py --self-test
step memory_model     tests/memory_model/run.sh
step memory_model_kit fails tests/memory_model/run.sh --kit

# ----------------------------------------------------------------------------
# Sign-off: lock, design and bench at both levels
# ----------------------------------------------------------------------------

step engine_bench signoff_verdict "$log_dir/engine_bench.signoff" \
  run signoff/mrg_engine.toml --only lock,design,bench,coverage --out build/ci/signoff_engine_bench
step top_bench signoff_verdict "$log_dir/top_bench.signoff" \
  run signoff/tolima_mrg.toml --only lock,design,bench,coverage --out build/ci/signoff_top_bench
step engine_mutants signoff_verdict "$log_dir/engine_mutants.signoff" \
  run signoff/mrg_engine.toml --only mutants --out build/ci/signoff_engine_mutants
step top_mutants signoff_verdict "$log_dir/top_mutants.signoff" \
  run signoff/tolima_mrg.toml --only mutants --out build/ci/signoff_top_mutants

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

step latency           tests/latency/run.sh --build build/ci/latency
step latency_tie_first tests/latency/run.sh --build build/ci/latency_tie_first --tie-first
step latency_tie_upper tests/latency/run.sh --build build/ci/latency_tie_upper --tie-upper
step latency_equal     tests/latency/run.sh --build build/ci/latency_equal --equal
step latency_one_equal tests/latency/run.sh --build build/ci/latency_one_equal --one-equal
step latency_bad       fails tests/latency/run.sh --build build/ci/latency_bad --limit 8

# ----------------------------------------------------------------------------
# Engine at four lanes
# ----------------------------------------------------------------------------

step lanes4           tests/lanes4/run.sh --build build/ci/lanes4
step lanes4_bad       fails tests/lanes4/run.sh --build build/ci/lanes4_bad --lanes 2

# ----------------------------------------------------------------------------
# Resets at RTL
# ----------------------------------------------------------------------------

step unused_elements          tests/unused_elements/run.sh --build build/ci/unused_elements
step unused_elements_revert   fails_check tests/unused_elements/run.sh --build build/ci/unused_elements_revert --revert
step unused_elements_no_reset fails_check tests/unused_elements/run.sh --build build/ci/unused_elements_no_reset --no-reset
step config_cdc               tests/config_cdc/run.sh --build build/ci/config_cdc
step config_cdc_revert        fails_check tests/config_cdc/run.sh --build build/ci/config_cdc_revert --revert
step config_cdc_short         fails_check tests/config_cdc/run.sh --build build/ci/config_cdc_short --offsets 8

# ----------------------------------------------------------------------------
# Flow through global placement of the partition, and the top's synthesis
# ----------------------------------------------------------------------------

step platform         make platform
step withdrawn_kit    fails scripts/check_withdrawn.sh "$FLOW_HOME/platforms/asap7"
step engine_gpl       make engine-gpl
step engine_floorplan make engine-check-floorplan
step engine_floorplan_faults tests/floorplan/run.sh --build build/ci/floorplan_faults
step engine_utilization env LEVEL=mrg_engine DATABASE=build/mrg_engine/results/asap7/mrg_engine/base/2_floorplan.odb \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_utilization.tcl
step engine_utilization_bad fails env LEVEL=mrg_engine TARGET=40 \
  DATABASE=build/mrg_engine/results/asap7/mrg_engine/base/2_floorplan.odb \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_utilization.tcl
step engine_early     signoff_verdict "$log_dir/engine_early.signoff" \
  run signoff/mrg_engine.toml --early build/mrg_engine/results/asap7/mrg_engine/base/3_3_place_gp.odb
step top_synth        make top-synth ENGINE_VIEW_STAGE=place
step top_early        signoff_verdict "$log_dir/top_early.signoff" \
  run signoff/tolima_mrg.toml -D engine=base --early build/tolima_mrg/results/asap7/tolima_mrg/base/1_2_yosys.v
step withdrawn        scripts/check_withdrawn.sh build/platform build/mrg_engine build/tolima_mrg

echo
[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "listed misses: $listed (signoff/pending)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
