#!/usr/bin/env python3
# ============================================================================
# timing_census.py
# Every late register input of a routed ECP5 design
# ============================================================================
"""Usage:
  timing_census.py --sdf SDF --routed ROUTED_JSON --report REPORT_JSON
                   [--lpf LPF] [--worst N] [--tolerance NS]
                   [--out TEXT] [--json JSON]

The SDF is written by nextpnr-ecp5 from the routed JSON without routing it
again (--no-pack --no-place --no-route --sdf). The report is the one of the
routing run, written with --detailed-timing-report.
"""
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict, deque


class CensusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell types
# ----------------------------------------------------------------------------

# Clock ports of every cell type the census knows. An IOPATH from one of them
# is a clock-to-output arc, so its output is a start point.
CLOCK_PORTS = {
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_FF":   {"CLK"},
    "TRELLIS_RAMW": set(),
    "DP16KD":       {"CLKA", "CLKB"},
    "MULT18X18D":   {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B":       {"CLK0", "CLK1", "CLK2", "CLK3"},
    "TRELLIS_IO":   set(),
    "IOLOGIC":      {"CLK"},
    "SIOLOGIC":     {"CLK"},
    "DCCA":         set(),
    "EHXPLLL":      set(),
}

# Clock buffers that the clock of a register is traced back through
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI")}

PORT_BITS = 12

# Carry arcs of the odd half of a slice. nextpnr picks the carry timing of a
# TRELLIS_COMB from its place in the slice, which a design read back with
# --no-place does not keep, so its SDF gives the even half's figures to both
# halves. The odd half's figures (speed grade 8) replace them. Entries are
# (from, to): (even-half delay, odd-half delay) in ns.
ODD_CARRY_ARCS = {
    ("FCI", "F"):   (0.328, 0.293),
    ("FCI", "FCO"): (0.056, 0.0),
}


# ----------------------------------------------------------------------------
# SDF reader
# ----------------------------------------------------------------------------

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TRIPLE = rf"\(({NUMBER}):({NUMBER}):({NUMBER})\)"
TIMESCALES = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}

HEADER_LINE = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "((?:[^"]|"")*)"\)$')
DIVIDER_LINE = re.compile(r"^\(DIVIDER (\S)\)$")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (\S+)\)$")
CELLTYPE_LINE = re.compile(r'^\(CELLTYPE "((?:[^"]|"")*)"\)$')
INSTANCE_LINE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
INTERCONNECT_LINE = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH_LINE = re.compile(rf"^\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD_LINE = re.compile(
    rf"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")

# construct, the construct it must sit in
OPENERS = {
    "(DELAYFILE": ("DELAYFILE", None),
    "(CELL": ("CELL", "DELAYFILE"),
    "(DELAY": ("DELAY", "CELL"),
    "(ABSOLUTE": ("ABSOLUTE", "DELAY"),
    "(TIMINGCHECK": ("TIMINGCHECK", "CELL"),
}


def unescape(name):
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


class Timing:
    """Cells, pins and arcs of the SDF, with pins packed as integers."""

    def __init__(self):
        self.cell_names = []
        self.cell_types = []
        self.cell_index = {}
        self.port_names = []
        self.port_index = {}
        self.net_arcs = defaultdict(list)
        self.cell_arcs = defaultdict(list)
        self.fan_in = Counter()
        self.launches = []
        self.checks = {}
        self.design = "?"
        self.scale = None

    def cell(self, name):
        index = self.cell_index.get(name)
        if index is None:
            index = len(self.cell_names)
            self.cell_index[name] = index
            self.cell_names.append(name)
            self.cell_types.append(None)
        return index

    def port(self, name):
        index = self.port_index.get(name)
        if index is None:
            index = len(self.port_names)
            if index >= 1 << PORT_BITS:
                raise CensusError("more than %d distinct port names" % (1 << PORT_BITS))
            self.port_index[name] = index
            self.port_names.append(name)
        return index

    def pin(self, cell, port):
        return (cell << PORT_BITS) | port

    def pin_cell(self, pin):
        return pin >> PORT_BITS

    def pin_name(self, pin):
        return "%s/%s" % (self.cell_names[pin >> PORT_BITS],
                          self.port_names[pin & ((1 << PORT_BITS) - 1)])

    def pin_port(self, pin):
        return self.port_names[pin & ((1 << PORT_BITS) - 1)]


def worst(groups):
    return max(float(value) for value in groups)


