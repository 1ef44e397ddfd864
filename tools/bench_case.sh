#!/usr/bin/env bash
# Testbench run on a patched copy
#
# Applies a deliberate design bug from tests/cases to a copy of the sources
# and runs one testbench run in Poppy. The run must fail; a pass means the
# testbench cannot see the bug.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
test_name=$2
patch=$3
case_name=$(basename "$patch" .patch)

# copy and patch the sources
sources=$work/sources
rm -rf "$sources"
mkdir -p "$sources"
(cd "$root" && cp -r design.json rtl tb "$sources/")
patch -s -p1 -d "$sources" < "$root/$patch"

# list the design, bench and cell model files
cd "$sources"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
models="tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# run and read the outcome
log=$work/$test_name.log
status=0
poppy sim --timescale 1ns/1ps --top tamarack_zc_tb $files $models +test=$test_name +period_ns=1 > "$log" 2>&1 || status=$?
last=$(tail -n 1 "$log")
if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
  echo "$case_name: FAIL, run $test_name passed on the patched design"
  exit 1
fi
if ! grep -q "^ERROR\|BENCH FAIL\|assertion failed" "$log"; then
  echo "$case_name: FAIL, run $test_name stopped without a testbench error (exit $status, last line: $last)"
  exit 1
fi
echo "$case_name: pass, run $test_name failed: $(grep -m 1 "^ERROR\|assertion failed" "$log" | cut -c1-160)"
