#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Summarize place-and-route results of every seed
# ============================================================================
"""Usage: pnr_report.py [--design-seed N] [--out FILE] SEED_DIR...

Reads report.json, pnr.log and exit_status of every seed folder and prints
utilization, achieved frequency against target per clock, hold violations and
the verdict. A seed whose report or log is missing or unreadable is a failure.
nextpnr prints a hold violation count only when it finds one, and that its
ECP5 timing analysis checks hold at all has not been shown on a design with a
known violation. The hold column is therefore what nextpnr reported, and the
verdict never claims closure while hold is unconfirmed: the exit status is 0
only for --hold-confirmed runs whose design seed and one other seed meet every
clock with no hold violation.
"""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "DCCA"]


def read_seed(folder):
    seed = {"folder": folder, "problems": []}
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "pnr.log")
    status_path = os.path.join(folder, "exit_status")
    for path in (report_path, log_path, status_path):
        if not os.path.exists(path):
            seed["problems"].append(f"missing {os.path.basename(path)}")
    if seed["problems"]:
        return seed
    with open(report_path) as handle:
        report = json.load(handle)
    with open(log_path, errors="replace") as handle:
        log = handle.read()
    with open(status_path) as handle:
        seed["exit"] = int(handle.read().strip() or -1)
    seed["fmax"] = report.get("fmax", {})
    seed["util"] = report.get("utilization", {})
    if not seed["fmax"]:
        seed["problems"].append("no clock in the report")
    if "Max frequency for clock" not in log:
        seed["problems"].append("timing analysis missing from the log")
    seed["hold"] = len(re.findall(r"Hold/min time violation for path", log))
    match = re.search(r"(\d+) Hold/min time violations", log)
    if match:
        seed["hold"] = max(seed["hold"], int(match.group(1)))
    seed["errors"] = re.findall(r"^ERROR: .*$", log, re.M)
    seed["meets"] = (not seed["problems"] and seed["exit"] == 0 and seed["hold"] == 0
                     and all(v["achieved"] >= v["constraint"] for v in seed["fmax"].values()))
    return seed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--design-seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--hold-confirmed", action="store_true")
    args = parser.parse_args()

    lines = []
    seeds = [read_seed(folder) for folder in args.folders]
    first = next((s for s in seeds if "util" in s), None)
    if first:
        lines.append("Utilization (seed folder %s)" % first["folder"])
        for name in RESOURCES:
            value = first["util"].get(name)
            if value:
                share = 100.0 * value["used"] / value["available"]
                lines.append(f"  {name:<14} {value['used']:>7} / {value['available']:<7} {share:5.1f} %")
    clocks = sorted({c for s in seeds for c in s.get("fmax", {})})
    lines.append("")
    lines.append("Achieved MHz (target) per clock and seed")
    header = "  %-40s" % "clock" + "".join(f"{os.path.basename(s['folder']):>16}" for s in seeds)
    lines.append(header)
    for clock in clocks:
        row = "  %-40s" % clock[-40:]
        for s in seeds:
            value = s.get("fmax", {}).get(clock)
            row += f"{value['achieved']:9.1f} ({value['constraint']:.0f})" if value else f"{'-':>16}"
        lines.append(row)
    lines.append("")
    for s in seeds:
        name = os.path.basename(s["folder"])
        if s["problems"]:
            lines.append(f"  {name}: NOT READ ({', '.join(s['problems'])})")
            continue
        verdict = "meets every clock" if s["meets"] else "FAILS"
        lines.append(f"  {name}: exit {s['exit']}, hold violations reported {s['hold']}, {verdict}")
        for error in s["errors"][:4]:
            lines.append(f"      {error}")
    design = [s for s in seeds if os.path.basename(s["folder"]) == f"seed{args.design_seed}"]
    others = [s for s in seeds if s not in design]
    setup_ok = bool(design) and design[0].get("meets") and any(s.get("meets") for s in others)
    ok = setup_ok and args.hold_confirmed
    lines.append("")
    if ok:
        lines.append("verdict: closed on the design seed and another seed")
    elif setup_ok:
        lines.append("verdict: NOT closed, every clock met but hold analysis not confirmed")
    else:
        lines.append("verdict: NOT closed")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
