#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Summarize place-and-route results of every seed
# ============================================================================
"""Usage: pnr_report.py [--mode release|census] [--design-seed N]
                     [--hold-evidence FILE] [--out FILE] SEED_DIR...

Reads report.json, pnr.log, place.log, inputs, exit_status, command and
nextpnr_version of every seed folder, prints utilization, the netlist hashes
(raw, and without source locations) and nextpnr's checksums, achieved
frequency against target of every clock, hold violations and the verdict. The exit status is 0 in
release mode only when the design seed and one other seed meet every clock
with no hold violation, and in census mode when every seed folder was read.
"""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"]
RELEASE_BARRED = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk"]

CONSTRAINT = re.compile(r"^Info: constraining clock net '(.+)' to ([0-9.]+) MHz$")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock '(.+)' has no interior paths$")
NO_FMAX = "Info: No Fmax available; no interior timing paths found in design."
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_PATH = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for (?:clock '.+'|path '.+' -> '.+'):$")
HOLD_WORDS = re.compile(r"hold/min|hold time", re.I)
CROSS_PATH = re.compile(r"^Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
CLOCK_TO_CLOCK = re.compile(r"^Info:\s+clk-to-clk\s")
CHECKSUM = re.compile(r"^Info: Checksum: (0x[0-9a-f]+)$")
ROUTED = "Info: Routing complete."
FINISHED = "Info: Program finished normally."


def clock_name(net):
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


def read_text(seed, name):
    path = os.path.join(seed["folder"], name)
    if not os.path.isfile(path):
        seed["problems"].append(f"missing {name}")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def read_log(seed, log):
    lines = log.splitlines()
    problems = seed["problems"]
    for line in lines:
        match = CONSTRAINT.match(line)
        if match:
            # the routing run constrains the packed global net beside the
            # LPF's own name, and both must carry the same target
            name, target = clock_name(match.group(1)), float(match.group(2))
            if seed["targets"].get(name, target) != target:
                problems.append(f"clock {name} constrained twice with different targets")
            seed["targets"][name] = target
        if HOLD_WORDS.search(line) and not (HOLD_COUNT.match(line) or HOLD_PATH.match(line)):
            problems.append(f"unparsed hold line: {line.strip()}")
    seed["errors"] = [line for line in lines if line.startswith("ERROR: ")]
    if ROUTED not in lines:
        problems.append("no routing complete line in the log")
        return
    start = len(lines) - 1 - lines[::-1].index(ROUTED)
    final = lines[start:]
    if FINISHED not in final:
        problems.append("log does not end normally after routing")

    hold_counts, hold_paths, pair = [], 0, None
    for line in final:
        if "Max frequency" in line:
            match = FMAX.match(line)
            if not match:
                problems.append(f"unparsed frequency line: {line.strip()}")
                continue
            name = clock_name(match.group(1))
            seed["log_fmax"][name] = (float(match.group(2)), match.group(3), float(match.group(4)))
            if not match.group(1).startswith("$glbnet$"):
                seed["fabric_clocks"].append(name)
        elif NO_PATHS.match(line):
            seed["no_paths"].append(clock_name(NO_PATHS.match(line).group(1)))
        elif HOLD_COUNT.match(line):
            match = HOLD_COUNT.match(line)
            hold_counts.append((int(match.group(1)), int(match.group(2))))
        elif HOLD_PATH.match(line):
            hold_paths += 1
        elif CROSS_PATH.match(line):
            pair = CROSS_PATH.match(line).groups()
        elif CLOCK_TO_CLOCK.match(line) and pair:
            seed["related"].add("%s -> %s" % (clock_name(pair[0].split()[-1]), clock_name(pair[1].split()[-1])))
        elif line.startswith("Info: Critical path report for clock"):
            pair = None

    if not seed["log_fmax"] and NO_FMAX not in final:
        problems.append("no frequency line after routing")
    if len(hold_counts) > 1:
        problems.append("more than one hold count after routing")
    elif hold_counts:
        count, shown = hold_counts[0]
        if count == 0 or hold_paths != min(count, shown):
            problems.append(f"hold count {count} (showing {shown}) but {hold_paths} hold paths printed")
        seed["hold"] = count
    elif hold_paths:
        problems.append(f"{hold_paths} hold paths printed without a hold count")
    else:
        seed["hold"] = 0


# ----------------------------------------------------------------------------
# Seed folder
# ----------------------------------------------------------------------------

def read_seed(folder, mode):
    seed = {"folder": folder, "name": os.path.basename(os.path.normpath(folder)), "problems": [],
            "notes": [], "targets": {}, "log_fmax": {}, "no_paths": [], "fabric_clocks": [],
            "related": set(), "errors": [], "fmax": {}, "util": {}, "hold": None, "exit": None}
    status = read_text(seed, "exit_status")
    if status is not None:
        try:
            seed["exit"] = int(status.strip())
        except ValueError:
            seed["problems"].append("unreadable exit_status")
    command = read_text(seed, "command")
    seed["version"] = (read_text(seed, "nextpnr_version") or "").strip()
    if command is not None:
        seed["allow"] = [option for option in RELEASE_BARRED if option in command.split()]
        if mode == "release" and seed["allow"]:
            seed["problems"].append("run with " + " ".join(seed["allow"]) + ", not a release run")
    log = read_text(seed, "pnr.log")
    if log is not None:
        read_log(seed, log)
    read_identity(seed, log)
    report = read_text(seed, "report.json")
    if report is not None:
        try:
            data = json.loads(report)
            seed["util"] = data["utilization"]
            seed["fmax"] = {clock_name(name): value for name, value in data["fmax"].items()}
        except (ValueError, KeyError, TypeError) as error:
            seed["problems"].append(f"cannot parse report.json ({error})")
    for name in RESOURCES:
        if seed["util"] and name not in seed["util"]:
            seed["problems"].append(f"no {name} in the utilization")

    # report and log must agree
    if seed["fmax"] or seed["log_fmax"]:
        if set(seed["fmax"]) != set(seed["log_fmax"]):
            seed["problems"].append("clocks of report.json and log differ: %s against %s"
                                    % (sorted(seed["fmax"]), sorted(seed["log_fmax"])))
        for name, value in seed["fmax"].items():
            logged = seed["log_fmax"].get(name)
            if logged and (abs(logged[0] - value["achieved"]) > 0.01 or abs(logged[2] - value["constraint"]) > 0.01):
                seed["problems"].append(f"clock {name}: report.json and log figures differ")
    for name in seed["fmax"]:
        if name not in seed["targets"]:
            seed["problems"].append(f"clock {name} has no constraint in the log")
    return seed


def read_identity(seed, route_log):
    """Netlist hash and nextpnr's checksums after packing, placement and routing"""
    seed["netlist"], seed["stripped"], seed["checksums"] = None, None, {}
    inputs = read_text(seed, "inputs")
    if inputs is not None:
        for line in inputs.splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[1] in ("netlist", "stripped"):
                seed[fields[1]] = fields[0]
        if seed["netlist"] is None:
            seed["problems"].append("no netlist hash in inputs")
        if seed["stripped"] is None:
            seed["problems"].append("no stripped netlist hash in inputs")
    # a run that placed and routed in one process has no place.log
    if os.path.isfile(os.path.join(seed["folder"], "place.log")):
        place_log, source = read_text(seed, "place.log"), "place.log"
    else:
        lines = (route_log or "").splitlines()
        place_log = "\n".join(lines[:lines.index(ROUTED)] if ROUTED in lines else [])
        source = "pnr.log before routing"
    sums = [m.group(1) for m in map(CHECKSUM.match, place_log.splitlines()) if m]
    if len(sums) != 2:
        seed["problems"].append(f"{source} holds {len(sums)} checksums, not 2")
    else:
        seed["checksums"]["packed"], seed["checksums"]["placed"] = sums
    if route_log is not None:
        lines = route_log.splitlines()
        if ROUTED in lines:
            after = lines[lines.index(ROUTED):]
            sums = [m.group(1) for m in map(CHECKSUM.match, after) if m]
            if sums:
                seed["checksums"]["routed"] = sums[0]
        if "routed" not in seed["checksums"]:
            seed["problems"].append("no checksum after routing in pnr.log")


def hold_state(seed, evidence):
    if seed["hold"] is None:
        return "not read"
    if seed["hold"]:
        return f"{seed['hold']} violations"
    if seed["related"]:
        return "0, unconfirmed (clocks derived in logic: %s)" % ", ".join(sorted(seed["related"]))
    if evidence is None:
        return "0, unconfirmed (no passing hold check)"
    if not seed["version"] or seed["version"] != evidence:
        return "0, unconfirmed (hold check ran another nextpnr)"
    return "0"


def closes(seed, hold):
    setup = all(value["achieved"] >= value["constraint"] for value in seed["fmax"].values())
    return (not seed["problems"] and seed["exit"] == 0 and not seed["errors"] and bool(seed["fmax"])
            and setup and hold == "0")


def read_evidence(path):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "hold check: passed" not in lines:
        return None
    versions = [line.split(":", 1)[1].strip() for line in lines if line.startswith("nextpnr:")]
    return versions[0] if versions else None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--mode", choices=["release", "census"], default="release")
    parser.add_argument("--design-seed", type=int, required=True)
    parser.add_argument("--hold-evidence")
    parser.add_argument("--out")
    args = parser.parse_args()

    seeds = [read_seed(folder, args.mode) for folder in args.folders]
    evidence = read_evidence(args.hold_evidence)
    lines = []
    if args.mode == "census":
        lines.append("DIAGNOSTIC CENSUS RUN with --timing-allow-fail: not a release result")
    else:
        lines.append(f"Release run, design seed {args.design_seed}")
    if evidence is None:
        lines.append("Hold check: no passing result (%s)" % (args.hold_evidence or "not given"))
    else:
        lines.append(f"Hold check: passed on {evidence}")
    names = [s["name"] for s in seeds]
    width = max(14, max(len(name) for name in names) + 2)

    # utilization
    lines.append("")
    lines.append("Utilization")
    lines.append("  %-14s" % "resource" + "".join(f"{n:>{width}}" for n in names) + f"{'device':>{width}}")
    for resource in RESOURCES:
        row, device = "  %-14s" % resource, "-"
        for s in seeds:
            value = s["util"].get(resource)
            row += f"{value['used']:>{width}}" if value else f"{'-':>{width}}"
            device = value["available"] if value else device
        lines.append(row + f"{device:>{width}}")

    # clocks
    targets = {}
    for s in seeds:
        for name, target in s["targets"].items():
            targets.setdefault(name, target)
    clocks = sorted(set(targets) | {c for s in seeds for c in s["fmax"]})
    lines.append("")
    lines.append("Achieved MHz per clock (FAIL below target)")
    lines.append("  %-20s%10s" % ("clock", "target") + "".join(f"{n:>{width}}" for n in names))
    for clock in clocks:
        target = targets.get(clock)
        row = "  %-20s%10s" % (clock[-20:], f"{target:.2f}" if target else "none")
        for s in seeds:
            value = s["fmax"].get(clock)
            if value:
                mark = "" if value["achieved"] >= value["constraint"] else " FAIL"
                cell = f"{value['achieved']:.2f}{mark}"
            elif clock in s["no_paths"]:
                cell = "no paths"
            elif s["fmax"]:
                cell = "not timed"
            else:
                cell = "-"
            row += f"{cell:>{width}}"
        lines.append(row)

    # identity of each run
    lines.append("")
    lines.append("Netlist and checksums (packed, placed, routed)")
    hashes = {s["netlist"] for s in seeds if s["netlist"]}
    stripped = {s["stripped"] for s in seeds if s["stripped"]}
    for s in seeds:
        sums = s["checksums"]
        lines.append(f"  {s['name']}: netlist {s['netlist'] or '-'}, "
                     + ", ".join(sums.get(stage, "-") for stage in ("packed", "placed", "routed")))
        lines.append(f"      stripped {s['stripped'] or '-'}")
    lines.append("  The raw hash and the checksums change with the src attributes (RTL line")
    lines.append("  numbers, Yosys install path); the stripped hash leaves them and the creator out.")
    if len(hashes) > 1 or len(stripped) > 1:
        for s in seeds:
            s["problems"].append("seeds ran different netlists")

    # seeds
    lines.append("")
    holds = {}
    for s in seeds:
        holds[s["name"]] = hold_state(s, evidence)
        verdict = "meets every clock, hold too" if closes(s, holds[s["name"]]) else "FAILS"
        lines.append(f"  {s['name']}: exit {s['exit']}, hold {holds[s['name']]}, {verdict}")
        for problem in s["problems"]:
            lines.append(f"      not read: {problem}")
        for clock in s["fabric_clocks"]:
            lines.append(f"      note: clock {clock} is on fabric routing")
        for error in s["errors"][:6]:
            lines.append(f"      {error}")

    # verdict
    design = [s for s in seeds if s["name"] == f"seed{args.design_seed}"]
    others = [s for s in seeds if s not in design]
    closed = (bool(design) and closes(design[0], holds[design[0]["name"]])
              and any(closes(s, holds[s["name"]]) for s in others))
    lines.append("")
    if args.mode == "census":
        unread = [s["name"] for s in seeds if s["problems"]]
        lines.append("verdict: none, diagnostic census run with --timing-allow-fail"
                     + (", seeds not read: " + " ".join(unread) if unread else ""))
        ok = not unread
    elif closed:
        lines.append(f"verdict: closed on seed{args.design_seed} and another seed")
        ok = True
    else:
        lines.append(f"verdict: NOT closed (needs seed{args.design_seed} and one other seed to meet every clock, hold too)")
        ok = False
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
