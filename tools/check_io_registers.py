#!/usr/bin/env python3
# ============================================================================
# check_io_registers.py
# SDRAM and FT601 pins registered in their I/O cells
# ============================================================================
"""Usage: check_io_registers.py ROUTED_JSON

Every SDRAM and FT601 pin that the interface timing budgets time must use the
registers of its IOLOGIC, as those budgets assume: outputs the output
register, inputs the input register (the FT601 inputs behind a DELAYG of
DEL_VALUE 40), bidirectional pins all three registers, and the SDRAM clocks
the ODDRX1F. A pin missing from the netlist or without its IOLOGIC fails.
"""
import json
import re
import sys

OUT = {"OUTREG.OUTREGMODE": "FF"}
IN = {"FF.INREGMODE": "FF"}
TRI = {"TSREG.OUTREGMODE": "FF"}
DELAY40 = {"DELAY.DEL_VALUE": 40}

# pin pattern, count, required settings
PINS = []
for channel in ("sda", "sdb"):
    PINS += [
        (channel + r"_a\[\d+\]", 12, OUT),
        (channel + r"_ba\[\d+\]", 2, OUT),
        (channel + r"_(ras_n|cas_n|we_n|cke|dqm)", 5, OUT),
        (channel + r"_dq\[\d+\]", 32, {**OUT, **IN, **TRI}),
        (channel + r"_clk", 1, {"MODE": "IDDRX1_ODDRX1"}),
    ]
PINS += [
    (r"usb_data\[\d+\]", 32, {**OUT, **IN, **TRI, **DELAY40}),
    (r"usb_be\[\d+\]", 4, {**OUT, **IN, **TRI, **DELAY40}),
    (r"usb_(txe_n|rxf_n)", 2, {**IN, **DELAY40}),
    (r"usb_(wr_n|rd_n|oe_n)", 3, OUT),
]


def value_matches(found, wanted):
    if isinstance(wanted, int):
        return found is not None and re.fullmatch(r"[01]+", found) and int(found, 2) == wanted
    return found == wanted


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    bit_names = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else "%s[%d]" % (name, index)
            if not name.startswith("$") and "." not in name:
                bit_names.setdefault(bit, label)

    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            pin = bit_names.get(cell["connections"]["B"][0])
            if pin:
                pads[pin] = name

    failures = 0
    checked = 0
    for pattern, count, wanted in PINS:
        pins = sorted(pin for pin in pads if re.fullmatch(pattern, pin))
        if len(pins) != count:
            print("FAIL %-28s %d pins in the netlist, %d expected" % (pattern, len(pins), count))
            failures += 1
            continue
        for pin in pins:
            logic = module["cells"].get(pads[pin] + "$IOL")
            if logic is None or logic["type"] not in ("IOLOGIC", "SIOLOGIC"):
                print("FAIL %-28s no IOLOGIC" % pin)
                failures += 1
                continue
            wrong = [key for key, value in wanted.items()
                     if not value_matches(logic["parameters"].get(key), value)]
            if wrong:
                print("FAIL %-28s %s" % (pin, ", ".join("%s=%s" % (key, logic["parameters"].get(key))
                                                         for key in wrong)))
                failures += 1
            checked += 1
    print("%d pins checked, %d failures" % (checked, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
