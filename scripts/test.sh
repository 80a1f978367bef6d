#!/usr/bin/env bash
# ============================================================================
# test.sh : sign-off checks on the sources and the flow at full size
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export BUILD_DIR=${BUILD_DIR:-build/kex_engine}
export TMPDIR=/tmp
CI_DIR=$BUILD_DIR/ci
mkdir -p "$CI_DIR"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

passed=0
failed=0
skipped=0

# verdict NAME STATUS prints and counts the result of a step.
verdict() {
  if [ "$2" -eq 0 ]; then
    echo "pass $1"
    passed=$((passed + 1))
    return 0
  fi
  tail -n 40 "$CI_DIR/$1.log"
  echo "FAIL $1, see $CI_DIR/$1.log"
  failed=$((failed + 1))
  return 1
}

# step NAME COMMAND... runs the command with its output in the step's log.
step() {
  local name=$1
  shift
  echo "---- $name"
  "$@" > "$CI_DIR/$name.log" 2>&1
  verdict "$name" $?
}

# skip NAME REASON records a step that did not run.
skip() {
  echo "---- $1"
  echo "skip $1: $2"
  skipped=$((skipped + 1))
}

# Sign-off checks on the sources, beside the flow, coverage among them since
# the RTL freeze
(
  signoff run signoff/kex_engine.toml --only lock,design,bench,coverage,mutants > "$CI_DIR/signoff_sources.log" 2>&1
  echo $? > "$CI_DIR/signoff_sources.status"
) &
sources_job=$!

# Unit benches, beside the flow as well
(
  bash scripts/units.sh > "$CI_DIR/units.log" 2>&1
  echo $? > "$CI_DIR/units.status"
) &
units_job=$!

# The flow at full size, as far as its stage scripts exist
flow_ok=1
step synth make synth || flow_ok=0
for stage in floorplan place cts route eco finish; do
  if [ $flow_ok -eq 0 ]; then
    skip "$stage" "an earlier stage failed"
  elif [ ! -f "flow/$stage.tcl" ]; then
    skip "$stage" "flow/$stage.tcl does not exist yet"
    flow_ok=0
  else
    step "$stage" make "$stage" || flow_ok=0
  fi
done

# Router DRC and slack against signoff/pending
if [ -f "$BUILD_DIR/5_eco.odb" ]; then
  step route_results make route_results
else
  skip route_results "the design was not routed"
fi

# The synthesized netlist against the RTL
if [ -f "$BUILD_DIR/1_synth.v" ]; then
  step equiv make equiv
else
  skip equiv "no netlist was built"
fi

# The final netlist against the RTL
if [ -f "$BUILD_DIR/6_final.odb" ]; then
  step equiv_final make equiv-final
else
  skip equiv_final "the design was not finished"
fi

# Constraints and taps on the placed design, else on the netlist
if [ -f "$BUILD_DIR/3_place.def" ]; then
  step early signoff run signoff/kex_engine.toml --early "$BUILD_DIR/3_place.def"
elif [ -f "$BUILD_DIR/1_synth.v" ]; then
  step early signoff run signoff/kex_engine.toml --early "$BUILD_DIR/1_synth.v"
else
  skip early "neither a placed design nor a netlist was built"
fi

# Floorplan and scan targets on the placed design
floorplan_check=$(ls scripts/check_floorplan.* 2> /dev/null | head -n 1)
if [ -z "$floorplan_check" ]; then
  skip check_floorplan "scripts/check_floorplan.* does not exist yet"
elif [ ! -f "$BUILD_DIR/3_place.odb" ]; then
  skip check_floorplan "the design was not placed"
else
  step check_floorplan make check-floorplan
fi
if [ -f "$BUILD_DIR/6_final.odb" ]; then
  step check_final make check-final
else
  skip check_final "the design was not finished"
fi

# IR feed points of the sign-off configuration against the power grid's bumps
if [ -f "$BUILD_DIR/bumps.csv" ]; then
  step check_bumps make check-bumps
else
  skip check_bumps "the power grid was not built"
fi

# Reset from an unknown state, on the RTL
step check_reset make check-reset

# Scan flush through every chain of the final netlist
if [ -f "$BUILD_DIR/6_final.odb" ]; then
  step check_scan make check-scan
else
  skip check_scan "the design was not finished"
fi

echo "---- units"
wait $units_job
verdict units "$(cat "$CI_DIR/units.status" 2> /dev/null || echo 1)"

echo "---- signoff_sources"
wait $sources_job
verdict signoff_sources "$(cat "$CI_DIR/signoff_sources.status" 2> /dev/null || echo 1)"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
