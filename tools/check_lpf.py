#!/usr/bin/env python3
# ============================================================================
# check_lpf.py
# Pin and bank plan checker against the package database
# ============================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# ----------------------------------------------------------------------------
# Plan rules
# ----------------------------------------------------------------------------

VOLTAGE = {"LVCMOS18": 1.8, "LVCMOS33": 3.3}
BANK_BUDGET = {0: 1.8, 1: 1.8, 2: 3.3, 3: 3.3, 4: 3.3, 6: 3.3, 7: 3.3, 8: 3.3}

PIXEL_CLOCKS = {
    "cam0_pclk": ("A12", "PCLKT0_0"),
    "cam1_pclk": ("E11", "PCLKT0_1"),
    "cam2_pclk": ("D13", "PCLKT1_0"),
    "cam3_pclk": ("E13", "PCLKT1_1"),
}
PLL_INPUTS = {
    "clk_ref": ("A2", "ULC_GPLL1T_IN"),
    "usb_clk": ("W25", "LRC_GPLL0T_IN"),
}
PORT_FREQUENCY = {
    "clk_ref": 25.0,
    "cam0_pclk": 40.0,
    "cam1_pclk": 40.0,
    "cam2_pclk": 40.0,
    "cam3_pclk": 40.0,
    "usb_clk": 100.0,
}

# Configuration pins of bank 8 that must stay free: the flash chip select
# and data lines of quad SPI, and the slave SPI select.
FLASH_FUNCTIONS = [
    ("CSSPIN", re.compile(r"(^|/)CSSPIN(/|$)")),
    ("D0/MOSI", re.compile(r"^D0/")),
    ("D1/MISO", re.compile(r"^D1/")),
    ("D2", re.compile(r"^D2/")),
    ("D3", re.compile(r"^D3/")),
    ("SN", re.compile(r"^SN/")),
]

USB_TIMED = re.compile(r"^usb_(clk|data|be|txe_n|rxf_n|wr_n|rd_n|oe_n)$")

GROUP_BANKS = [
    ("camera 0", re.compile(r"^cam0_"), {0}),
    ("camera 1", re.compile(r"^cam1_"), {0}),
    ("camera 2", re.compile(r"^cam2_"), {1}),
    ("camera 3", re.compile(r"^cam3_"), {1}),
    ("IMU", re.compile(r"^imu_"), {0, 1}),
    ("reference and reset", re.compile(r"^(clk_ref|rst_n)$"), {0, 1}),
    ("SDRAM A", re.compile(r"^sda_"), {6, 7}),
    ("SDRAM B", re.compile(r"^sdb_"), {2, 3}),
    ("USB bridge", USB_TIMED, {3, 4}),
    ("bridge control", re.compile(r"^(usb_reset_n|usb_wakeup_n|usb_siwu_n|led)$"), {8}),
]

IOBUF_KEYS = {
    "IO_TYPE": set(VOLTAGE),
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}

# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

RE_LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
RE_IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_]+)+)\s*;$')
RE_FREQ = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$')
RE_BANK = re.compile(r'^BANK\s+([0-9]+)\s+VCCIO\s+([0-9]+(?:\.[0-9]+)?)\s+V\s*;$')
RE_PORT = re.compile(r'^([A-Za-z_][A-Za-z0-9_]*)(?:\[([0-9]+):([0-9]+)\])?$')


def base_name(port):
    return port.split("[", 1)[0]


def read_ports(path, faults):
    ports = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            match = RE_PORT.match(fields[0]) if len(fields) == 3 else None
            if not match or fields[1] not in ("in", "out", "inout") or fields[2] not in VOLTAGE:
                faults.append("%s:%d: cannot parse port line '%s'" % (path, number, line))
                continue
            name, msb, lsb = match.groups()
            if msb is None:
                names = [name]
            else:
                high, low = int(msb), int(lsb)
                step = -1 if high >= low else 1
                names = ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            for port in names:
                if port in ports:
                    faults.append("%s:%d: port %s listed twice" % (path, number, port))
                ports[port] = (fields[1], fields[2])
    return ports


