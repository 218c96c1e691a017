#!/usr/bin/env python3
# ============================================================================
# route_constraints.py
# Clock constraints for routing a placed netlist
# ============================================================================
"""Usage: route_constraints.py LPF PLACED_JSON OUT_LPF

Packing moves every promoted clock onto a net named $glbnet$NAME, or
$glbnet$NAME$TRELLIS_IO_IN for a clock pin, and a netlist read back after
placement no longer carries the LPF's clock constraints. The LPF is copied,
and each FREQUENCY line gains a line for the global net that carries it. A
FREQUENCY line whose clock is found on no net is an error.
"""
import json
import re
import sys

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+(.*)$')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lpf_path, placed_path, out_path = sys.argv[1:]
    with open(placed_path) as handle:
        netlist = json.load(handle)
    nets = set()
    for module in netlist["modules"].values():
        nets.update(module.get("netnames", {}))

    lines = []
    with open(lpf_path) as handle:
        for line in handle:
            lines.append(line.rstrip("\n"))
            match = FREQUENCY.match(line)
            if not match:
                continue
            kind, name, rest = match.groups()
            candidates = [f"$glbnet${name}", f"$glbnet${name}$TRELLIS_IO_IN"]
            found = [net for net in candidates if net in nets]
            if found:
                lines.append(f'FREQUENCY NET "{found[0]}" {rest}')
            elif name not in nets:
                sys.exit(f"route_constraints.py: clock {name} of {lpf_path} is on no net of {placed_path}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
