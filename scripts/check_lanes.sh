#!/usr/bin/env bash
# Lane-count elaboration check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Find the tools and the clock-gate cell model
if ! command -v verilator > /dev/null; then
  echo "check_lanes: FAIL, verilator not found"
  exit 1
fi
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "check_lanes: FAIL, no ASAP7 cell model at $cell_model"
  exit 1
fi

# Read the RTL list
package=rtl/tamarack_zc_pkg.sv
if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "check_lanes: FAIL, design.json unreadable"
  exit 1
fi
case " $files " in
  *" $package "*) ;;
  *)
    echo "check_lanes: FAIL, $package is not in design.json"
    exit 1
    ;;
esac
if [ "$(grep -c '^ *localparam int LANES = [0-9]*;' "$package")" != 1 ]; then
  echo "check_lanes: FAIL, no single LANES line in $package"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

for lanes in 8 4 5 6 7; do
  case $lanes in
    8|4) expected=elaborate ;;
    *) expected=reject ;;
  esac

  # Set the lane count in a copy of the package
  mkdir -p "$work/$lanes"
  sed "s/^\( *localparam int LANES = \)[0-9]*;/\1$lanes;/" "$package" > "$work/$lanes/tamarack_zc_pkg.sv"
  copy_files=$(echo " $files " | sed "s# $package # $work/$lanes/tamarack_zc_pkg.sv #")
  echo "check_lanes: LANES = $lanes, elaboration should $expected it"

  # Elaborate, with the check's message as an error
  log=$work/$lanes/lint.log
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Werror-USERERROR \
    --top-module tamarack_zc -v "$cell_model" tb/models/*.sv $copy_files > "$log" 2>&1
  status=$?

  # Judge the outcome
  if [ "$expected" = elaborate ] && [ $status -eq 0 ]; then
    outcome=pass
    echo "check_lanes: LANES = $lanes elaborates, pass"
  elif [ "$expected" = reject ] && [ $status -ne 0 ] && grep -q 'USERERROR.*LANES' "$log"; then
    outcome=pass
    echo "check_lanes: LANES = $lanes is rejected by the lane check, pass"
    grep -m1 'USERERROR' "$log" | sed 's/^/    /'
  else
    outcome=fail
    echo "check_lanes: LANES = $lanes gave exit code $status where elaboration should $expected it, FAIL"
    grep -v '^ \|^- ' "$log" | tail -5 | sed 's/^/    /'
  fi

  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "check_lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
