#!/bin/bash
# Equivalence of two routed netlists with eqcheck
# Usage: netlist_equiv.sh FOLDER TOP "CLOCKS" plain|supply THREADS BUDGET_S LIBERTY...
set -uo pipefail
folder=$1
top=$2
clocks=$3
kind=$4
threads=$5
budget=$6
shift 6
EQCHECK=${EQCHECK:-eqcheck}

# The checker refuses paths through a link, so it runs in the real folder
work=$(realpath "$folder") || { echo "netlist proof: no folder $folder"; exit 2; }
cd "$work" || exit 2
rm -f job.yaml report.json eqcheck.log exit_code summary.txt
for input in in/golden.v in/candidate.v; do
  [ -s "$input" ] || { echo "netlist proof: $work/$input is missing"; exit 2; }
done
[ -e in/physical.txt ] || { echo "netlist proof: $work/in/physical.txt is missing"; exit 2; }

quoted() {
  local separator=""
  for word in "$@"; do
    printf "%s'%s'" "$separator" "$word"
    separator=", "
  done
}

boxes=()
[ -e in/boxes.v ] && boxes=(in/boxes.v)

# Write the job
{
  echo "input_paths:"
  echo "  - [$(quoted in/golden.v "${boxes[@]}")]"
  echo "  - [$(quoted in/candidate.v "${boxes[@]}")]"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted "$@")]"
  echo "registers: paired"
  echo "clock: [$(quoted $clocks)]"
  # Cells without signal pins carry no logic, and sign-off's export leaves them out
  echo "ignored_cells: [$(quoted $(cat in/physical.txt))]"
  if [ "$kind" = supply ]; then
    echo "supply_pins: {VDD: 1, VSS: 0}"
  fi
  echo "report_json: report.json"
  echo "budget_wall_s: $budget"
  echo "budget_rss_gb: 12"
  echo "threads: $threads"
} > job.yaml

# Run the proof
echo "netlist proof: $top, $kind netlist against sign-off's, in $work"
start=$(date +%s.%N)
"$EQCHECK" --config job.yaml > eqcheck.log 2>&1
code=$?
echo "$code" > exit_code
grep -o "Verdict: .*" eqcheck.log | cut -c1-400 | sed 's/^/netlist proof: /'

# Summarize the report, and take a proof only with every point compared
# The script exits 0 on a proof and 1 on a difference. No answer, a refused input or a failed run give 2.
summary=$(python3 - "$code" "$start" <<'EOF'
import json, sys, time
code, seconds = int(sys.argv[1]), time.time() - float(sys.argv[2])
try:
    report = json.load(open("report.json"))
    comparison = report["comparison"]
    golden, candidate = report["designs"]
    compared, comparable = comparison["compare_points_compared"], comparison["compare_points_comparable"]
    inputs = golden["free_variables"]["common"]
    resources = report["resources"]
except (OSError, ValueError, KeyError) as error:
    print(f"no answer, report unreadable ({error})")
    sys.exit(2)
points = f"{compared} of {comparable} points compared, {inputs} inputs and register outputs matched"
usage = f"{seconds:.1f} s, peak {resources['peak_rss_mb']} MB"
equal = code == 0 and report["verdict"] == "EQUIVALENT" and compared == comparable > 0
if equal:
    print(f"equal, {points}, {usage}")
    sys.exit(0)
if code == 1 and report["verdict"] == "NOT-EQUIVALENT":
    print(f"different, {comparison['differences_found']} differences, {points}, {usage}")
    sys.exit(1)
print(f"no answer ({report['verdict']}, exit {code}), {usage}")
sys.exit(2)
EOF
)
verdict=$?
echo "$summary" > summary.txt
echo "netlist proof: $top $kind: $summary"
exit $verdict
