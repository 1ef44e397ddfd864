#!/usr/bin/env bash
# Testbench runs at another lane count
#
# Sets LANES in a copy of the package and runs every run that design.json
# lists in Poppy.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
lanes=$2

# copy the sources and set the lane count
sources=$work/sources
rm -rf "$sources"
mkdir -p "$sources"
(cd "$root" && cp -r design.json rtl tb "$sources/")
sed -i "s/^\( *localparam int LANES = \)[0-9]*;/\1$lanes;/" "$sources/rtl/tamarack_zc_pkg.sv"
if ! grep -q "^ *localparam int LANES = $lanes;" "$sources/rtl/tamarack_zc_pkg.sv"; then
  echo "bench-lanes: FAIL, LANES could not be set to $lanes"
  exit 1
fi

# list the files and the runs
cd "$sources"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
models="tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "bench-lanes: FAIL, no runs listed in design.json"
  exit 1
fi

# run each and read its last line
failed=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  log=$work/run_$number.log
  status=0
  poppy sim --timescale 1ns/1ps --top tamarack_zc_tb $files $models $run > "$log" 2>&1 || status=$?
  last=$(tail -n 1 "$log")
  figure=$(grep -h -m 1 "FIGURE samples_per_kcycle" "$log" || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench-lanes: LANES = $lanes, $run: pass${figure:+, $figure}"
  else
    echo "bench-lanes: LANES = $lanes, $run: FAIL (exit $status, last line: $last)"
    grep -m 1 "^ERROR [a-z]" "$log" | cut -c1-160 || true
    grep -m 1 "assertion failed" "$log" | cut -c1-160 || true
    failed=$((failed + 1))
  fi
done

echo "bench-lanes: LANES = $lanes, $((number - failed)) passed, $failed failed"
test $failed -eq 0
