#!/usr/bin/env python3
# ============================================================================
# tail_report.py
# Track dispatch and engine results against the last row
# ============================================================================
"""Reads engine.log and camN.log of a top-level run and prints, per camera and
frame, the tracks taken by the engine and the times of the last dispatch and
the last engine result after the frame's last row. With --cap-frame F, every
engine of frame F must take --tracks tracks and return each one after --cap
level-0 iterations, cap-reached or rejected after the cap. With --overlap F:A:B:CAMERAS, each listed
camera must dispatch a track of frame F from grid rows A to B after its frame
F + 1 has started, by more than --overlap-us. With --busy F:K:US:CAMERAS, each
listed camera must return a track of frame F later than US after trigger K.
Usage: tail_report.py RUNDIR [--cap-frame F] [--tracks N] [--cap N]
[--overlap F:A:B:C,C] [--overlap-us US] [--busy F:K:US:C,C]."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
from compare_stream import read_camera_log  # noqa: E402

CAP_REACHED = 2
REJECTED = 9
STATUS_NAMES = ["new", "converged", "cap-reached", "out-of-patch", "singular", "template-lost",
                "short-frame", "camera-lost", "merged", "rejected"]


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


def read_starts(path):
    starts = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "frame":
                values = dict(zip(parts[2::2], parts[3::2]))
                starts[int(parts[1])] = float(values["start"])
    return starts


def busy_spec(text):
    frame, trigger, at_us, cameras = text.split(":")
    return int(frame), int(trigger), float(at_us), [int(c) for c in cameras.split(",")]


def read_triggers(path):
    with open(path) as handle:
        return [float(line.split()[2]) for line in handle if line.startswith("trigger ")]


def overlap_spec(text):
    frame, first, last, cameras = text.split(":")
    return int(frame), int(first), int(last), [int(c) for c in cameras.split(",")]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir")
    parser.add_argument("--cap-frame", type=int)
    parser.add_argument("--tracks", type=int, default=192)
    parser.add_argument("--cap", type=int, default=10)
    parser.add_argument("--overlap", type=overlap_spec, action="append", default=[])
    parser.add_argument("--overlap-us", type=float, default=100.0)
    parser.add_argument("--busy", type=busy_spec, action="append", default=[])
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
                     if status not in (CAP_REACHED, REJECTED) or iterations != args.cap]
            if len(taken) != args.tracks or len(done) != args.tracks:
                failures.append(f"cam={camera} frame={args.cap_frame}: {len(taken)} tracks taken and "
                                f"{len(done)} results, {args.tracks} expected")
            if below:
                failures.append(f"cam={camera} frame={args.cap_frame}: {len(below)} tracks not at the cap "
                                f"of {args.cap}, cells {below[:8]}")
    # Tracks taken while the next frame of the camera writes its rows
    for frame, first, last, cameras in args.overlap:
        for camera in cameras:
            starts = read_starts(os.path.join(args.run_dir, f"cam{camera}.log"))
            if frame + 1 not in starts:
                failures.append(f"cam={camera}: frame {frame + 1} never started")
                continue
            after = starts[frame + 1] + args.overlap_us * 1000.0
            late = [(time, cell) for time, cell in dispatches.get((camera, frame), [])
                    if first <= cell // 16 <= last and time > after]
            if late:
                print(f"tail: cam={camera} frame={frame}: {len(late)} tracks of grid rows {first} to {last} taken "
                      f"after frame {frame + 1} started, the last "
                      f"{(max(t for t, _ in late) - starts[frame + 1]) / 1e6:.3f} ms after")
            else:
                failures.append(f"cam={camera} frame={frame}: no track of grid rows {first} to {last} taken more "
                                f"than {args.overlap_us} us after frame {frame + 1} started")
    # Tracks of a frame still returning after a given time
    for frame, trigger, at_us, cameras in args.busy:
        triggers = read_triggers(os.path.join(args.run_dir, "bench.log"))
        if trigger >= len(triggers):
            failures.append(f"trigger {trigger} not in the bench log")
            continue
        after = triggers[trigger] + at_us * 1000.0
        for camera in cameras:
            late = [time for time, _, _, _ in results.get((camera, frame), []) if time > after]
            if late:
                print(f"tail: cam={camera} frame={frame}: {len(late)} results after {at_us} us past trigger {trigger}")
            else:
                failures.append(f"cam={camera} frame={frame}: no result later than {at_us} us after trigger {trigger}")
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
