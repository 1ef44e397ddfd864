#!/usr/bin/env bash
# Mutant proof against the RTL

set -euo pipefail

# Arguments: work folder, mutant patch, sequence depth, RTL files, then the
# registers that the mutant may change and that are therefore not compared.
# Exit 0 when every point is proved, 1 when some stay unproven, 2 when the
# proof could not run.
work=$1
patch=$2
depth=$3
rtl_files=$4
shift 4
free_registers=("$@")
root=$(pwd)
name=$(basename "$patch" .patch)

# apply the mutant to a copy of the RTL
rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl "$work/src/"
echo "$name: applying $patch"
if ! patch -d "$work/src" -p1 --no-backup-if-mismatch --forward --quiet < "$patch"; then
  echo "$name: ERROR, the patch does not apply"
  exit 2
fi

# write the comparison script
{
  for side in gold gate; do
    if [[ $side == gold ]]; then prefix=$root; else prefix=$work/src; fi
    echo "read_verilog -formal $root/scripts/mutant_models.v"
    echo "read_slang --top tamarack_zc $(for file in $rtl_files; do printf '%s/%s ' "$prefix" "$file"; done)"
    echo "hierarchy -top tamarack_zc"
    echo "proc; flatten; memory; opt_clean"
    echo "delete t:\$check t:\$scopeinfo"

    # hold scan_en at 0, as the sign-off's simulations do
    echo "delete -port tamarack_zc/scan_en"
    echo "connect -set scan_en 1'b0"
    echo "opt_clean"

    # list the register clocks, which must all be clk
    echo "tee -q -o $work/clocks_$side.txt select -list t:\$*ff* %ci:+[CLK] w:* %i"

    # compare registers and ports only
    echo "select -set points t:\$*ff* %co:+[Q] w:* %i x:* %u"
    for register in "${free_registers[@]}"; do
      echo "select -assert-any w:$register"
      echo "select -set points @points w:$register %d"
    done
    echo "rename -hide w:* @points %d"
    echo "tee -q -o $work/points_$side.txt select -list @points"
    echo "rename tamarack_zc $side"
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq $depth"
  echo "tee -o $work/status.txt equiv_status"
} > "$work/proof.ys"

# run the proof
echo "$name: proving, sequence depth $depth, ${#free_registers[@]} registers not compared"
start=$(date +%s)
status=0
TMPDIR=/tmp yosys -q -l "$work/yosys.log" "$work/proof.ys" > /dev/null 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [[ $status -ne 0 ]]; then
  echo "$name: ERROR, the proof stopped with exit $status after $seconds s"
  grep -m 3 "ERROR" "$work/yosys.log" || true
  exit 2
fi

# check the register clocks
for side in gold gate; do
  clocks=$(sort -u "$work/clocks_$side.txt" | grep -v "^$" || true)
  if [[ $clocks != "tamarack_zc/clk" ]]; then
    echo "$name: ERROR, $side has registers on clocks other than clk: $(echo $clocks)"
    exit 2
  fi
done

# check both copies name the same registers and ports
unpaired=$(sort "$work/points_gold.txt" "$work/points_gate.txt" | uniq -u | wc -l)
if [[ $unpaired -ne 0 ]]; then
  echo "$name: ERROR, $unpaired registers or ports are in one copy alone"
  exit 2
fi

# read the result
found=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:.*/\1/p' "$work/status.txt")
proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1/p' "$work/status.txt")
unproven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\2/p' "$work/status.txt")
if [[ -z $found || -z $proven || -z $unproven ]]; then
  echo "$name: ERROR, no comparison result in $work/status.txt"
  exit 2
fi
if [[ $found -eq 0 ]]; then
  echo "$name: ERROR, no points compared"
  exit 2
fi
if [[ $proven -ne $found ]]; then
  awk '/Unproven/ && shown++ < 20 { sub(/.*: /, "  unproven "); print }' "$work/status.txt"
  echo "$name: FAIL, $unproven of $found points unproven, $seconds s"
  exit 1
fi
echo "$name: PASS, all $found points proved, $seconds s"
