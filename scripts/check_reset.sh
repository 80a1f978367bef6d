#!/usr/bin/env bash
# ============================================================================
# check_reset.sh : four-state reset check of the RTL
# ============================================================================

# Files given as arguments stand in for the RTL files of the same name.

set -u
units=()
for file in "$@"; do
  units+=("$(realpath -m "$file")")
done
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL check_reset: $1"
  exit 1
}

for name in RESET_DIR RESET_SIM_COMMAND; do
  [ -n "${!name:-}" ] || fail "$name is not set, so the check runs only through make check-reset"
done
for file in "${units[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done

mkdir -p "$RESET_DIR"
rm -f "$RESET_DIR/files.f" "$RESET_DIR/run.log"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The clock gate cell gets a plain latch model.
printf '%s\n' \
  'module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
  '  logic pass;' \
  '  always_latch if (!CLK) pass = ENA | SE;' \
  '  assign GCLK = CLK & pass;' \
  'endmodule' > "$RESET_DIR/cell_models.sv"

{
  echo "$RESET_DIR/cell_models.sv"
  ls rtl/macro_models/*.sv
  for source in $(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f); do
    for file in "${units[@]}"; do
      if [ "$(basename "$file")" = "$(basename "$source")" ]; then
        echo "$source is replaced by $file" >&2
        source=$file
      fi
    done
    echo "$source"
  done
  echo tb/bench_host.sv
  echo tb/reset_xprop_tb.sv
} > "$RESET_DIR/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout 300 bash -c "$RESET_SIM_COMMAND" > "$RESET_DIR/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The testbench's own reports, then the design's assertions
grep -E '^(known|answer|resets|CONTROL|FIGURE)|^ERROR: tb/' "$RESET_DIR/run.log"
assertions=$(grep '^ERROR' "$RESET_DIR/run.log" | grep -c -v '^ERROR: tb/')
if [ "$assertions" -gt 0 ]; then
  echo "$assertions assertion failures in the design, the first:"
  grep '^ERROR' "$RESET_DIR/run.log" | grep -v '^ERROR: tb/' | head -n 1
fi
echo "run time ${seconds} s, log $RESET_DIR/run.log"

[ $status -ne 124 ] || fail "the simulation timed out after 300 s"
if [ $status -eq 0 ] && grep -qx 'RESET XPROP PASS' "$RESET_DIR/run.log" && ! grep -q '^ERROR' "$RESET_DIR/run.log"; then
  echo "pass check_reset"
  exit 0
fi
fail "exit status $status, see $RESET_DIR/run.log"