def read_sdf(path, odd_carries):
    timing = Timing()
    stack = []
    cell = None
    celltype = None
    instance = None
    closed = False
    clock_arcs = []

    try:
        handle = open(path)
    except OSError as error:
        raise CensusError("cannot read SDF: %s" % error)

    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = "%s:%d" % (path, number)
            if not line:
                continue
            if closed:
                raise CensusError("%s: text after the end of the delay file: %s" % (where, line[:80]))

            # nesting
            if line in OPENERS:
                name, parent = OPENERS[line]
                if (stack[-1] if stack else None) != parent:
                    raise CensusError("%s: %s outside %s" % (where, name, parent))
                stack.append(name)
                if name == "CELL":
                    celltype = instance = None
                if name in ("DELAY", "TIMINGCHECK"):
                    if celltype is None or instance is None:
                        raise CensusError("%s: %s before CELLTYPE and INSTANCE" % (where, name))
                continue
            if line == ")":
                if not stack:
                    raise CensusError("%s: unbalanced parenthesis" % where)
                if stack.pop() == "DELAYFILE":
                    closed = True
                continue
            context = stack[-1] if stack else None

            # header
            if context == "DELAYFILE":
                match = HEADER_LINE.match(line)
                if match:
                    if match.group(1) == "DESIGN":
                        timing.design = match.group(2)
                    continue
                match = DIVIDER_LINE.match(line)
                if match:
                    if match.group(1) != "/":
                        raise CensusError("%s: divider '%s' is not supported" % (where, match.group(1)))
                    continue
                match = TIMESCALE_LINE.match(line)
                if match:
                    if match.group(1) not in TIMESCALES:
                        raise CensusError("%s: timescale %s is not supported" % (where, match.group(1)))
                    timing.scale = TIMESCALES[match.group(1)]
                    continue

            # cell header
            elif context == "CELL":
                match = CELLTYPE_LINE.match(line)
                if match and celltype is None:
                    celltype = match.group(1).replace('""', '"')
                    continue
                match = INSTANCE_LINE.match(line)
                if match and celltype is not None and instance is None:
                    instance = unescape(match.group(1))
                    if instance:
                        if celltype not in CLOCK_PORTS:
                            raise CensusError("%s: cell %s has type %s, which the census does not know"
                                              % (where, instance, celltype))
                        cell = timing.cell(instance)
                        if timing.cell_types[cell] is not None:
                            raise CensusError("%s: cell %s is listed twice" % (where, instance))
                        timing.cell_types[cell] = celltype
                    else:
                        cell = None
                    continue

            # delays
            elif context == "ABSOLUTE":
                if timing.scale is None:
                    raise CensusError("%s: delay before TIMESCALE" % where)
                match = INTERCONNECT_LINE.match(line)
                if match and cell is None:
                    source, sink = [], []
                    for token, out in ((match.group(1), source), (match.group(2), sink)):
                        name, slash, port = token.rpartition("/")
                        if not slash or not name:
                            raise CensusError("%s: cannot split pin %s" % (where, token))
                        out.append(timing.pin(timing.cell(unescape(name)), timing.port(unescape(port))))
                    delay = worst(match.group(5, 8)) * timing.scale
                    timing.net_arcs[source[0]].append((sink[0], delay))
                    timing.fan_in[sink[0]] += 1
                    continue
                match = IOPATH_LINE.match(line)
                if match and cell is not None:
                    source_port = unescape(match.group(1))
                    source = timing.pin(cell, timing.port(source_port))
                    sink = timing.pin(cell, timing.port(unescape(match.group(2))))
                    delay = worst(match.group(5, 8)) * timing.scale
                    odd = ODD_CARRY_ARCS.get((source_port, timing.pin_port(sink)))
                    if odd and instance in odd_carries:
                        if not any(abs(delay - figure) < 0.0005 for figure in odd):
                            raise CensusError("%s: carry delay %.3f ns of %s is neither half's figure for speed 8"
                                              % (where, delay, instance))
                        delay = odd[1]
                    if source_port in CLOCK_PORTS[celltype]:
                        clock_arcs.append((cell, source_port, sink, delay))
                    else:
                        timing.cell_arcs[source].append((sink, delay))
                        timing.fan_in[sink] += 1
                    continue

            # setup checks
            elif context == "TIMINGCHECK":
                match = SETUPHOLD_LINE.match(line)
                if match and cell is not None:
                    clock_port = unescape(match.group(4))
                    if clock_port not in CLOCK_PORTS[celltype]:
                        raise CensusError("%s: %s port %s is not a clock port the census knows"
                                          % (where, celltype, clock_port))
                    data = timing.pin(cell, timing.port(unescape(match.group(2))))
                    key = (data, clock_port)
                    entry = (match.group(3), float(match.group(7)) * timing.scale)
                    previous = timing.checks.get(key)
                    if previous is not None and previous[0] != entry[0]:
                        raise CensusError("%s: %s checked against both clock edges" % (where, timing.pin_name(data)))
                    if previous is None or previous[1] < entry[1]:
                        timing.checks[key] = entry
                    continue

            raise CensusError("%s: cannot parse SDF line: %s" % (where, line[:120]))

    if stack or not closed:
        raise CensusError("%s: SDF ends inside %s (truncated file?)" % (path, stack[-1] if stack else "nothing"))
    for index, kind in enumerate(timing.cell_types):
        if kind is None:
            raise CensusError("%s: pin of cell %s, which has no CELL entry" % (path, timing.cell_names[index]))
    timing.launches = clock_arcs
    return timing


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

ROUTING_LINE = re.compile(r'^(\s*"ROUTING": )"[^"\\]*"(,?)\s*$')


