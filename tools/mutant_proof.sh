#!/bin/bash
# Equivalence of a partition mutant after reset
# Usage: tools/mutant_proof.sh NAME [OUT_DIR]
set -euo pipefail

name=$1
out=${2:-build/mutant_proofs}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}
asap7=$FLOW_HOME/platforms/asap7

# Each mutant, as the line of rtl/mxu_partition.sv that it changes and that line changed
case $name in
  convert_gate)
    line='  assign convert_load = stage_valid[3] || stage_valid[4];'
    changed='  assign convert_load = 1'"'"'b1 || stage_valid[4];' ;;
  add_gate)
    line='  assign add_load = stage_valid[4] || stage_valid[5];'
    changed='  assign add_load = stage_valid[4] || 1'"'"'b1;' ;;
  write_gate)
    line='    .enable(write_load || !reset_n),'
    changed='    .enable(write_load || 1'"'"'b1),' ;;
  drain_read_input)
    line='      in_drain_read <= drain_read;'
    changed='      in_drain_read <= 1'"'"'b1;' ;;
  bist_enable_reset)
    line='      in_bist_enable <= 1'"'"'b0;'
    changed='      in_bist_enable <= bist_enable;' ;;
  partition_reset)
    line='    reset_n <= rst_n;'
    changed='    reset_n <= 1'"'"'b1;' ;;
  *)
    echo "mutant proof: unknown mutant $name"; exit 4 ;;
esac

mkdir -p "$out/$name"
work=$(realpath "$out/$name")
rm -rf "$work/in" && mkdir -p "$work/in"
echo "mutant proof: $name in $work"

# Write the mutated partition, and stop unless the line occurs exactly once
count=$(grep -cxF -- "$line" rtl/mxu_partition.sv || true)
if [ "$count" != 1 ]; then
  echo "mutant proof: the line of $name occurs $count times in rtl/mxu_partition.sv"
  exit 4
fi
LINE=$line CHANGED=$changed python3 -c '
import os, sys
text = open("rtl/mxu_partition.sv").read().split("\n")
text = [os.environ["CHANGED"] if row == os.environ["LINE"] else row for row in text]
open(sys.argv[1], "w").write("\n".join(text))
' "$work/mxu_partition_mutant.sv"

# Read the RTL as the reference and synthesize the mutant, each with the macro's pins as a box
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mxu_partition.json"))["files"]))')
libs=$(ls $asap7/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{L,R,SL}VT_SS_nldm_*.lib*)
lib_options="$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) --blackbox regfile_macro_pins"
sources="$sources tools/mutant_proofs/regfile_pins.v"
echo "mutant proof: reading the RTL and the mutant"
mutant_sources=$(sed "s#rtl/mxu_partition.sv#$work/mxu_partition_mutant.sv#" <<< "$sources")
gatesyn ref --top mxu_partition $lib_options -o "$work/in/golden.v" $sources > "$work/golden.log" 2>&1 \
  || { tail "$work/golden.log"; exit 5; }
echo "mutant proof: synthesizing the mutant"
gatesyn --top mxu_partition $lib_options --threads "$threads" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/mutant.v" $mutant_sources > "$work/mutant.log" 2>&1 \
  || { tail "$work/mutant.log"; exit 5; }

# Compare both after rst_n has been held for 40 ns, the minimum reset, which is 36 cycles of clk
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: 'mxu_partition'"
  echo "verilog_design2_top: 'mxu_partition'"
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
