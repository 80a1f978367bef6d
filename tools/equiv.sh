#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a netlist against the RTL
# ============================================================================

# Usage: tools/equiv.sh NETLIST STAGES WORK_DIR, from the project's root.

set -euo pipefail

netlist=$1
stages=$2
lib_dir=$PLATFORM_DIR/lib/NLDM
top=kex_engine

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for sram in fakeram7_64x256 fakeram_256x64 fakeram7_128x64; do
  libs+=("$lib_dir/$sram.lib")
done

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

rtl_files=$(sed -e 's|//.*||' -e 's|#.*||' "$RTL_LIST")
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

gatesyn ref --top $top "${lib_words[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  $rtl_files > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# An x in the reference may take any value where the RTL leaves values open.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for lib in "${libs[@]}"; do
    echo "  - '$lib'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_fab']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
