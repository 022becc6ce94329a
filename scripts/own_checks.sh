#!/bin/bash
# ============================================================================
# own_checks.sh : project checks of the targets that sign-off does not judge
# ============================================================================

# Runs on the final databases of both levels. Every check runs even when an
# earlier one fails, and a check that cannot run counts as failed. A failing
# check whose key stands in signoff/pending is a listed miss.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
log_dir=$root/build/own_checks
rm -rf "$log_dir"
mkdir -p "$log_dir"

# ENGINE_VARIANT=eco takes the partition after its timing ECO
engine=build/mrg_engine/results/asap7/mrg_engine/${ENGINE_VARIANT:-base}
export ENGINE_NETLIST=$root/$engine/6_final.v
export ENGINE_SPEF=$root/$engine/6_final.spef
# TOP_VARIANT=name takes a trial variant of the top
top=build/tolima_mrg/results/asap7/tolima_mrg/${TOP_VARIANT:-base}
export TOP_NETLIST=$root/$top/6_final.v
export TOP_SPEF=$root/$top/6_final.spef
# TOP_PLACE_VARIANT=name reads the top's placement from another variant: an
# ECO variant keeps the placement of the routed top that it starts from.
top_place=build/tolima_mrg/results/asap7/tolima_mrg/${TOP_PLACE_VARIANT:-${TOP_VARIANT:-base}}

passed=0
failed=0
listed=0
failed_steps=""

pending_row() {
  grep -q -E "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local started=$SECONDS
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
    echo "MISS  $name, listed in signoff/pending, last lines:"
    tail -n 6 "$log_dir/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name, last lines of build/own_checks/$name.log:"
    tail -n 12 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

openroad_script="openroad -no_init -no_splash -threads 1 -exit"

# ----------------------------------------------------------------------------
# Cells, floorplan and pins
# ----------------------------------------------------------------------------

step vt_share_engine    env DATABASE=$engine/6_final.odb LIMIT=25 $openroad_script scripts/check_vt_share.tcl
step vt_share_top       env DATABASE=$top/6_final.odb LIMIT=25 $openroad_script scripts/check_vt_share.tcl
# The ECO keeps the flow's floorplan, so starting utilization reads the base variant.
step utilization_engine env LEVEL=mrg_engine DATABASE=build/mrg_engine/results/asap7/mrg_engine/base/2_floorplan.odb $openroad_script scripts/check_utilization.tcl
step utilization_top    env LEVEL=tolima_mrg DATABASE=$top_place/3_3_place_gp.odb $openroad_script scripts/check_utilization.tcl
step floorplan_engine   env LEVEL=mrg_engine DATABASE=$engine/6_final.odb \
  MAX_ROUTING_LAYER=$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/mrg_engine/floorplan.mk) \
  $openroad_script scripts/check_floorplan.tcl
step floorplan_top      env LEVEL=tolima_mrg DATABASE=$top/6_final.odb \
  MAX_ROUTING_LAYER=$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/tolima_mrg/config.mk) \
  $openroad_script scripts/check_floorplan.tcl
step channels           env DATABASE="$engine/6_final.odb $top/6_final.odb" $openroad_script scripts/check_channels.tcl
step pins_engine        env DATABASE=$engine/6_final.odb $openroad_script scripts/check_pins.tcl
step pins_top           env DATABASE=$top/6_final.odb $openroad_script scripts/check_pins.tcl
step notches_engine     ${PYTHON_EXE:-python3} scripts/check_notches.py --gds $engine/6_final.gds --lef $engine/mrg_engine.lef

# ----------------------------------------------------------------------------
# Flat clock tree and timing over all five levels
# ----------------------------------------------------------------------------

step clock_tree         sta -no_init -threads 1 -exit scripts/check_clock_tree.tcl
step flat_timing_slow   env REPORT_DIR=$log_dir/flat_sta scripts/flat_sta.sh slow
step flat_timing_fast   env REPORT_DIR=$log_dir/flat_sta scripts/flat_sta.sh fast

# ----------------------------------------------------------------------------
# Function at the gates, latency and the withdrawn memory
# ----------------------------------------------------------------------------

step scan_shift         tests/scan/run.sh --level both --engine-netlist $engine/6_final.v
step reset_x            tests/reset_x/run.sh --engine-netlist $engine/6_final.v
step latency            tests/latency/run.sh --build $log_dir/latency
step latency_tie_first  tests/latency/run.sh --build $log_dir/latency_tie_first --tie-first
step latency_tie_upper  tests/latency/run.sh --build $log_dir/latency_tie_upper --tie-upper
step latency_equal      tests/latency/run.sh --build $log_dir/latency_equal --equal
step latency_one_equal  tests/latency/run.sh --build $log_dir/latency_one_equal --one-equal
step withdrawn          scripts/check_withdrawn.sh build/platform build/mrg_engine build/tolima_mrg

echo
[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "listed misses: $listed (signoff/pending)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