def read_lpf(path, faults):
    lpf = {"locate": {}, "iobuf": {}, "freq": {}, "bank": {}}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            match = RE_LOCATE.match(line)
            if match:
                port, site = match.groups()
                lpf["locate"].setdefault(port, []).append((site, where))
                continue
            match = RE_IOBUF.match(line)
            if match:
                port = match.group(1)
                attrs = {}
                for pair in match.group(2).split():
                    key, value = pair.split("=", 1)
                    if key not in IOBUF_KEYS:
                        faults.append("%s: unknown IOBUF attribute %s" % (where, key))
                    elif value not in IOBUF_KEYS[key]:
                        faults.append("%s: bad value %s=%s" % (where, key, value))
                    elif key in attrs:
                        faults.append("%s: %s given twice" % (where, key))
                    attrs[key] = value
                lpf["iobuf"].setdefault(port, []).append((attrs, where))
                continue
            match = RE_FREQ.match(line)
            if match:
                kind, name, value = match.groups()
                key = (kind, name)
                if key in lpf["freq"]:
                    faults.append("%s: second FREQUENCY for %s %s" % (where, kind, name))
                lpf["freq"][key] = float(value)
                continue
            match = RE_BANK.match(line)
            if match:
                bank, volts = int(match.group(1)), float(match.group(2))
                if bank in lpf["bank"]:
                    faults.append("%s: second VCCIO for bank %d" % (where, bank))
                lpf["bank"][bank] = volts
                continue
            faults.append("%s: cannot parse '%s'" % (where, line))
    return lpf


