#!/bin/sh
# ============================================================================
# test_localize_constants.sh
# Constant localization keeps the netlist's function
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/localize_constants
work=${BUILD:-$root/build}/localize_constants
cells=$(yosys-config --datdir)/lattice
mkdir -p "$work"

for tool in yosys yosys-config iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

yosys -q -p "read_verilog $cases/const_top.v; synth_ecp5 -nowidelut -top const_top -json $work/gold.json" \
    || { echo "FAIL: synthesis of the test design"; exit 1; }

netlist() {
    yosys -q -p "read_json $2; rename const_top $3; write_verilog -noattr $work/$3_$4.v" \
        || { echo "FAIL: netlist $1"; exit 1; }
}

simulate() {
    iverilog -g2012 -o "$work/$1.vvp" -I "$cells" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
        "$work/gold_ref.v" "$work/gate_$1.v" "$cases/tb_const_top.v" 2> "$work/$1.iverilog.log" \
        || { echo "FAIL: compile $1, see $work/$1.iverilog.log"; exit 1; }
    vvp -n "$work/$1.vvp" > "$work/$1.log" 2>&1
    grep -E "^(PASS|FAIL)" "$work/$1.log" || echo "FAIL no verdict"
}

python3 "$root/tools/localize_constants.py" --group 2 "$work/gold.json" "$work/good.json" \
    > "$work/good.txt" || { echo "FAIL: localize_constants.py"; exit 1; }
cat "$work/good.txt"
for kind in CCU2C TRELLIS_DPR16X4 TRELLIS_FF; do
    grep -q "^  $kind " "$work/good.txt" || { echo "FAIL: no $kind pin rewritten"; exit 1; }
done
python3 "$root/tools/localize_constants.py" --group 2 --flip-one "$work/gold.json" "$work/bad.json" \
    > /dev/null || { echo "FAIL: localize_constants.py --flip-one"; exit 1; }

netlist gold "$work/gold.json" gold ref
netlist good "$work/good.json" gate good
netlist bad "$work/bad.json" gate bad

good=$(simulate good)
bad=$(simulate bad)
echo "rewritten netlist: $good"
echo "netlist with one driver inverted: $bad"
case "$good" in PASS*) ;; *) echo "FAIL: rewritten netlist differs"; exit 1 ;; esac
case "$bad" in FAIL*) ;; *) echo "FAIL: inverted driver not seen"; exit 1 ;; esac
echo "PASS"