def read_routed(path):
    """Read the routed JSON without the routing strings, which are most of it."""
    kept = []
    try:
        with open(path) as handle:
            for line in handle:
                if '"ROUTING"' in line:
                    match = ROUTING_LINE.match(line)
                    if match is None:
                        raise CensusError("%s: cannot parse routing line: %s" % (path, line.strip()[:80]))
                    line = match.group(1) + '""' + match.group(2) + "\n"
                kept.append(line)
    except OSError as error:
        raise CensusError("cannot read routed netlist: %s" % error)
    try:
        data = json.loads("".join(kept))
    except ValueError as error:
        raise CensusError("cannot parse routed netlist %s: %s" % (path, error))
    del kept

    modules = data.get("modules", {})
    if len(modules) != 1:
        raise CensusError("%s: expected one module, found %d" % (path, len(modules)))
    top = next(iter(modules.values()))

    netlist = {"cells": {}, "net_name": {}, "driver": {}}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        connections = {port: bits[0] for port, bits in cell.get("connections", {}).items()
                       if len(bits) == 1 and isinstance(bits[0], int)}
        netlist["cells"][name] = {
            "type": cell["type"],
            "connections": connections,
            "parameters": {key: value for key, value in cell.get("parameters", {}).items()
                           if key.endswith("MUX")},
            "hdlname": cell.get("attributes", {}).get("hdlname"),
            "odd_carry": cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "CCU2"
                         and cell.get("attributes", {}).get("NEXTPNR_BEL", "").endswith(".K1"),
        }
        for port, bit in connections.items():
            if directions.get(port) == "output":
                netlist["driver"][bit] = (name, port)
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            known = netlist["net_name"].get(bit)
            if known is None or (known.startswith("$") and not name.startswith("$")):
                netlist["net_name"][bit] = name
    return netlist


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

FREQUENCY_LINE = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+(' + NUMBER + r')\s*MHZ\s*;$', re.I)


