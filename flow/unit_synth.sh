#!/usr/bin/env bash
# ============================================================================
# unit_synth.sh
# Whole-image synthesis with chosen units kept apart
# ============================================================================
# Usage: flow/unit_synth.sh [OUT [MODULE...]]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/unit_synth}
shift $(( $# < 1 ? $# : 1 ))
units=${*:-lk_engine}
mkdir -p "$out"
files=$(grep -v '^\s*#' flow/rtl.f | grep -v '^\s*$' | tr '\n' ' ')

# options and steps of flow/synth.sh, with each unit (lk_engine unless named)
# kept as its own module; the memory channel's modules are flattened after
# synthesis as there
export TMPDIR=/tmp
export YOSYS_MAX_THREADS=1
yosys -q -l "$out/synth.log" -p "
  read_verilog -DSYNTHESIS $files
  hierarchy -top pipers_vio_top
  setattr -mod -set keep_hierarchy 1 $units
  scratchpad -set abc9.nomfs 1
  synth_ecp5 -nowidelut -cmp2softlogic -top pipers_vio_top
  setattr -mod -unset keep_hierarchy *mem_arbiter* *sdram_ctrl*
  flatten
  hierarchy -top pipers_vio_top
  opt_clean
  tee -q -o $out/stat.txt stat
"
if grep -q "failed: return code" "$out/synth.log"; then
  grep "failed: return code" "$out/synth.log"
  echo "unit_synth: a tool called by Yosys failed"
  exit 1
fi

for unit in $units; do
  python3 tools/synth_summary.py --module "$unit" "$out/stat.txt" | tee "$out/$unit.txt"
done
python3 tools/synth_summary.py "$out/stat.txt" | tee "$out/summary.txt"
