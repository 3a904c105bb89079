#!/bin/bash
# eqcheck job for a netlist against its RTL reference
# Usage: equiv_job.sh TOP "CLOCKS" plain|scan BUDGET_S THREADS LIBERTY...
set -euo pipefail
top=$1
clocks=$2
netlist_kind=$3
budget=$4
threads=$5
shift 5

quoted() {
  local sep=""
  for word in "$@"; do
    printf "%s'%s'" "$sep" "$word"
    sep=", "
  done
}

echo "input_paths:"
echo "  - ['in/ref.v', 'in/ref.v.boxes']"
echo "  - ['in/net.v', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$top'"
echo "verilog_design2_top: '$top'"
echo "liberty_files: [$(quoted "$@")]"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: [$(quoted $clocks)]"
echo "hints: ['in/stages']"

# Glitches and crossings are left unchecked between several clocks, which the crossing check covers.
if [ $(wc -w <<< "$clocks") -gt 1 ]; then
  echo "control_rule: off"
fi

# Scan stitched in the layout is compared in functional mode
if [ "$netlist_kind" = scan ]; then
  echo "constants: {scan_en: 0}"
fi

echo "budget_wall_s: $budget"
echo "threads: $threads"