def read_lpf(path):
    clocks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError("cannot read LPF: %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not re.match(r"^FREQUENCY\b", text, re.I):
                continue
            match = FREQUENCY_LINE.match(text)
            if match is None:
                raise CensusError("%s:%d: cannot parse frequency line: %s" % (path, number, text))
            clocks[match.group(2)] = float(match.group(3))
    return clocks


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CensusError("cannot read timing report: %s" % error)
    except ValueError as error:
        raise CensusError("cannot parse timing report %s: %s" % (path, error))
    for key in ("fmax", "critical_paths", "detailed_net_timings"):
        if key not in report:
            raise CensusError("timing report %s has no %s (write it with --detailed-timing-report)" % (path, key))
    return report


def clock_table(report, lpf_clocks):
    clocks = dict(lpf_clocks)
    for name, entry in report["fmax"].items():
        constraint = float(entry["constraint"])
        if name in clocks and abs(clocks[name] - constraint) > 1e-6:
            raise CensusError("clock %s is %g MHz in the LPF but %g MHz in the report"
                              % (name, clocks[name], constraint))
        clocks[name] = constraint
    if not clocks:
        raise CensusError("no clock constraint in the report or the LPF")
    return clocks


def trace_clock(netlist, bit, clocks, lpf_clocks):
    """Name of the constrained clock that reaches a clock pin.

    The clock is traced back through global buffers and the input pad, and
    takes the LPF's name where the report names the buffered net."""
    seen = set()
    found = []
    while bit not in seen:
        seen.add(bit)
        name = netlist["net_name"].get(bit)
        if name in clocks:
            found.append(name)
        driver = netlist["driver"].get(bit)
        if driver is None:
            break
        cell = netlist["cells"][driver[0]]
        if cell["type"] == "TRELLIS_IO":
            port_name = driver[0][:-len("$tr_io")] if driver[0].endswith("$tr_io") else driver[0]
            if port_name in clocks:
                found.append(port_name)
            break
        buffer = CLOCK_BUFFERS.get(cell["type"])
        if buffer is None or driver[1] != buffer[0] or buffer[1] not in cell["connections"]:
            break
        bit = cell["connections"][buffer[1]]
    if not found:
        return None
    named = [name for name in found if name in lpf_clocks] or found
    for name in found:
        if abs(clocks[name] - clocks[named[0]]) > 1e-6:
            raise CensusError("clock %s is %g MHz but the %s behind it is %g MHz"
                              % (name, clocks[name], named[0], clocks[named[0]]))
    return named[0]


# ----------------------------------------------------------------------------
# Arrival times
# ----------------------------------------------------------------------------

def place_clocks(timing, netlist, clocks, lpf_clocks):
    """Clock and edge of every start point and endpoint."""
    clock_of = {}
    net_clock = {}

    def clock_pin(cell, port, what):
        key = (cell, port)
        if key in clock_of:
            return clock_of[key]
        name = timing.cell_names[cell]
        connections = netlist["cells"][name]["connections"]
        if port not in connections:
            raise CensusError("%s %s/%s: clock port %s is not connected" % (what, name, port, port))
        bit = connections[port]
        clock = trace_clock(netlist, bit, clocks, lpf_clocks)
        if clock is None:
            raise CensusError("%s %s/%s: clock net %s does not lead to a constrained clock"
                              % (what, name, port, netlist["net_name"].get(bit, "bit %d" % bit)))
        clock_of[key] = clock
        net_clock[netlist["net_name"].get(bit)] = clock
        return clock

    edge_of = {}
    for (data, clock_port), (edge, setup) in timing.checks.items():
        cell = timing.pin_cell(data)
        known = edge_of.setdefault((cell, clock_port), edge)
        if known != edge:
            raise CensusError("%s: clock %s is used on both edges" % (timing.cell_names[cell], clock_port))

    endpoints = []
    for (data, clock_port), (edge, setup) in timing.checks.items():
        clock = clock_pin(timing.pin_cell(data), clock_port, "endpoint")
        endpoints.append((data, clock, edge, setup))

    # nextpnr lists clock-to-output arcs of block RAM ports whose clock is
    # not connected, which launch nothing
    starts = []
    for cell, port, out, delay in timing.launches:
        if port not in netlist["cells"][timing.cell_names[cell]]["connections"]:
            continue
        clock = clock_pin(cell, port, "start point")
        edge = edge_of.get((cell, port))
        inverted = netlist["cells"][timing.cell_names[cell]]["parameters"].get(port + "MUX") == "INV"
        parameter_edge = "negedge" if inverted else "posedge"
        if edge is not None and edge != parameter_edge:
            raise CensusError("%s: %s edge differs between the SDF and the %sMUX parameter"
                              % (timing.cell_names[cell], port, port))
        starts.append((out, clock, parameter_edge, delay))
    return starts, endpoints, net_clock


LAUNCH, NET, CELL = "clock-to-output", "net", "cell"


def propagate(timing, starts):
    """Latest arrival at every pin from every clock edge, with its predecessor."""
    events = []
    event_index = {}
    arrival = {}
    for number, (out, clock, edge, delay) in enumerate(starts):
        event = event_index.setdefault((clock, edge), len(event_index))
        if event == len(events):
            events.append((clock, edge))
        slot = arrival.setdefault(out, {})
        if event not in slot or slot[event][0] < delay:
            slot[event] = (delay, -1 - number, delay, LAUNCH)

    fan_in = dict(timing.fan_in)
    pins = set(timing.net_arcs) | set(timing.cell_arcs) | set(fan_in)
    ready = deque(pin for pin in pins if pin not in fan_in)
    done = 0
    net_arcs = timing.net_arcs
    cell_arcs = timing.cell_arcs
    while ready:
        pin = ready.popleft()
        done += 1
        here = arrival.get(pin)
        for kind, arcs in ((NET, net_arcs.get(pin, ())), (CELL, cell_arcs.get(pin, ()))):
            for sink, delay in arcs:
                if here:
                    slot = arrival.get(sink)
                    if slot is None:
                        slot = arrival[sink] = {}
                    for event, entry in here.items():
                        time = entry[0] + delay
                        old = slot.get(event)
                        if old is None or old[0] < time:
                            slot[event] = (time, pin, delay, kind)
                left = fan_in[sink] - 1
                fan_in[sink] = left
                if left == 0:
                    ready.append(sink)
    if done != len(pins):
        stuck = sorted(timing.pin_name(pin) for pin, left in fan_in.items() if left > 0)
        raise CensusError("combinational loop through %d pins, for example %s"
                          % (len(stuck), ", ".join(stuck[:5])))
    return events, arrival


def trace_path(timing, arrival, pin, event):
    """Segments from the start point to a pin: (kind, from pin, to pin, delay)."""
    segments = []
    while True:
        _, previous, delay, kind = arrival[pin][event]
        if kind == LAUNCH:
            segments.append((kind, pin, pin, delay))
            break
        segments.append((kind, previous, pin, delay))
        pin = previous
    segments.reverse()
    return segments


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def split_hierarchy(name):
    depth = 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:position], name[position + 1:]
    return None, name


def unit_of(name, netlist, timing=None):
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
    if not name.startswith("$"):
        unit, _ = split_hierarchy(name)
        return unit or "top"
    hdlname = netlist["cells"].get(name, {}).get("hdlname")
    if hdlname and " " in hdlname:
        return hdlname.split(" ")[0]
    return "top"


GENERATED_NAME = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|PFUMX|L6MUX21|DPR16X4|TRELLIS_DPR16X4)(_|$)")


def register_of(name):
    """Register bank of a cell name, marked with ~ where Yosys made the name up.

    Yosys names a flip-flop after a net next to it, so a bank name ending in
    ~ is the nearest named signal rather than the register itself."""
    if "$" in name[1:]:
        name = name[0] + name[1:].split("$")[0]
    name = re.sub(r"\.\d+\.\d+$", "", name)
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    match = GENERATED_NAME.search(name)
    if match:
        name = name[:match.start()] + "~"
    return name


PIN_CLASSES = {"DI": "data", "M": "data", "CE": "ce", "LSR": "lsr"}


def pin_class(port):
    return PIN_CLASSES.get(port, port.rstrip("0123456789") or port)


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

def net_of(timing, netlist, pin):
    cell = netlist["cells"][timing.cell_names[timing.pin_cell(pin)]]
    bit = cell["connections"].get(timing.pin_port(pin))
    if bit is None:
        return "?"
    return netlist["net_name"].get(bit, "bit %d" % bit)


