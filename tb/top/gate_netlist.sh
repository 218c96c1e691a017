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

# Flattening leaves the usb release flop's output under an internal name and
# bit 2 of u_clock_reset.usb_release.chain undriven, so the flop fed by
# bit 1 is found here and its output renamed for the testbench.
usb_reset=$(python3 - "$json" <<'PYTHON'
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["pipers_vio_top"]
chain = module["netnames"]["u_clock_reset.usb_release.chain"]["bits"]
flops = [cell for cell in module["cells"].values()
         if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"] == [chain[1]]]
if len(flops) != 1:
    sys.exit(f"gate_netlist.sh: {len(flops)} flops take usb_release.chain[1], expected 1")
output = flops[0]["connections"]["Q"]
names = sorted(name for name, net in module["netnames"].items() if net["bits"] == output)
if not names:
    sys.exit("gate_netlist.sh: the usb release flop drives no named net")
print(names[0])
PYTHON
)
[ -n "$usb_reset" ] || { echo "gate_netlist.sh: usb release flop not found" >&2; exit 1; }

# The Yosys ECP5 library has DP16KD only as a blackbox and Verilator rejects
# its TRELLIS_IO, so these two are retyped to the cells of
# tb/top/gate_cells.v. MULT18X18D, which the library lacks, is taken from
# the ECP5 stubs.
#
# Alias names of a net are dropped, apart from the nets that the testbench
# probes, to spare Verilator some 76,000 assignments. No cell is removed,
# which the two cell counts below must show.
yosys -q -l "$out.log" -p "
  read_json $json
  delete t:\$scopeinfo
  cd pipers_vio_top
  rename $usb_reset gate_rst_usb_n
  setattr -set keep 1 w:gate_rst_usb_n w:clk_pix w:clk_core w:clk_usb w:rst_pix_n w:rst_core_n
  cd ..
  tee -o $out.cells_read select -count t:*
  opt_clean -purge
  tee -o $out.cells_written select -count t:*
  chtype -map DP16KD gate_dp16kd -map TRELLIS_IO gate_trellis_io
  stat
  write_verilog -noattr $out.tmp
"
cmp -s "$out.cells_read" "$out.cells_written" || {
    echo "gate_netlist.sh: cells removed in the netlist clean-up" >&2
    cat "$out.cells_read" "$out.cells_written" >&2
    exit 1
}
mv "$out.tmp" "$out"
grep -E '^\s+[0-9]+\s+(DP16KD|MULT18X18D|TRELLIS_IO|gate_[a-z0-9_]+|EHXPLLL|DELAYG|ODDRX1F)$' "$out.log" || true
