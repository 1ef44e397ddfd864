#!/usr/bin/env bash
# Testbench runs at another lane count
#
# Sets LANES in a copy of the package and runs in Poppy every run that the
# design file (design.json, or DESIGN_JSON) lists.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
lanes=$2

# copy the files that the design file names, from DESIGN_JSON if given
cd "$root"
design=${DESIGN_JSON:-design.json}
if [[ ! -f $design ]]; then
  echo "bench-lanes: FAIL, no design file $design"
  exit 1
fi
mapfile -t named < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
sources=$work/sources
rm -rf "$sources"
mkdir -p "$sources"
cp --parents "${named[@]}" tb/models/*.sv "$sources/"
cp "$design" "$sources/design.json"
echo "bench-lanes: ${#named[@]} files of $design copied to $sources"

# set the lane count in the copy of the package
package=$(printf '%s\n' "${named[@]}" | grep -m 1 '/tamarack_zc_pkg\.sv$' || true)
if [[ -z $package ]]; then
  echo "bench-lanes: FAIL, $design names no tamarack_zc_pkg.sv"
  exit 1
fi
sed -i "s/^\( *localparam int LANES = \)[0-9]*;/\1$lanes;/" "$sources/$package"
if ! grep -q "^ *localparam int LANES = $lanes;" "$sources/$package"; then
  echo "bench-lanes: FAIL, LANES could not be set to $lanes in $package"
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
