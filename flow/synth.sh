#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Synthesize the whole image with synth_ecp5
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/synth}
mkdir -p "$out"
files=$(grep -v '^\s*#' flow/rtl.f | grep -v '^\s*$' | tr '\n' ' ')

export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "
  read_verilog -DSYNTHESIS $files
  synth_ecp5 -nowidelut -top pipers_vio_top -json $out/pipers_vio.json
  tee -q -o $out/stat.txt stat
"
python3 tools/synth_summary.py "$out/stat.txt" | tee "$out/summary.txt"
