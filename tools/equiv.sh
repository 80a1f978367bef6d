#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a netlist against the RTL
# ============================================================================

# Usage: tools/equiv.sh NETLIST STAGES WORK_DIR, from the project's root.
# EQUIV_REMOVED_PORTS names outputs left out of both designs, such as the
# scan outputs of a stitched netlist. EQUIV_REGISTER_NAMES lists
# INSTANCE=REGISTER pairs, a flop of the netlist and the RTL register that
# it holds (u_register_file.replay_flag), such as a spare flop of an ECO.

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

removed_ports=(${EQUIV_REMOVED_PORTS:-})
remove_words=()
for port in "${removed_ports[@]}"; do
  remove_words+=(--remove-port "$port")
done

gatesyn ref --top $top "${lib_words[@]}" "${remove_words[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" $rtl_files > "$work/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

# A removed output stays in the netlist as a wire, so that its driver is
# kept. Each must be found once in the header and once as a declaration.
if [ ${#removed_ports[@]} -eq 0 ]; then
  cp "$netlist" "$work/in/net.v"
else
  awk -v ports="${removed_ports[*]}" '
    BEGIN {
      count = split(ports, list, " ")
      for (i = 1; i <= count; i++) {
        removed[list[i]] = 1
      }
    }

    !done && /^module / {
      header = 1
    }
    header {
      text = text $0
      if ($0 !~ /\);/) {
        next
      }
      header = 0
      done = 1
      start = index(text, "(")
      body = substr(text, start + 1)
      sub(/\);.*$/, "", body)
      count = split(body, names, ",")
      kept = ""
      for (i = 1; i <= count; i++) {
        name = names[i]
        gsub(/ /, "", name)
        if (name in removed) {
          listed[name]++
        } else {
          kept = kept (kept == "" ? "" : ",\n    ") name
        }
      }
      print substr(text, 1, start) kept ");"
      next
    }

    /^ *output / {
      name = $NF
      sub(/;$/, "", name)
      if (name in removed) {
        declared[name]++
        sub(/output/, "wire")
      }
    }
    {
      print
    }

    END {
      for (name in removed) {
        if (listed[name] != 1 || declared[name] != 1) {
          print "equiv.sh: output " name " is not a port of the netlist" > "/dev/stderr"
          failed = 1
        }
      }
      exit failed
    }
  ' "$netlist" > "$work/in/net.v"
fi

# Flops named by register
# Registers pair by their synthesized names, which the stages record. A
# spare flop that holds a new register has a name of the layout's own, and
# without the register's name the search finds no pairing at all and gives
# no answer. The name only guides the search, since registers stay free.
register_names=(${EQUIV_REGISTER_NAMES:-})
for pair in "${register_names[@]}"; do
  instance=${pair%%=*}
  register=${pair#*=}
  synthesized=$(awk -F '\t' -v register="$register" '
    $2 == "kept" {
      name = $3
      gsub("/", ".", name)
      if (index(name, register "$") == 1) {
        print name
      }
    }
  ' "$stages/ladder.txt")
  if [ "$(echo "$synthesized" | wc -w)" -ne 1 ]; then
    echo "equiv.sh: register $register is not one kept register of $stages/ladder.txt" >&2
    exit 4
  fi
  awk -v instance="$instance" -v synthesized="$synthesized" '
    BEGIN {
      name = "\\" synthesized " "
    }
    index($0, name) {
      taken = 1
    }
    $2 == instance && $3 ~ /^\(/ {
      start = index($0, " " instance " ")
      $0 = substr($0, 1, start) name substr($0, start + length(instance) + 2)
      renamed++
    }
    {
      print
    }
    END {
      if (renamed != 1 || taken) {
        print "equiv.sh: " instance " is not one instance of the netlist, or " name "is taken" > "/dev/stderr"
        exit 1
      }
    }
  ' "$work/in/net.v" > "$work/in/named.v" || exit 4
  mv "$work/in/named.v" "$work/in/net.v"
  echo "equiv.sh: $instance holds $register, named $synthesized"
done

# An x in the reference may take any value where the RTL leaves values open.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

budget=${EQUIV_BUDGET_S:-3600}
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
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# A hard limit stands behind the checker's own budget, so that a run that
# hangs fails as well.
cd "$work"
timeout $((budget + 600)) eqcheck --config job.yaml
