#!/usr/bin/env python3
# ============================================================================
# localize_constants.py
# Local constant drivers for routed constant pins
# ============================================================================
"""Usage: localize_constants.py IN_JSON OUT_JSON [--group N] [--flip-one]

nextpnr-ecp5 drives every constant pin that it cannot absorb into a cell's
configuration from one GND and one VCC cell, so two nets of several thousand
sinks cross the whole device. This pass gives those pins local drivers
instead: a LUT4 without inputs whose INIT is all zeros or all ones, one per
group of at most N sinks (default 24) of the same module instance.

Only the pins that nextpnr routes are rewritten: the carry input of a chain,
the read and write address and data of distributed RAM, the data input of a
flip-flop and the control inputs of MULT18X18D. Data and cascade inputs of
DSP and EBR blocks and the inputs of LUTs and carry cells are folded by
nextpnr itself and stay as they are.

The output is checked against the input before it is written: every other
connection is unchanged, and every rewritten pin is driven by exactly one
new LUT4 of the right value. --flip-one inverts one driver after the check,
for the test that must see a wrong netlist fail.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

ROUTED_PINS = {
    "CCU2C":           re.compile(r"^CIN$"),
    "TRELLIS_DPR16X4": re.compile(r"^(RAD|WAD|DI)$"),
    "TRELLIS_FF":      re.compile(r"^DI$"),
    "MULT18X18D":      re.compile(r"^(SOURCEA|SOURCEB|SIGNEDA|SIGNEDB|CE[0-3]|RST[0-3])$"),
}

INIT_OF = {"0": "0" * 16, "1": "1" * 16}


def top_module(design):
    for name, module in design["modules"].items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0"):
            return name, module
    sys.exit("localize_constants.py: no top module in the netlist")


def instance_of(cell_name):
    # the module instance a cell belongs to, at most three levels deep
    path = cell_name.lstrip("\\").split("$")[0].split(".")
    return ".".join(path[:-1][:3])


def constant_pins(module):
    pins = []
    for name, cell in module["cells"].items():
        pattern = ROUTED_PINS.get(cell["type"])
        if pattern is None:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if not pattern.match(port):
                continue
            for index, bit in enumerate(bits):
                if bit in ("0", "1"):
                    pins.append((instance_of(name), bit, name, port, index))
    return pins


def rewrite(module, group_size):
    pins = sorted(constant_pins(module))
    next_bit = 1 + max((b for n in module["netnames"].values() for b in n["bits"]
                        if isinstance(b, int)), default=0)
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin[0], pin[1])].append(pin)

    drivers = []
    for (instance, value), members in sorted(groups.items()):
        for start in range(0, len(members), group_size):
            chunk = members[start:start + group_size]
            bit = next_bit
            next_bit += 1
            prefix = (instance + ".") if instance else ""
            cell_name = "%s$const%s_%d" % (prefix, value, len(drivers))
            module["cells"][cell_name] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": INIT_OF[value]},
                "attributes": {},
                "port_directions": {"Z": "output"},
                "connections": {"Z": [bit]},
            }
            module["netnames"][cell_name + "_Z"] = {"hide_name": 1, "bits": [bit],
                                                   "attributes": {}}
            for _, _, name, port, index in chunk:
                module["cells"][name]["connections"][port][index] = bit
            drivers.append((cell_name, value, bit, chunk))
    return pins, drivers


def check(before, after, pins, drivers):
    rewritten = {(name, port, index): value for _, value, name, port, index in pins}
    driven = {}
    for cell_name, value, bit, _ in drivers:
        cell = after["cells"][cell_name]
        if cell["type"] != "LUT4" or cell["parameters"]["INIT"] != INIT_OF[value]:
            return "driver %s has the wrong function" % cell_name
        if set(cell["connections"]) != {"Z"}:
            return "driver %s has inputs" % cell_name
        driven[bit] = value

    for name, cell in before["cells"].items():
        new = after["cells"].get(name)
        if new is None or new["type"] != cell["type"] or new["parameters"] != cell["parameters"]:
            return "cell %s changed" % name
        for port, bits in cell["connections"].items():
            new_bits = new["connections"][port]
            if len(new_bits) != len(bits):
                return "port %s.%s changed width" % (name, port)
            for index, (old, now) in enumerate(zip(bits, new_bits)):
                key = (name, port, index)
                if key in rewritten:
                    if driven.get(now) != old:
                        return "pin %s.%s[%d] lost its value %s" % (name, port, index, old)
                elif old != now:
                    return "pin %s.%s[%d] was rewired" % (name, port, index)

    extra = set(after["cells"]) - set(before["cells"])
    if extra != {d[0] for d in drivers}:
        return "unexpected new cells"

    users = defaultdict(int)
    for cell in after["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if bit in driven:
                        users[bit] -= 1000
            else:
                for bit in bits:
                    if bit in driven:
                        users[bit] += 1
    for cell_name, _, bit, chunk in drivers:
        if users[bit] != len(chunk) - 1000:
            return "net of %s has %d users and drivers" % (cell_name, users[bit])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--group", type=int, default=24)
    parser.add_argument("--flip-one", action="store_true")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    name, module = top_module(design)
    with open(args.source) as handle:
        before = json.load(handle)["modules"][name]

    pins, drivers = rewrite(module, args.group)
    fault = check(before, module, pins, drivers)
    if fault:
        sys.exit("localize_constants.py: check failed: " + fault)

    if args.flip_one and drivers:
        cell = module["cells"][drivers[0][0]]
        cell["parameters"]["INIT"] = INIT_OF["1" if drivers[0][1] == "0" else "0"]

    with open(args.target, "w") as handle:
        json.dump(design, handle)

    by_type = defaultdict(int)
    for _, _, cell_name, _, _ in pins:
        by_type[module["cells"][cell_name]["type"]] += 1
    print("constant pins given local drivers: %d in %d groups" % (len(pins), len(drivers)))
    for cell_type in sorted(by_type):
        print("  %-16s %6d" % (cell_type, by_type[cell_type]))


if __name__ == "__main__":
    main()
