#!/usr/bin/env bash
# RTL comparison for an ECO
#
# Elaborates the frozen and the patched RTL in Yosys and proves each
# register and output of one equal to the same-named one of the other. What
# stays unproven is what the patch changed.

set -euo pipefail

# Arguments: work folder, black-box stubs, frozen RTL files, patched RTL files
work=$1
stubs=$2
frozen=$3
patched=$4
mkdir -p "$work"

# Write the comparison script
{
  for side in gold gate; do
    if [[ $side == gold ]]; then files=$frozen; else files=$patched; fi
    echo "read_verilog $stubs"
    echo "read_slang --top tamarack_zc $files"
    echo "hierarchy -top tamarack_zc"
    echo "proc; flatten; memory; opt_clean"
    echo "rename tamarack_zc $side"
    echo "design -stash $side"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_struct"
  echo "equiv_simple -seq 1"
  echo "tee -o $work/status.txt equiv_status"
} > "$work/compare.ys"

# Prove, and list what stays unproven
echo "eco_compare: comparing $(wc -w <<< "$frozen") frozen and $(wc -w <<< "$patched") patched RTL files"
TMPDIR=/tmp yosys -q -l "$work/yosys.log" "$work/compare.ys" > /dev/null
if ! grep -q "^Found .* \$equiv cells in equiv" "$work/status.txt"; then
  echo "eco_compare: FAIL, no comparison result in $work/status.txt"
  exit 1
fi
cat "$work/status.txt"
unproven=$(grep -c "Unproven \$equiv" "$work/status.txt" || true)
echo "eco_compare: $unproven signals differ"
