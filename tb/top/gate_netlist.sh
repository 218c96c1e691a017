#!/usr/bin/env bash
# ============================================================================
# gate_netlist.sh
# Verilog netlist of the synthesized image for simulation
# ============================================================================
#
# usage: tb/top/gate_netlist.sh SYNTH_JSON OUT_VERILOG

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tb/top/gate_netlist.sh SYNTH_JSON OUT_VERILOG" >&2
    exit 2
fi
json=$1
out=$2
command -v yosys >/dev/null || { echo "gate_netlist.sh: yosys not found" >&2; exit 1; }
[ -f "$json" ] || { echo "gate_netlist.sh: $json missing" >&2; exit 1; }
mkdir -p "$(dirname "$out")"

# The Yosys ECP5 library has DP16KD only as a blackbox and no MULT18X18D
# model, and Verilator rejects its TRELLIS_IO, so these three are retyped to
# the cells of tb/top/gate_cells.v.
yosys -q -l "$out.log" -p "
  read_json $json
  delete t:\$scopeinfo
  chtype -map DP16KD gate_dp16kd -map MULT18X18D gate_mult18x18d -map TRELLIS_IO gate_trellis_io
  stat
  write_verilog -noattr $out.tmp
"
mv "$out.tmp" "$out"
grep -E '^\s+[0-9]+\s+(DP16KD|MULT18X18D|TRELLIS_IO|gate_[a-z0-9_]+|EHXPLLL|DELAYG|ODDRX1F)$' "$out.log" || true
