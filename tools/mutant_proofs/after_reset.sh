#!/bin/bash
# Equivalence of a partition mutant after reset, for a mutant given as a line change
# Usage: tools/mutant_proofs/after_reset.sh NAME FILE LINE CHANGED [OUT_DIR]
# With RULES=1 both designs sit behind partition_rules.sv, which holds every later reset for 36 cycles
# and the BIST controls low after a sampled reset, as the spine does.
set -euo pipefail

name=$1
file=$2
line=$3
changed=$4
out=${5:-build/mutant_proofs}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
asap7=$FLOW_HOME/platforms/asap7
top=mxu_partition
[ "${RULES:-0}" = 1 ] && top=mxu_partition_rules

mkdir -p "$out/$name"
work=$(realpath "$out/$name")
rm -rf "$work/in" && mkdir -p "$work/in"
echo "mutant proof: $name in $work"

# Write the mutated unit, and stop unless the line occurs exactly once
count=$(grep -cxF -- "$line" "$file" || true)
if [ "$count" != 1 ]; then
  echo "mutant proof: the line of $name occurs $count times in $file"
  exit 4
fi
mutant_file="$work/$(basename "$file")"
LINE=$line CHANGED=$changed python3 -c '
import os, sys
text = open(sys.argv[1]).read().split("\n")
text = [os.environ["CHANGED"] if row == os.environ["LINE"] else row for row in text]
open(sys.argv[2], "w").write("\n".join(text))
' "$file" "$mutant_file"

# Read the RTL as the reference and synthesize the mutant, each with the macro's pins as a box
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mxu_partition.json"))["files"]))')
libs=$(ls $asap7/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{L,R,SL}VT_SS_nldm_*.lib*)
lib_options="$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) --blackbox regfile_macro_pins"
sources="$sources tools/mutant_proofs/regfile_pins.v"
[ "$top" = mxu_partition_rules ] && sources="$sources tools/mutant_proofs/partition_rules.sv"
mutant_sources=$(sed "s#$file#$mutant_file#" <<< "$sources")
echo "mutant proof: reading the RTL"
gatesyn ref --top $top $lib_options -o "$work/in/golden.v" $sources > "$work/golden.log" 2>&1 \
  || { tail "$work/golden.log"; exit 5; }
echo "mutant proof: synthesizing the mutant"
gatesyn --top $top $lib_options --threads "$threads" --same-polarity --registers keep --stages "$work/in/stages" \
  -o "$work/in/mutant.v" $mutant_sources > "$work/mutant.log" 2>&1 \
  || { tail "$work/mutant.log"; exit 5; }

# Compare both after rst_n has been held for 40 ns, the minimum reset, which is 36 cycles of clk
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$(realpath $lib)"; done | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 36"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
} > "$work/job.yaml"

echo "mutant proof: comparing, at most $budget s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
echo "exit $status, $(( $(date +%s) - start )) seconds" > "$work/status.txt"
tail -3 "$work/eqcheck.log"
if [ $status = 0 ]; then
  echo "mutant proof: $name proved equal to the RTL after reset, $(cat "$work/status.txt")"
else
  echo "mutant proof: $name not proved, $(cat "$work/status.txt")"
fi
exit $status
