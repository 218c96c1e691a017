#!/usr/bin/env python3
# ============================================================================
# tail_report.py
# Track dispatch and engine results against the last row
# ============================================================================
"""Reads engine.log and camN.log of a top-level run and prints, per camera and
frame, the tracks taken by the engine and the times of the last dispatch and
the last engine result after the frame's last row. With --cap-frame F, every
engine of frame F must take --tracks tracks and return each one cap-reached
with --cap level-0 iterations. Usage: tail_report.py RUNDIR [--cap-frame F]
[--tracks N] [--cap N]."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
from compare_stream import read_camera_log  # noqa: E402

CAP_REACHED = 2
STATUS_NAMES = ["new", "converged", "cap-reached", "out-of-patch", "singular", "template-lost",
                "short-frame", "camera-lost", "merged"]


class ReportError(Exception):
    pass


def read_engine_log(path):
    dispatches = collections.defaultdict(list)
    results = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            try:
                if parts[0] == "dispatch" and len(parts) == 5:
                    time, camera, frame, cell = float(parts[1]), int(parts[2]), int(parts[3]), int(parts[4])
                    dispatches[(camera, frame)].append((time, cell))
                elif parts[0] == "result" and len(parts) == 7:
                    time, camera, frame, cell = float(parts[1]), int(parts[2]), int(parts[3]), int(parts[4])
                    results[(camera, frame)].append((time, cell, int(parts[5]), int(parts[6])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ReportError(f"{path} line {number}: not understood: {line.strip()}") from None
    return dispatches, results


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir")
    parser.add_argument("--cap-frame", type=int)
    parser.add_argument("--tracks", type=int, default=192)
    parser.add_argument("--cap", type=int, default=10)
    args = parser.parse_args(argv[1:])

    last_rows = {}
    for camera in range(4):
        last_rows[camera] = read_camera_log(os.path.join(args.run_dir, f"cam{camera}.log"))
    dispatches, results = read_engine_log(os.path.join(args.run_dir, "engine.log"))

    # Per camera and frame
    for key in sorted(set(dispatches) | set(results)):
        camera, frame = key
        taken = dispatches.get(key, [])
        done = results.get(key, [])
        statuses = collections.Counter(STATUS_NAMES[s] if s < len(STATUS_NAMES) else str(s) for _, _, s, _ in done)
        text = "".join(f" {name}={count}" for name, count in sorted(statuses.items()))
        rows, last_row = last_rows[camera].get(frame, (0, None))
        if last_row is None or rows == 0:
            print(f"tail: cam={camera} frame={frame} tracks={len(taken)} results={len(done)}{text}, no last row")
            continue
        times = []
        for name, events in (("dispatch", taken), ("result", done)):
            if events:
                times.append(f"last {name} {(max(e[0] for e in events) - last_row) / 1e6:+.3f} ms")
            else:
                times.append(f"no {name}")
        print(f"tail: cam={camera} frame={frame} tracks={len(taken)} results={len(done)}{text}, "
              f"{', '.join(times)} after the last row")

    # Worst case: every track of the frame at the cap
    failures = []
    if args.cap_frame is not None:
        for camera in range(4):
            key = (camera, args.cap_frame)
            taken = dispatches.get(key, [])
            done = results.get(key, [])
            below = [cell for _, cell, status, iterations in done
                     if status != CAP_REACHED or iterations != args.cap]
            if len(taken) != args.tracks or len(done) != args.tracks:
                failures.append(f"cam={camera} frame={args.cap_frame}: {len(taken)} tracks taken and "
                                f"{len(done)} results, {args.tracks} expected")
            if below:
                failures.append(f"cam={camera} frame={args.cap_frame}: {len(below)} tracks not at the cap "
                                f"of {args.cap}, cells {below[:8]}")
    for failure in failures:
        print(f"tail: FAIL {failure}")
    if args.cap_frame is not None and not failures:
        print(f"tail: frame {args.cap_frame} has {args.tracks} tracks per camera, every one at the cap")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"tail_report.py: {error}", file=sys.stderr)
        sys.exit(1)
