#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage of the RTL from annotated sources
# ============================================================================
"""Reads the sources that verilator_coverage --annotate-all wrote and prints,
for every file of the RTL list, the lines covered against the coverable
lines, then the totals per unit folder and the uncovered lines. A line
counts as covered when it was executed; a line with a branch never taken
on it (marked ~) is covered and also counted as partial. Exits 1 when
a file is missing or a line is not understood, and when the total is under
the limit. Usage: coverage_report.py RTL_LIST ANNOTATE_DIR --data MERGED_DAT
[--limit 90] [--uncovered FILE]."""

import argparse
import os
import re
import sys

COVERED = re.compile(r"^ (\d{6,}) (.*)$")
UNCOVERED = re.compile(r"^%(\d{6,}) (.*)$")
PARTIAL = re.compile(r"^~(\d{6,}) (.*)$")
PLAIN = re.compile(r"^ {7,}(.*)$")
HEADER = "//      // verilator_coverage annotation"


class ReportError(Exception):
    pass


def rtl_files(list_path):
    files = []
    with open(list_path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                files.append(line)
    if not files:
        raise ReportError(f"{list_path} names no file")
    names = [os.path.basename(path) for path in files]
    for name in names:
        if names.count(name) > 1:
            # the annotated copies are written by base name only
            raise ReportError(f"two RTL files are named {name}")
    return files


def files_with_points(data_path):
    """Source files named by the coverage points of a verilator_coverage data file."""
    names = set()
    with open(data_path, errors="replace") as handle:
        first = handle.readline()
        if not first.startswith("# SystemC::Coverage"):
            raise ReportError(f"{data_path} is not a coverage data file")
        for line in handle:
            match = re.search("\x01f\x02([^\x01']*)", line)
            if not match:
                raise ReportError(f"{data_path}: point without a file: {line[:60]}")
            names.add(match.group(1))
    return names


def read_annotated(path, source_path):
    covered, partial, uncovered = [], [], []
    with open(path, errors="replace") as handle:
        annotated = handle.read().splitlines()
    with open(source_path, errors="replace") as handle:
        source = handle.read().splitlines()
    if not annotated or annotated[0] != HEADER:
        raise ReportError(f"{path}: first line is not '{HEADER}'")
    annotated = annotated[1:]
    # verilator_coverage ends every copy with one blank line of its own
    if len(annotated) == len(source) + 1 and annotated[-1].strip() == "":
        annotated = annotated[:-1]
    if len(annotated) != len(source):
        raise ReportError(f"{path}: {len(annotated)} lines against {len(source)} in {source_path}")
    for number, (line, original) in enumerate(zip(annotated, source), start=1):
        hit = COVERED.match(line)
        miss = UNCOVERED.match(line)
        some = PARTIAL.match(line)
        if hit:
            text = hit.group(2)
            covered.append(number)
        elif some:
            # executed, with a branch point on the line never taken
            text = some.group(2)
            covered.append(number)
            partial.append((number, original.strip()))
        elif miss:
            text = miss.group(2)
            uncovered.append((number, original.strip()))
        elif line[:1] in ("%", "~"):
            raise ReportError(f"{path}:{number}: marker not understood: {line[:40]}")
        elif line.strip() == "" and original.strip() == "":
            continue
        else:
            plain = PLAIN.match(line)
            if not plain:
                raise ReportError(f"{path}:{number}: line not understood: {line[:40]}")
            text = plain.group(1)
        if text.strip() != original.strip():
            raise ReportError(f"{path}:{number}: annotated text differs from {source_path}")
    return covered, partial, uncovered


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_list")
    parser.add_argument("annotate_dir")
    parser.add_argument("--data", required=True, help="merged coverage data")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--uncovered")
    args = parser.parse_args(argv)

    try:
        files = rtl_files(args.rtl_list)
        with_points = files_with_points(args.data)
        results = []
        for path in files:
            annotated = os.path.join(args.annotate_dir, os.path.basename(path))
            if not os.path.isfile(path):
                raise ReportError(f"{path} missing")
            if path in with_points:
                if not os.path.isfile(annotated):
                    raise ReportError(f"no annotated copy of {path} in {args.annotate_dir}")
                covered, partial, uncovered = read_annotated(annotated, path)
            else:
                # structural files (instances and assigns only) hold no coverage point
                covered, partial, uncovered = [], [], []
            results.append((path, covered, partial, uncovered))
    except (OSError, ReportError) as error:
        print(f"coverage_report: {error}", file=sys.stderr)
        return 1

    # per file
    header = f"{'File':<34} {'Covered':>8} {'Lines':>6} {'Percent':>8} {'Partial':>8}"
    print(header)
    units = {}
    total_hit = total_lines = total_partial = 0
    for path, covered, partial, uncovered in results:
        lines = len(covered) + len(uncovered)
        percent = 100.0 * len(covered) / lines if lines else 100.0
        if lines:
            print(f"{path:<34} {len(covered):>8} {lines:>6} {percent:>7.1f}% {len(partial):>8}")
        else:
            print(f"{path:<34} {'-':>8} {0:>6} {'-':>8} {'-':>8}   no coverage point")
        unit = path.split("/")[1] if path.startswith("rtl/") else os.path.dirname(path)
        hit, count, some = units.get(unit, (0, 0, 0))
        units[unit] = (hit + len(covered), count + lines, some + len(partial))
        total_hit += len(covered)
        total_lines += lines
        total_partial += len(partial)

    # per unit folder
    print()
    print(header.replace("File", "Unit", 1))
    for unit, (hit, count, some) in sorted(units.items()):
        print(f"{unit:<34} {hit:>8} {count:>6} {100.0 * hit / count if count else 100.0:>7.1f}% {some:>8}")
    if total_lines == 0:
        print("coverage_report: no coverable line in the RTL", file=sys.stderr)
        return 1
    total = 100.0 * total_hit / total_lines
    print(f"{'total':<34} {total_hit:>8} {total_lines:>6} {total:>7.1f}% {total_partial:>8}")
    strict = 100.0 * (total_hit - total_partial) / total_lines
    print(f"coverage_report: {strict:.2f}% of the lines have every point on them covered")

    # uncovered and partly covered lines
    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            for path, covered, partial, uncovered in results:
                for number, text in uncovered:
                    handle.write(f"{path}:{number}: {text}\n")
            for path, covered, partial, uncovered in results:
                for number, text in partial:
                    handle.write(f"partial {path}:{number}: {text}\n")

    if total < args.limit:
        print(f"coverage_report: line coverage {total:.2f}% is under {args.limit:.0f}%")
        return 1
    print(f"coverage_report: line coverage {total:.2f}%, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
