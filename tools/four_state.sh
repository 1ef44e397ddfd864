#!/usr/bin/env bash
# Four-state run after reset
#
# Runs the testbench's reset and ops runs in Poppy, which keeps X. The
# testbench checks every control output with $isunknown once the reset has
# acted.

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

# run each test and read its last line
failed=0
for test in reset ops; do
  log=$work/$test.log
  status=0
  poppy sim --timescale 1ns/1ps --top tamarack_zc_tb $files $models +test=$test +period_ns=1 > "$log" 2>&1 || status=$?
  last=$(tail -n 1 "$log")
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "four-state $test: pass"
  else
    echo "four-state $test: FAIL (exit $status, last line: $last)"
    grep -m 3 -i "unknown\|error" "$log" || true
    failed=$((failed + 1))
  fi
done

echo "four-state ($design): $((2 - failed)) passed, $failed failed"
test $failed -eq 0
