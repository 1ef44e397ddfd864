#!/usr/bin/env bash
# Four-state run after reset
#
# Runs the testbench's reset and ops runs in Poppy, which keeps X, and the
# reset run again on a copy of the bench whose power-up reset holds rst_n low
# at one edge only (tests/cases/bench_power_up_one_edge.patch). The testbench
# checks every control output with $isunknown once the reset has acted, and
# Poppy exits 1 on a failed assertion.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)

# list the design, bench and cell model files, from DESIGN_JSON if it names a design file
cd "$root"
design=${DESIGN_JSON:-design.json}
if [[ ! -f $design ]]; then
  echo "four-state: FAIL, no design file $design"
  exit 1
fi
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
models="tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# copy of the bench that the design file names, with a one-edge power-up reset
bench=$(tr ' ' '\n' <<< "$files" | grep -m 1 '\(^\|/\)tamarack_zc_tb\.sv$' || true)
if [[ -z $bench ]]; then
  echo "four-state: FAIL, $design names no tamarack_zc_tb.sv"
  exit 1
fi
one_edge=$work/power_up_one_edge
rm -rf "$one_edge"
mkdir -p "$one_edge/tb"
cp "$bench" "$one_edge/tb/tamarack_zc_tb.sv"
if ! patch -d "$one_edge" -p1 --no-backup-if-mismatch --forward --quiet < tests/cases/bench_power_up_one_edge.patch; then
  echo "four-state: FAIL, tests/cases/bench_power_up_one_edge.patch did not apply to $bench"
  exit 1
fi
one_edge_files=$(tr ' ' '\n' <<< "$files" | sed "s|^$bench\$|$one_edge/tb/tamarack_zc_tb.sv|" | tr '\n' ' ')

# run each test and read its last line
failed=0
runs=0
for test in reset ops reset_one_edge; do
  log=$work/$test.log
  status=0
  case $test in
    reset_one_edge) run_files=$one_edge_files; plusargs="+test=reset" ;;
    *) run_files=$files; plusargs="+test=$test" ;;
  esac
  runs=$((runs + 1))
  poppy sim --timescale 1ns/1ps --top tamarack_zc_tb $run_files $models $plusargs +period_ns=1 > "$log" 2>&1 || status=$?
  last=$(tail -n 1 "$log")
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "four-state $test: pass"
  else
    echo "four-state $test: FAIL (exit $status, last line: $last)"
    grep -m 3 -i "unknown\|error" "$log" || true
    failed=$((failed + 1))
  fi
done

echo "four-state ($design): $((runs - failed)) passed, $failed failed"
test $failed -eq 0
