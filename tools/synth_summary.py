#!/usr/bin/env python3
# ============================================================================
# synth_summary.py
# Resource summary of a synth_ecp5 statistics report
# ============================================================================
"""Usage: synth_summary.py [--module NAME] STAT_TXT

Prints the LUT, flip-flop, EBR and multiplier totals of the top module, or
with --module those of one kept module, counted once. LUT counts include the
two LUTs of every CCU2C carry cell and the LUTs that back distributed RAM. An
unreadable report or a missing module is an error.
"""
import re
import sys

LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


def main():
    args = sys.argv[1:]
    module = None
    if len(args) == 3 and args[0] == "--module":
        module, args = args[1], args[2:]
    if len(args) != 1:
        sys.exit(__doc__.strip())
    text = open(args[0]).read()
    blocks = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(blocks) < 3:
        sys.exit("synth_summary.py: no module statistics found")
    sections = list(zip(blocks[1::2], blocks[2::2]))

    # Yosys may list a kept module ahead of the top, whose name then heads
    # the design hierarchy
    top = sections[0][0]
    first = re.search(r"^\s+\d+\s+(\S+)\s*$", sections[-1][1], flags=re.M)
    if sections[-1][0] == "design hierarchy" and first:
        top = first.group(1)

    if module is None:
        # A design with kept submodules ends with the totals of its hierarchy.
        name, body = sections[-1]
        if name == "design hierarchy":
            name = top + " (with its hierarchy)"
    else:
        found = [body for name, body in sections if name == module]
        if len(found) != 1:
            sys.exit(f"synth_summary.py: module {module} found {len(found)} times")
        name, body = module, found[0]
        uses = re.search(rf"^\s+(\d+)\s+{re.escape(module)}\s*$", dict(sections).get(top, ""), flags=re.M)
        if not uses:
            sys.exit(f"synth_summary.py: module {module} is not instanced in {top}")
        name = f"{module} ({uses.group(1)} instances, each)"
    cells = {}
    for line in body.splitlines():
        match = re.match(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if not cells:
        sys.exit("synth_summary.py: no cell counts found")
    luts = sum(LUT_WEIGHT.get(name, 0) * count for name, count in cells.items())
    ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    print(f"module      {name}")
    print(f"LUT4 equiv  {luts:>7}  of 83640")
    print(f"TRELLIS_FF  {cells.get('TRELLIS_FF', 0):>7}  of 83640")
    print(f"EBR         {ebr:>7}  of 208")
    print(f"MULT18X18D  {cells.get('MULT18X18D', 0):>7}  of 156")
    for name in sorted(cells):
        print(f"  {name:<18} {cells[name]:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
