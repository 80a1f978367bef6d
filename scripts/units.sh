#!/usr/bin/env bash
# ============================================================================
# units.sh : unit benches in two-state simulation
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/kex_engine}/units
threads=${SIM_THREADS:-2}
mkdir -p "$build"

passed=0
failed=0

# Units with register clock gates take the bench's model of the gate cell
gate_model=${BUILD_DIR:-build/kex_engine}/bench/cell_models.sv
make --no-print-directory "$gate_model" > /dev/null || exit 1
gates="$gate_model rtl/clock_gate.sv"

# unit NAME TOP 'PLUSARGS' FILE... builds one bench and runs it once.
unit() {
  local name=$1 top=$2 plusargs=$3
  shift 3
  local log=$build/$name.log
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" --Mdir "$build/$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: the bench does not build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  # shellcheck disable=SC2086
  timeout 600 "$build/$name/$top" $plusargs > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q -E 'BENCH PASS|: PASS$|[1-9][0-9]* passed, 0 failed' "$log" \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Field lane
# shellcheck disable=SC2086
unit field_multiplier field_multiplier_tb '' \
  $gates rtl/field_multiplier.sv tb/unit/field_multiplier_tb.sv
# shellcheck disable=SC2086
unit field_lane field_lane_tb '+jobs=2 +concurrent=2' \
  $gates -f tb/unit/field_lane_files.f

# A lone job has no other context to hide its own result latency, so only
# this run sees a dependence limit set one too high.
# shellcheck disable=SC2086
unit field_lane_single field_lane_tb '+jobs=1 +concurrent=1' \
  $gates -f tb/unit/field_lane_files.f

# Hash unit
# shellcheck disable=SC2086
unit sha512_round sha512_round_tb '' \
  $gates rtl/sha512_round.sv tb/unit/sha512_round_tb.sv
# shellcheck disable=SC2086
unit hash_unit hash_unit_tb '+seed=1' \
  $gates rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeram7_64x256.sv rtl/sram_256x64.sv rtl/sram_64x256.sv \
  rtl/sha512_round.sv rtl/hkdf_ctrl.sv rtl/hash_unit.sv tb/unit/hash_unit_tb.sv

# Register interface
unit ahb_bridge ahb_bridge_tb '' \
  rtl/sync_flop.sv rtl/reset_sync.sv rtl/ahb_bridge.sv rtl/register_file.sv tb/unit/ahb_bridge_tb.sv

# Nonce filter
unit nonce_filter nonce_filter_tb '' \
  rtl/macro_models/fakeram_256x64.sv rtl/sram_256x64.sv rtl/nonce_filter.sv tb/unit/nonce_filter_tb.sv
unit nonce_filter_smoke nonce_filter_smoke_tb '' \
  rtl/macro_models/fakeram_256x64.sv rtl/sram_256x64.sv rtl/nonce_filter.sv tb/unit/nonce_filter_smoke_tb.sv

# Control
unit stream_rx control_stream_rx_tb '' \
  rtl/stream_rx.sv tb/unit/control_stream_rx_tb.sv
unit stream_tx control_stream_tx_tb '' \
  rtl/stream_tx.sv tb/unit/control_stream_tx_tb.sv
unit entropy_fifo control_entropy_fifo_tb '' \
  rtl/entropy_fifo.sv tb/unit/control_entropy_fifo_tb.sv
unit install_stage control_install_stage_tb '' \
  rtl/macro_models/fakeram7_128x64.sv rtl/sram_128x64.sv rtl/install_stage.sv tb/unit/control_install_stage_tb.sv
# shellcheck disable=SC2086
unit session_scheduler control_session_scheduler_tb '' \
  $gates rtl/priority_encoder.sv rtl/session_scheduler.sv tb/unit/control_session_scheduler_tb.sv

# Top level: slots taken again once their sessions have ended
rtl_files=$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
# shellcheck disable=SC2086
unit slot_release slot_release_tb '' \
  "$gate_model" rtl/macro_models/*.sv $rtl_files tb/bench_host.sv tb/slot_release_tb.sv

# Top-level bench at two lanes, where the lane choice shows. The workload
# run must report the lane count asked for, or the override did not act.
lanes=2
log=$build/bench_lanes$lanes.log
if make --no-print-directory bench BENCH_LANES=$lanes SIM_THREADS="$threads" > "$log" 2>&1 \
   && grep -q -x "FIGURE lanes $lanes" "${BUILD_DIR:-build/kex_engine}/bench_lanes$lanes/test=workload.log" 2> /dev/null; then
  echo "pass bench_lanes$lanes"
  passed=$((passed + 1))
else
  echo "FAIL bench_lanes$lanes, see $log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
