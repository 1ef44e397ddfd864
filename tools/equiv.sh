#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

# Arguments: work folder, netlist, synthesis hints, threads, budget in seconds, top, RTL files
work=$1
netlist=$2
hints=$3
threads=$4
budget=$5
top=$6
shift 6
rtl_files=("$@")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real work folder with every input one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out" "$work/result.txt"
mkdir -p "$work/in" "$work/out"
for input in "$netlist" "$hints/hints.lec"; do
  if [[ ! -s $input ]]; then
    echo "equivalence: FAIL, $input is missing"
    echo "result: missing input $input" > "$work/result.txt"
    exit 1
  fi
done
cp -r "$hints" "$work/in/hints"

# Collect the slow-corner libraries that synthesis read
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in L SL R; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)")
  done
  libraries+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)")
done
libraries+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_64x64.lib")

# Write the reference without scan_out, which the RTL ties low until the chains are stitched
echo "equivalence: reference from ${#rtl_files[@]} RTL files"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" --threads "$threads" -o "$work/in/reference.v" \
  "${rtl_files[@]}" > "$work/out/reference.log" 2>&1 \
  || { tail -20 "$work/out/reference.log"; echo "result: no reference" > "$work/result.txt"; exit 1; }
awk '$1 !~ /^(wire|memory|module|file|box)$/ { print "equivalence: reference finding: " $0 }' "$work/in/findings.txt"

# Take scan_out off a copy of the netlist, leaving its drivers on a plain wire
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
header, removed = re.subn(r"\s*\bscan_out,", "", header, count=1)
body, declared = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1)
if removed != 1 or declared != 1:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + end + body)
EOF

# Keep to the claim below: fail if the hints ask for a key that the job does not set
job_keys="mode|golden_x|coarse_cells|clock_gates|clock|constants"
needed=$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")
while read -r key; do
  if [[ -n $key && ! ${key%%:*} =~ ^($job_keys)$ ]]; then
    echo "equivalence: FAIL, the hints ask for '$key', which this job does not set"
    echo "result: hints need $key" > "$work/result.txt"
    exit 1
  fi
done <<< "$needed"

# Write the job: scan_en held low, so each SDFH takes D and each clock gate its enable
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
} > "$work/job.yaml"

# Prove, with a hard stop a little past the checker's own budget
echo "equivalence: proving $(basename "$netlist") against the RTL, $threads threads, budget $budget s"
start=$(date +%s)
set +e
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > out/run.log 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/out/run.log" | sed 's/^.*\] //' || true

case $status in
  0) result="equivalent" ;;
  1) result="not equivalent" ;;
  2) result="no answer" ;;
  3|4) result="input refused" ;;
  124) result="stopped at the wall-clock limit" ;;
  *) result="checker failed with exit $status" ;;
esac
echo "result: $result in $seconds s (exit $status)" > "$work/result.txt"
if [[ $status -ne 0 ]]; then
  tail -5 "$work/out/run.log"
  echo "equivalence: FAIL, $result after $seconds s"
  exit 1
fi
echo "equivalence: PASS, equivalent in $seconds s"