def describe(timing, netlist, segments, setup, budget, clock, period, capture_edge, launch_edge):
    route = sum(delay for kind, _, _, delay in segments if kind == "net")
    arrival = sum(delay for _, _, _, delay in segments)
    longest = max((segment for segment in segments if segment[0] == "net"),
                  key=lambda segment: segment[3], default=None)
    fanout, fanout_net = 0, "-"
    for kind, source, _, _ in segments:
        if kind == "net":
            count = len(timing.net_arcs.get(source, ()))
            if count > fanout:
                fanout, fanout_net = count, net_of(timing, netlist, source)
    start, end = segments[0][1], segments[-1][2]
    start_cell = timing.cell_names[timing.pin_cell(start)]
    end_cell = timing.cell_names[timing.pin_cell(end)]
    path_time = arrival + setup
    cycles = budget / period
    return {
        "unit": unit_of(end_cell, netlist),
        "clock": clock,
        "endpoint": timing.pin_name(end),
        "register": register_of(end_cell),
        "pin": pin_class(timing.pin_port(end)),
        "capture_edge": capture_edge,
        "start": timing.pin_name(start),
        "start_register": register_of(start_cell),
        "start_unit": unit_of(start_cell, netlist),
        "launch_edge": launch_edge,
        "arrival": round(arrival, 3),
        "setup": round(setup, 3),
        "required": round(budget, 3),
        "slack": round(budget - path_time, 3),
        "mhz": round(1000.0 * cycles / path_time, 2) if path_time > 0 else None,
        "levels": sum(1 for segment in segments if segment[0] == "cell"),
        "clock_to_output": round(segments[0][3], 3),
        "route": round(route, 3),
        "route_share": round(route / arrival, 3) if arrival > 0 else 0.0,
        "longest_net": net_of(timing, netlist, longest[1]) if longest else "-",
        "longest_net_delay": round(longest[3], 3) if longest else 0.0,
        "max_fanout": fanout,
        "max_fanout_net": fanout_net,
        "path": [[kind, timing.pin_name(source), timing.pin_name(sink), round(delay, 3)]
                 for kind, source, sink, delay in segments],
    }


def parse_event(text, net_clock, clocks, what):
    match = re.match(r"^(posedge|negedge) (\S+)$", text)
    if match is None:
        raise CensusError("%s: cannot parse clock event '%s'" % (what, text))
    name = match.group(2)
    clock = net_clock.get(name, name if name in clocks else None)
    if clock is None:
        raise CensusError("%s: clock %s of the report is not a clock of the design" % (what, name))
    return clock, match.group(1)


def compare_with_report(timing, report, arrival, events, checks, net_clock, clocks, tolerance):
    """Arrivals of the census against nextpnr's own, endpoint by endpoint."""
    event_index = {event: number for number, event in enumerate(events)}
    pins = {}
    for number, name in enumerate(timing.cell_names):
        pins[name] = number

    def pin_of(cell, port, what):
        if cell not in pins or port not in timing.port_index:
            raise CensusError("%s: pin %s/%s of the report is not in the SDF" % (what, cell, port))
        return timing.pin(pins[cell], timing.port_index[port])

    # The event of a net in the detailed timings does not tell the launch
    # clock of each arrival, so every arrival that nextpnr gives at a
    # register input must match one of the census's arrivals there, and the
    # latest of each side must match.
    reported = defaultdict(list)
    for net in report["detailed_net_timings"]:
        if net["event"] == "<async>":
            continue
        parse_event(net["event"], net_clock, clocks, "detailed net timing of " + net["net"])
        for endpoint in net["endpoints"]:
            pin = pin_of(endpoint["cell"], endpoint["port"], "net " + net["net"])
            if any((pin, port) in checks for port in CLOCK_PORTS[timing.cell_types[timing.pin_cell(pin)]]):
                reported[pin].append(float(endpoint["delay"][1]))

    compared = 0
    largest = 0.0
    largest_at = "-"
    for pin, delays in reported.items():
        ours = [entry[0] for entry in arrival.get(pin, {}).values()]
        if not ours:
            raise CensusError("nextpnr times %s, which the census reaches from no clock" % timing.pin_name(pin))
        differences = [min(abs(delay - time) for time in ours) for delay in delays]
        differences.append(abs(max(delays) - max(ours)))
        compared += 1
        if max(differences) > largest:
            largest, largest_at = max(differences), timing.pin_name(pin)

    paths = []
    for path in report["critical_paths"]:
        if "<async>" in (path["from"], path["to"]):
            continue
        launch = parse_event(path["from"], net_clock, clocks, "critical path")
        capture = parse_event(path["to"], net_clock, clocks, "critical path")
        last = path["path"][-1]["to"]
        first = path["path"][0]["from"]
        total = sum(float(segment["delay"]) for segment in path["path"])
        pin = pin_of(last["cell"], last["port"], "critical path")
        event = event_index.get(launch)
        ours = arrival.get(pin, {}).get(event) if event is not None else None
        if ours is None:
            raise CensusError("critical path %s -> %s ends at %s/%s, which the census does not reach"
                              % (path["from"], path["to"], last["cell"], last["port"]))
        setup = max((checks[(pin, port)][1] for port in CLOCK_PORTS[timing.cell_types[timing.pin_cell(pin)]]
                     if (pin, port) in checks), default=0.0)
        start = trace_path(timing, arrival, pin, event)[0][1]
        paths.append({
            "launch": "%s %s" % (launch[1], launch[0]),
            "capture": "%s %s" % (capture[1], capture[0]),
            "endpoint": "%s/%s" % (last["cell"], last["port"]),
            "nextpnr_start": "%s/%s" % (first["cell"], first["port"]),
            "census_start": timing.pin_name(start),
            "nextpnr": round(total, 3),
            "census": round(ours[0] + setup, 3),
            "difference": round(ours[0] + setup - total, 3),
        })
        if abs(ours[0] + setup - total) > largest:
            largest, largest_at = abs(ours[0] + setup - total), "critical path to %s/%s" % (last["cell"], last["port"])

    if compared == 0:
        raise CensusError("the report times no register input that the census knows")
    agreement = {"endpoints_compared": compared, "largest_difference": round(largest, 4),
                 "largest_at": largest_at, "tolerance": tolerance, "critical_paths": paths}
    if largest > tolerance:
        raise CensusError("census differs from nextpnr by %.3f ns at %s (tolerance %.3f ns)"
                          % (largest, largest_at, tolerance))
    return agreement


