#!/usr/bin/env python3
# ============================================================================
# plant_bugs.py
# Draw, plant and check deliberate faults
# ============================================================================
"""Usage:
  plant_bugs.py draw --table T --count N --files F... [--seed S] [--since REV]
  plant_bugs.py check --table T --suite SUITE [--work DIR] [--jobs N] [--rows ID,...]

draw appends N new rows to the table. Each row names a line by its text and
the occurrence of that text in its file, and a fault from the fixed operator
list below. Rows are never rewritten by this tool, so a row keeps its fault
when the line moves. With --since, only lines added to the files after
revision REV (git diff REV) are drawn, so a new block can be drawn from.

check copies the tree once per active row, plants the fault, runs the row's
catching tests from SUITE in the copy and fails unless every planted fault
makes at least one of them fail. A row whose line cannot be found fails the
check, because the table must then be corrected by hand. --rows plants only
the rows named, after the checks of the whole table.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

# fixed operator list: name, pattern, replacement
OPERATORS = [
    ("eq_to_ne",     r"==",            "!="),
    ("ne_to_eq",     r"!=",            "=="),
    ("lt_to_le",     r"(?<![<=!])<(?![<=])", "<="),
    ("gt_to_ge",     r"(?<![>=-])>(?![>=])", ">="),
    ("plus_to_minus", r"(?<![+])\+(?![+:])", "-"),
    ("minus_to_plus", r"(?<![-])-(?![->:])", "+"),
    ("and_to_or",    r"&&",            "||"),
    ("or_to_and",    r"\|\|",          "&&"),
    ("zero_to_one",  r"1'b0",          "1'b1"),
    ("one_to_zero",  r"1'b1",          "1'b0"),
    ("invert_not",   r"!(?!=)",        ""),
    ("lpf_iotype",   r"LVCMOS18",      "LVCMOS33"),
    ("lpf_iotype33", r"LVCMOS33",      "LVCMOS18"),
    ("lpf_freq",     r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", None),
    ("lpf_site",     r"SITE \"([A-Z]+)([0-9]+)\"", None),
]
FIELDS = ["id", "file", "occurrence", "operator", "token", "line", "catch", "status", "note"]


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t",
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_part(line, path):
    marker = "#" if path.endswith((".lpf", ".py", ".sh")) else "//"
    return line.split(marker, 1)[0]


def candidates(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    seen = {}
    found = []
    for text in lines:
        key = text.strip()
        seen[key] = seen.get(key, 0) + 1
        code = code_part(text, path)
        if not key or not code.strip():
            continue
        for name, pattern, _ in OPERATORS:
            if name.startswith("lpf") != path.endswith(".lpf"):
                continue
            hits = list(re.finditer(pattern, code))
            for token, _ in enumerate(hits):
                found.append((key, seen[key], name, token))
    return found


def mutate_line(text, path, operator, token):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    code = code_part(text, path)
    hits = list(re.finditer(pattern, code))
    if token >= len(hits):
        return None
    hit = hits[token]
    if name == "lpf_freq":
        new = f"FREQUENCY {hit.group(1)} \"{hit.group(2)}\" {float(hit.group(3)) / 2:g} MHZ"
    elif name == "lpf_site":
        new = f"SITE \"{hit.group(1)}{int(hit.group(2)) % 26 + 1}\""
    else:
        new = replacement
    return text[:hit.start()] + new + text[hit.end():]


def added_lines(path, revision):
    """Numbers, from 1, of the lines of path added since revision."""
    diff = subprocess.run(["git", "diff", "--unified=0", revision, "--", path], stdout=subprocess.PIPE,
                          stderr=subprocess.PIPE, text=True)
    if diff.returncode != 0:
        sys.exit(f"plant_bugs.py: git diff {revision} failed: {diff.stderr.strip()}")
    numbers = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff.stdout, re.MULTILINE):
        first, count = int(hunk.group(1)), int(hunk.group(2) or 1)
        numbers.update(range(first, first + count))
    return numbers


def draw(args):
    rows = read_table(args.table)
    rng = random.Random(args.seed if args.seed is not None else len(rows) + 1)
    pool = []
    for path in args.files:
        found = candidates(path)
        if args.since:
            added = added_lines(path, args.since)
            found = [c for c in found if locate(path, c[0], c[1])[1] + 1 in added]
        pool.extend((path, c) for c in found)
    if not pool:
        sys.exit("plant_bugs.py: no candidate lines")
    taken = {(r["file"], r["line"], r["occurrence"], r["operator"], r["token"]) for r in rows}
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    added = 0
    while added < args.count:
        path, (text, occurrence, operator, token) = rng.choice(pool)
        key = (path, text, str(occurrence), operator, str(token))
        if key in taken:
            continue
        taken.add(key)
        rows.append({"id": str(next_id), "file": path, "occurrence": str(occurrence),
                     "operator": operator, "token": str(token), "line": text,
                     "catch": args.catch or "", "status": "active", "note": ""})
        print(f"row {next_id}: {path}: {operator} in: {text}")
        next_id += 1
        added += 1
    write_table(args.table, rows)


def locate(path, text, occurrence):
    with open(path) as handle:
        lines = handle.read().split("\n")
    count = 0
    for index, line in enumerate(lines):
        if line.strip() == text:
            count += 1
            if count == occurrence:
                return lines, index
    return lines, None


def check(args):
    rows = [r for r in read_table(args.table) if r["status"] == "active"]
    if len(rows) < 3:
        print(f"plant_bugs.py: only {len(rows)} active rows, at least 3 are required")
        return 1
    if not any(r["file"].endswith(".lpf") or r["file"].startswith("flow/") for r in rows):
        print("plant_bugs.py: no active row plants a fault in constraints or flow settings")
        return 1
    if args.rows:
        wanted = set(args.rows.split(","))
        rows = [r for r in rows if r["id"] in wanted]
        if len(rows) != len(wanted):
            print(f"plant_bugs.py: rows {args.rows} are not all active rows of the table")
            return 1
    root = os.getcwd()
    failures = 0
    for row in rows:
        work = os.path.join(args.work, "mutant" + row["id"])
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root, work, symlinks=False,
                        ignore=shutil.ignore_patterns("build", ".git"))
        target = os.path.join(work, row["file"])
        if not os.path.exists(target):
            print(f"row {row['id']}: file {row['file']} is missing: correct the table")
            failures += 1
            continue
        lines, index = locate(target, row["line"], int(row["occurrence"]))
        if index is None:
            print(f"row {row['id']}: line not found in {row['file']}: correct the table")
            failures += 1
            continue
        new = mutate_line(lines[index], row["file"], row["operator"], int(row["token"]))
        if new is None or new == lines[index]:
            print(f"row {row['id']}: operator {row['operator']} does not apply: correct the table")
            failures += 1
            continue
        lines[index] = new
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        tests = row["catch"].split(",")
        command = [sys.executable, "tools/run_tests.py", args.suite, "--jobs", str(args.jobs),
                   "--misses", "/dev/null", "--logs", "build/logs", "--only"] + tests
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        caught = result.returncode != 0
        verdict = "caught" if caught else "NOT CAUGHT"
        print(f"row {row['id']}: {row['file']}: {row['operator']}: {verdict} by {row['catch']}")
        if not caught:
            failures += 1
            print(result.stdout[-2000:])
    print(f"planted faults: {len(rows)}, not caught or broken: {failures}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", required=True)
    d.add_argument("--count", type=int, required=True)
    d.add_argument("--files", nargs="+", required=True)
    d.add_argument("--seed", type=int)
    d.add_argument("--catch")
    d.add_argument("--since")
    c = sub.add_parser("check")
    c.add_argument("--table", required=True)
    c.add_argument("--suite", required=True)
    c.add_argument("--work", default="build/mutants")
    c.add_argument("--jobs", type=int, default=2)
    c.add_argument("--rows")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    sys.exit(main())
