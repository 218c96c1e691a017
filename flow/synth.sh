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

# ABC's mfs step aborts on an assertion for this netlist (yosys-abc of Yosys
# 0.69), so abc9 runs without it rather than falling back silently.
# abc9 maps each module against that module's own longest path. Flat, the
# memory channel's logic was mapped against the longest path of the whole
# image and came out 8 to 10 LUTs deep, so mem_arbiter and sdram_ctrl keep
# their hierarchy through synthesis and are flattened into the top after it.
# With the kept modules, Yosys 0.69 crashed in opt_clean on a worker thread
# in three runs of three, so it runs on one thread.
export TMPDIR=/tmp
export YOSYS_MAX_THREADS=1
yosys -q -l "$out/synth.log" -p "
  read_verilog -DSYNTHESIS $files
  scratchpad -set abc9.nomfs 1
  synth_ecp5 -nowidelut -cmp2softlogic -top pipers_vio_top
  setattr -mod -unset keep_hierarchy *mem_arbiter* *sdram_ctrl*
  flatten
  opt_clean
  write_json $out/pipers_vio_yosys.json
  tee -q -o $out/stat.txt stat
"
if grep -q "failed: return code" "$out/synth.log"; then
  grep "failed: return code" "$out/synth.log"
  echo "synth: a tool called by Yosys failed"
  exit 1
fi

# nextpnr feeds every routed constant pin from one GND and one VCC cell
python3 tools/localize_constants.py "$out/pipers_vio_yosys.json" "$out/pipers_vio.json" \
  | tee "$out/constants.txt"

python3 tools/synth_summary.py "$out/stat.txt" | tee "$out/summary.txt"

# netlist hashes, raw and without source locations
stripped=$(python3 tools/netlist_hash.py "$out/pipers_vio.json")
{
  echo "$(md5sum < "$out/pipers_vio.json" | cut -d' ' -f1) netlist"
  echo "$stripped stripped"
} | tee "$out/netlist_hash.txt"
