#!/usr/bin/env bash
# ============================================================================
# test_check_io_registers.sh
# Good and broken netlists for check_io_registers.py
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

python3 - "$work" <<'PY' || { echo "netlist generation failed"; echo "0 passed, 1 failed"; exit 1; }
import json
import sys

work = sys.argv[1]
out = {"OUTREG.OUTREGMODE": "FF"}
inp = {"FF.INREGMODE": "FF"}
tri = {"TSREG.OUTREGMODE": "FF"}
delay = {"DELAY.DEL_VALUE": "00000000000000000000000000101000"}
pins = {}
for channel in ("sda", "sdb"):
    for k in range(12):
        pins["%s_a[%d]" % (channel, k)] = out
    for k in range(2):
        pins["%s_ba[%d]" % (channel, k)] = out
    for name in ("ras_n", "cas_n", "we_n", "cke", "dqm"):
        pins["%s_%s" % (channel, name)] = out
    for k in range(32):
        pins["%s_dq[%d]" % (channel, k)] = {**out, **inp, **tri}
    pins[channel + "_clk"] = {"MODE": "IDDRX1_ODDRX1"}
for k in range(32):
    pins["usb_data[%d]" % k] = {**out, **inp, **tri, **delay}
for k in range(4):
    pins["usb_be[%d]" % k] = {**out, **inp, **tri, **delay}
for name in ("txe_n", "rxf_n"):
    pins["usb_" + name] = {**inp, **delay}
for name in ("wr_n", "rd_n", "oe_n"):
    pins["usb_" + name] = out


def write(name, pins, drop_logic=None, drop_pin=None):
    cells, nets = {}, {}
    groups = {}
    for pin in pins:
        base = pin.split("[")[0]
        groups.setdefault(base, []).append(pin)
    bit = 10
    for base, members in groups.items():
        bits = []
        for pin in sorted(members, key=lambda p: int(p[p.index("[") + 1:-1]) if "[" in p else 0):
            bits.append(bit)
            if pin != drop_pin:
                cells[pin + "$tr_io"] = {"type": "TRELLIS_IO", "parameters": {}, "connections": {"B": [bit]}}
                if pin != drop_logic:
                    cells[pin + "$tr_io$IOL"] = {"type": "IOLOGIC", "parameters": pins[pin], "connections": {}}
            bit += 1
        nets[base] = {"bits": bits}
    with open("%s/%s" % (work, name), "w") as handle:
        json.dump({"modules": {"top": {"cells": cells, "netnames": nets}}}, handle)


write("good.json", pins)
write("no_iologic.json", pins, drop_logic="sda_we_n")
write("no_pin.json", pins, drop_pin="usb_data[7]")
bad = dict(pins)
bad["sdb_dq[3]"] = {**out, **inp}
write("no_tristate.json", bad)
bad = dict(pins)
bad["usb_rxf_n"] = {**inp, "DELAY.DEL_VALUE": "0000000"}
write("no_delay.json", bad)
PY

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

expect() {
    local want=$1 name=$2
    python3 "$root/tools/check_io_registers.py" "$work/$name.json" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name (expected $want)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (expected $want, exit $status)"
        tail -n 3 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

expect pass good
expect fail no_iologic
expect fail no_pin
expect fail no_tristate
expect fail no_delay
expect fail absent

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