def read_package(path):
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, place in database["packages"][PACKAGE].items():
        info = meta.get((place["row"], place["col"], place["pio"]))
        if info is None:
            continue
        pins[pin] = {
            "bank": info["bank"],
            "function": info.get("function", ""),
            "row": place["row"],
            "col": place["col"],
        }
    return pins

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def check(ports, lpf, pins, faults):
    site_of = {}
    standard_of = {}

    # one pin and one buffer per port
    for port in ports:
        locates = lpf["locate"].get(port, [])
        buffers = lpf["iobuf"].get(port, [])
        if not locates:
            faults.append("port %s has no LOCATE" % port)
        elif len(locates) > 1:
            faults.append("port %s located %d times" % (port, len(locates)))
        else:
            site_of[port] = locates[0][0]
        if not buffers:
            faults.append("port %s has no IOBUF" % port)
        elif len(buffers) > 1:
            faults.append("port %s has %d IOBUF lines" % (port, len(buffers)))
        else:
            attrs, where = buffers[0]
            if "IO_TYPE" not in attrs:
                faults.append("%s: port %s has no IO_TYPE" % (where, port))
            else:
                standard_of[port] = attrs["IO_TYPE"]
                if attrs["IO_TYPE"] != ports[port][1]:
                    faults.append("%s: port %s is %s, port list says %s"
                                  % (where, port, attrs["IO_TYPE"], ports[port][1]))
                if "DRIVE" in attrs and attrs["IO_TYPE"] != "LVCMOS33":
                    faults.append("%s: DRIVE on %s is ignored by Trellis on 1.8 V pins" % (where, port))
    for kind in ("locate", "iobuf"):
        for port, entries in lpf[kind].items():
            if port not in ports:
                faults.append("%s: %s is not a top-level port" % (entries[0][-1], port))

    # pins exist and are used once
    used = {}
    for port, site in sorted(site_of.items()):
        if site not in pins:
            faults.append("port %s: pin %s is not a user pin of %s" % (port, site, PACKAGE))
            continue
        if site in used:
            faults.append("pin %s used by %s and %s" % (site, used[site], port))
        used[site] = port

    # bank supplies
    bank_volts = {}
    bank_ports = {}
    for port, site in site_of.items():
        if site not in pins or port not in standard_of:
            continue
        bank = pins[site]["bank"]
        bank_volts.setdefault(bank, set()).add(VOLTAGE[standard_of[port]])
        bank_ports.setdefault(bank, []).append(port)
    for bank in sorted(bank_volts):
        volts = bank_volts[bank]
        if len(volts) > 1:
            faults.append("bank %d mixes VCCIO %s" % (bank, " and ".join("%.1f V" % v for v in sorted(volts))))
        budget = BANK_BUDGET.get(bank)
        for value in sorted(volts):
            if budget is None:
                faults.append("bank %d is outside the bank budget" % bank)
            elif value != budget:
                wrong = sorted(p for p in bank_ports[bank] if VOLTAGE[standard_of[p]] == value)
                faults.append("bank %d budget is %.1f V, %s at %.1f V" % (bank, budget, ", ".join(wrong), value))
        declared = lpf["bank"].get(bank)
        if declared is None:
            faults.append("bank %d has no BANK VCCIO line" % bank)
        elif budget is not None and declared != budget:
            faults.append("bank %d declared %.1f V, budget %.1f V" % (bank, declared, budget))
    for bank, declared in lpf["bank"].items():
        if BANK_BUDGET.get(bank) != declared:
            faults.append("BANK %d VCCIO %.1f V does not match the bank budget" % (bank, declared))

    # dedicated clock pins
    for port, (pin, function) in sorted(list(PIXEL_CLOCKS.items()) + list(PLL_INPUTS.items())):
        site = site_of.get(port)
        if site is None or site not in pins:
            continue
        if site != pin or pins[site]["function"] != function:
            faults.append("port %s on %s (%s), must be on %s (%s)"
                          % (port, site, pins[site]["function"] or "no function", pin, function))

    # configuration pins of bank 8
    for port, site in sorted(site_of.items()):
        if site not in pins or pins[site]["bank"] != 8:
            continue
        for label, pattern in FLASH_FUNCTIONS:
            if pattern.search(pins[site]["function"]):
                faults.append("port %s on configuration pin %s (%s)" % (port, site, label))

    # sides and banks of every group
    for port, site in sorted(site_of.items()):
        if site not in pins:
            continue
        bank = pins[site]["bank"]
        groups = [(label, banks) for label, pattern, banks in GROUP_BANKS if pattern.match(base_name(port))]
        if not groups:
            faults.append("port %s belongs to no group of the plan" % port)
            continue
        label, banks = groups[0]
        if bank not in banks:
            faults.append("port %s of %s in bank %d, plan allows bank %s"
                          % (port, label, bank, " or ".join(str(b) for b in sorted(banks))))

    # SDRAM B keeps the upper part of bank 3, the bridge the lower part
    sdram_rows = [pins[s]["row"] for p, s in site_of.items()
                  if p.startswith("sdb_") and s in pins and pins[s]["bank"] == 3]
    bridge_rows = [pins[s]["row"] for p, s in site_of.items()
                   if USB_TIMED.match(base_name(p)) and s in pins and pins[s]["bank"] == 3]
    if sdram_rows and bridge_rows and max(sdram_rows) >= min(bridge_rows):
        faults.append("bank 3: SDRAM B reaches row %d, below the bridge from row %d"
                      % (max(sdram_rows), min(bridge_rows)))

    # clock constraints
    for port, value in sorted(PORT_FREQUENCY.items()):
        given = lpf["freq"].get(("PORT", port))
        if given is None:
            faults.append("no FREQUENCY PORT for %s" % port)
        elif given != value:
            faults.append("FREQUENCY PORT %s is %g MHz, plan %g MHz" % (port, given, value))
    for (kind, name), value in sorted(lpf["freq"].items()):
        if kind == "PORT" and name not in ports:
            faults.append("FREQUENCY PORT %s is not a top-level port" % name)

    return used


def main():
    parser = argparse.ArgumentParser(description="check the pin and bank plan")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "pipers_vio.lpf"))
    parser.add_argument("--ports", default=os.path.join(ROOT, "tools", "ports.txt"))
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    args = parser.parse_args()

    faults = []
    try:
        ports = read_ports(args.ports, faults)
        lpf = read_lpf(args.lpf, faults)
        pins = read_package(args.iodb)
    except (OSError, ValueError, KeyError) as error:
        print("check_lpf: cannot run: %s" % error)
        return 2
    if not ports:
        faults.append("%s lists no ports" % args.ports)

    used = check(ports, lpf, pins, faults)

    for fault in faults:
        print(fault)
    if faults:
        print("check_lpf: %d faults" % len(faults))
        return 1
    banks = sorted({pins[s]["bank"] for s in used})
    print("check_lpf: %d ports on %d pins in banks %s, no faults"
          % (len(ports), len(used), " ".join(str(b) for b in banks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