def census(timing, netlist, clocks, lpf_clocks, report, tolerance):
    starts, endpoints, net_clock = place_clocks(timing, netlist, clocks, lpf_clocks)
    events, arrival = propagate(timing, starts)
    agreement = compare_with_report(timing, report, arrival, events, timing.checks, net_clock, clocks, tolerance)

    used = {clock for _, clock, _, _ in endpoints} | {clock for _, clock, _, _ in starts}
    summary = {clock: {"mhz": clocks[clock], "period": round(1000.0 / clocks[clock], 3), "endpoints": 0,
                       "late": 0, "other_clock_only": 0, "unclocked": 0, "worst": None, "nextpnr_mhz": None}
               for clock in used}
    for name, entry in report["fmax"].items():
        clock = net_clock.get(name, name)
        if clock not in summary:
            raise CensusError("report clock %s drives no register of the design" % name)
        summary[clock]["nextpnr_mhz"] = round(float(entry["achieved"]), 2)
    late = []
    unit_worst = {}
    for pin, clock, edge, setup in endpoints:
        period = 1000.0 / clocks[clock]
        entry = summary[clock]
        entry["endpoints"] += 1
        here = arrival.get(pin, {})
        choice = None
        for event, (time, _, _, _) in here.items():
            launch_clock, launch_edge = events[event]
            if launch_clock != clock:
                continue
            budget = period if launch_edge == edge else period / 2
            slack = budget - time - setup
            if choice is None or slack < choice[0]:
                choice = (slack, event, budget, launch_edge)
        if choice is None:
            entry["other_clock_only" if here else "unclocked"] += 1
            continue
        slack, event, budget, launch_edge = choice
        needed = slack < 0
        unit = unit_of(timing.cell_names[timing.pin_cell(pin)], netlist)
        best = unit_worst.get((unit, clock))
        if not needed and best is not None and best["slack"] <= slack:
            continue
        segments = trace_path(timing, arrival, pin, event)
        record = describe(timing, netlist, segments, setup, budget, clock, period, edge, launch_edge)
        if best is None or record["slack"] < best["slack"]:
            unit_worst[(unit, clock)] = record
        if entry["worst"] is None or record["slack"] < entry["worst"]["slack"]:
            entry["worst"] = record
        if needed:
            entry["late"] += 1
            late.append(record)
    late.sort(key=lambda record: record["slack"])
    return summary, late, unit_worst, agreement


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rule(title):
    return ["", "=" * 78, title, "=" * 78, ""]


def causes_of(records):
    groups = defaultdict(list)
    for record in records:
        groups[(record["unit"], record["clock"], record["register"], record["pin"])].append(record)
    causes = []
    for (unit, clock, register, pin), members in groups.items():
        starts = Counter(member["start_register"] for member in members)
        worst_record = min(members, key=lambda member: member["slack"])
        causes.append({
            "unit": unit, "clock": clock, "register": register, "pin": pin, "count": len(members),
            "worst_slack": worst_record["slack"], "worst_arrival": worst_record["arrival"],
            "start_register": starts.most_common(1)[0][0], "starts": len(starts),
            "levels": max(member["levels"] for member in members),
            "route_share": round(sum(member["route_share"] for member in members) / len(members), 3),
            "longest_net_delay": max(member["longest_net_delay"] for member in members),
        })
    causes.sort(key=lambda cause: (-cause["count"], cause["worst_slack"]))
    return causes


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def start_causes_of(records):
    groups = defaultdict(list)
    for record in records:
        groups[(fold(record["unit"]), record["clock"], record["pin"], fold(record["start_register"]))].append(record)
    causes = []
    for (unit, clock, pin, start), members in groups.items():
        registers = Counter(fold(member["register"]) for member in members)
        causes.append({
            "unit": unit, "clock": clock, "pin": pin, "start_register": start, "count": len(members),
            "worst_slack": min(member["slack"] for member in members),
            "max_fanout": max(member["max_fanout"] for member in members),
            "register": registers.most_common(1)[0][0], "registers": len(registers),
        })
    causes.sort(key=lambda cause: (-cause["count"], cause["worst_slack"]))
    return causes


def edge_label(event):
    edge, clock = event.split(" ", 1)
    return clock if edge == "posedge" else clock + " (fall)"


def write_text(summary, late, unit_worst, agreement, sources, worst_count):
    lines = ["Timing census of %s" % sources["design"], ""]
    for key in ("sdf", "routed", "report", "lpf"):
        if sources.get(key):
            lines.append("%-8s %s" % (key, sources[key]))

    lines += rule("1. Clocks")
    lines.append("A register input is late when its arrival plus setup exceeds the clock's period")
    lines.append("(half of it between opposite edges). Paths between clocks are left out.")
    lines.append("")
    lines.append("%-12s %7s %8s %9s %6s %7s %9s %9s %9s" % ("clock", "MHz", "period", "endpoints", "late",
                                                            "other", "worst ns", "worst MHz", "nextpnr"))
    for clock, entry in sorted(summary.items()):
        worst_record = entry["worst"]
        lines.append("%-12s %7.2f %8.3f %9d %6d %7d %9s %9s %9s" % (
            clock, entry["mhz"], entry["period"], entry["endpoints"], entry["late"],
            entry["other_clock_only"] + entry["unclocked"],
            "%.3f" % (worst_record["arrival"] + worst_record["setup"]) if worst_record else "-",
            "%.2f" % worst_record["mhz"] if worst_record else "-",
            "%.2f" % entry["nextpnr_mhz"] if entry["nextpnr_mhz"] else "-"))
    lines.append("")
    lines.append("'other' counts register inputs reached only from other clocks or from no clock, and")
    lines.append("'nextpnr' is the frequency that nextpnr reported for the clock.")

    lines += rule("2. Agreement with nextpnr")
    lines.append("The arrivals at %d register inputs were compared with nextpnr's detailed net timings,"
                 % agreement["endpoints_compared"])
    lines.append("and each critical path with its total.")
    lines.append("The largest difference is %.4f ns (%s), tolerance %.3f ns."
                 % (agreement["largest_difference"], agreement["largest_at"], agreement["tolerance"]))
    lines.append("")
    lines.append("%-28s %9s %9s %8s  %s" % ("critical path", "nextpnr", "census", "diff", "endpoint"))
    for path in agreement["critical_paths"]:
        lines.append("%-28s %9.3f %9.3f %8.3f  %s" % (
            edge_label(path["launch"]) + " > " + edge_label(path["capture"]), path["nextpnr"], path["census"],
            path["difference"], path["endpoint"]))
        if path["nextpnr_start"] != path["census_start"]:
            lines.append("%-28s start differs: nextpnr %s, census %s" % ("", path["nextpnr_start"],
                                                                        path["census_start"]))

    units = sorted({record["unit"] for record in late} | {unit for unit, _ in unit_worst})
    clocks = sorted(summary)
    lines += rule("3. Late Register Inputs per Unit")
    header = "%-22s" % "unit" + "".join(" %11s" % clock[:11] for clock in clocks) + " %7s" % "total"
    lines.append(header)
    counts = Counter((record["unit"], record["clock"]) for record in late)
    for unit in units:
        row = [counts.get((unit, clock), 0) for clock in clocks]
        if sum(row):
            lines.append("%-22s" % unit + "".join(" %11d" % value for value in row) + " %7d" % sum(row))
    lines.append("%-22s" % "total" + "".join(" %11d" % summary[clock]["late"] for clock in clocks)
                 + " %7d" % len(late))

    lines += rule("4. Arrival Histogram")
    lines.append("Late register inputs by arrival plus setup, in steps of one nanosecond.")
    for clock in clocks:
        members = [record for record in late if record["clock"] == clock]
        if not members:
            continue
        lines.append("")
        lines.append("%s (period %.3f ns)" % (clock, summary[clock]["period"]))
        bins = Counter(int(math.floor(record["arrival"] + record["setup"])) for record in members)
        widest = max(bins.values())
        for low in range(min(bins), max(bins) + 1):
            count = bins.get(low, 0)
            bar = "#" * max(1 if count else 0, round(50 * count / widest))
            lines.append("  %3d-%-3d ns %6d  %s" % (low, low + 1, count, bar))

    causes = causes_of(late)
    lines += rule("5. Causes")
    lines.append("Late register inputs grouped by endpoint register and pin, most inputs first. The")
    lines.append("start is the commonest start register of the group. A name ending in ~ is the signal")
    lines.append("that Yosys named an unnamed register after.")
    lines.append("")
    lines.append("%4s %-16s %-9s %-7s %5s %8s %6s %6s %7s  %s" % ("rank", "unit", "clock", "pin", "count", "slack",
                                                                "levels", "route", "net ns", "register < start"))
    for rank, cause in enumerate(causes, 1):
        lines.append("%4d %-16s %-9s %-7s %5d %8.3f %6d %5.0f%% %7.3f  %s < %s%s" % (
            rank, cause["unit"][:16], cause["clock"][:9], cause["pin"][:7], cause["count"], cause["worst_slack"],
            cause["levels"],
            100 * cause["route_share"], cause["longest_net_delay"], cause["register"], cause["start_register"],
            " (+%d more)" % (cause["starts"] - 1) if cause["starts"] > 1 else ""))

    lines.append("")
    lines.append("The same inputs grouped by start register and pin, with the copies of a generate loop")
    lines.append("folded into one row ([*]).")
    lines.append("")
    lines.append("%4s %-16s %-9s %-7s %5s %8s %7s  %s" % ("rank", "unit", "clock", "pin", "count", "slack",
                                                         "fan-out", "start > register"))
    for rank, cause in enumerate(start_causes_of(late), 1):
        lines.append("%4d %-16s %-9s %-7s %5d %8.3f %7d  %s > %s%s" % (
            rank, cause["unit"][:16], cause["clock"][:9], cause["pin"][:7], cause["count"], cause["worst_slack"],
            cause["max_fanout"], cause["start_register"], cause["register"],
            " (+%d more)" % (cause["registers"] - 1) if cause["registers"] > 1 else ""))

    lines += rule("6. Units")
    lines.append("The worst in-chip path of each unit and clock, late or not, as an equivalent frequency.")
    lines.append("")
    lines.append("%-22s %-11s %9s %9s %6s  %s" % ("unit", "clock", "path ns", "MHz", "late", "endpoint"))
    for (unit, clock), record in sorted(unit_worst.items()):
        lines.append("%-22s %-11s %9.3f %9.2f %6d  %s" % (unit, clock, record["arrival"] + record["setup"],
                                                          record["mhz"], counts.get((unit, clock), 0),
                                                          record["endpoint"]))

    lines += rule("7. Worst Paths per Unit")
    lines.append("The worst late register inputs of each unit, one for each register, pin and start")
    lines.append("register, with the path that makes each one late.")
    section = 0
    for unit in units:
        members = [record for record in late if record["unit"] == unit]
        if not members:
            continue
        section += 1
        lines += rule("7.%d %s" % (section, unit))
        shown = []
        seen = set()
        for record in members:
            key = (record["register"], record["pin"], record["start_register"])
            if key not in seen and len(shown) < worst_count:
                seen.add(key)
                shown.append(record)
        lines.append("Late register inputs: %d. The worst input of each of the %d worst causes follows."
                     % (len(members), len(shown)))
        for record in shown:
            lines.append("")
            lines.append("%s  %s  slack %.3f ns" % (record["endpoint"], record["clock"], record["slack"]))
            lines.append("  from       %s (%s, %s)" % (record["start"], record["start_unit"], record["launch_edge"]))
            lines.append("  arrival    %.3f ns + setup %.3f, required %.3f ns" % (
                record["arrival"], record["setup"], record["required"]))
            lines.append("  levels     %d, clock-to-output %.3f ns, routing %.3f ns (%.0f%%)" % (
                record["levels"], record["clock_to_output"], record["route"], 100 * record["route_share"]))
            lines.append("  worst net  %.3f ns %s" % (record["longest_net_delay"], record["longest_net"]))
            lines.append("  fan-out    %d %s" % (record["max_fanout"], record["max_fanout_net"]))
    return "\n".join(lines) + "\n", causes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Late register inputs of a routed ECP5 design")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lpf")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--out")
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        lpf_clocks = read_lpf(args.lpf) if args.lpf else {}
        clocks = clock_table(report, lpf_clocks)
        netlist = read_routed(args.routed)
        odd_carries = {name for name, cell in netlist["cells"].items() if cell["odd_carry"]}
        timing = read_sdf(args.sdf, odd_carries)

        for name, kind in zip(timing.cell_names, timing.cell_types):
            cell = netlist["cells"].get(name)
            if cell is None:
                raise CensusError("SDF cell %s is not in the routed netlist" % name)
            if cell["type"] != kind:
                raise CensusError("cell %s is %s in the SDF but %s in the netlist" % (name, kind, cell["type"]))
        for name, cell in netlist["cells"].items():
            if cell["type"] not in CLOCK_PORTS:
                raise CensusError("cell %s has type %s, which the census does not know" % (name, cell["type"]))
            if name not in timing.cell_index:
                raise CensusError("netlist cell %s is not in the SDF" % name)

        summary, late, unit_worst, agreement = census(timing, netlist, clocks, lpf_clocks, report, args.tolerance)
    except CensusError as error:
        print("timing_census: error: %s" % error, file=sys.stderr)
        return 2

    sources = {"design": timing.design, "sdf": args.sdf, "routed": args.routed, "report": args.report,
               "lpf": args.lpf}
    text, causes = write_text(summary, late, unit_worst, agreement, sources, args.worst)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"sources": sources, "clocks": summary, "agreement": agreement, "causes": causes,
                       "start_causes": start_causes_of(late),
                       "unit_worst": [record for _, record in sorted(unit_worst.items())],
                       "late": late}, handle, indent=1)
    for clock, entry in sorted(summary.items()):
        print("%s: %d of %d register inputs late" % (clock, entry["late"], entry["endpoints"]), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
