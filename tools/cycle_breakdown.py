#!/usr/bin/env python3
# ============================================================================
# cycle_breakdown.py
# Cycles per tail track and per patch read
# ============================================================================
"""Reads cycles.log (written by the top-level bench with +cycle_probe) and
camN.log of a run folder and prints where the lanes' cycles go for the tracks
of one frame that start after their camera's last row: per level the
preparation, template pass, exposed search fetch, setup wait, iterations and
level end, and per patch row request the cycles by where it waited. Every line
of the log must parse, every request's classes must add up to its length,
every track's classes to its span, and the log must end with its end line.
With --cap N every track of the frame must end after N iterations on each
level, cap-reached or rejected after the cap. Usage: cycle_breakdown.py RUNDIR [--frame F] [--cap N]
[--log FILE]."""

import argparse
import os
import statistics
import sys

from compare_stream import read_camera_fields

PERIOD_NS = 8.0
LEVEL_CLASSES = ["prep", "template", "search", "setup", "iterate", "final"]
REQUEST_CLASSES = ["gap", "slice", "check", "uncommitted", "voided", "pick", "writes", "refresh",
                   "own", "others", "bank", "access", "response"]
TRACK_FIELDS = 11 + 3 * (1 + len(LEVEL_CLASSES))
REQUEST_FIELDS = 8 + len(REQUEST_CLASSES) + 1
SAMPLES_TEMPLATE = 289
ITERATION_BUDGET = 247


class BreakdownError(Exception):
    pass


def read_cycles(path):
    tracks, requests = [], []
    ended = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split()[:2] != ["cycle_probe", "1"]:
        raise BreakdownError(f"{path}: no cycle_probe header")
    for number, line in enumerate(lines[1:], 2):
        parts = line.split()
        if ended:
            raise BreakdownError(f"{path} line {number}: text after the end line")
        try:
            if parts and parts[0] == "track" and len(parts) == TRACK_FIELDS:
                values = [float(parts[1])] + [int(v) for v in parts[2:7]] + [float(parts[7])] + \
                         [int(v) for v in parts[8:]]
                track = dict(zip(["time", "engine", "lane", "frame", "cell", "status", "start",
                                  "idle", "prefetch", "finish"], values[:10]))
                levels = {}
                for index, level in enumerate((2, 1, 0)):
                    block = values[10 + 7 * index: 17 + 7 * index]
                    levels[level] = dict(zip(["iterations"] + LEVEL_CLASSES, block))
                track["levels"] = levels
                active = track["prefetch"] + track["finish"] + \
                    sum(levels[level][name] for level in levels for name in LEVEL_CLASSES)
                span = round((track["time"] - track["start"]) / PERIOD_NS)
                if abs(span - active) > 2:
                    raise BreakdownError(f"{path} line {number}: track classes add to {active} "
                                         f"cycles, its span is {span}")
                track["active"] = active
                tracks.append(track)
            elif parts and parts[0] == "request" and len(parts) == REQUEST_FIELDS:
                request = {"time": float(parts[1]), "port": int(parts[2]), "frame": int(parts[3]),
                           "template": int(parts[4]), "level": int(parts[5]), "row": int(parts[6]),
                           "issue": float(parts[7])}
                counts = [int(v) for v in parts[8:8 + len(REQUEST_CLASSES)]]
                request.update(zip(REQUEST_CLASSES, counts))
                request["total"] = int(parts[-1])
                if sum(counts[1:]) != request["total"]:
                    raise BreakdownError(f"{path} line {number}: request classes add to "
                                         f"{sum(counts[1:])}, its length is {request['total']}")
                requests.append(request)
            elif parts and parts[0] == "end" and len(parts) == 2:
                float(parts[1])
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise BreakdownError(f"{path} line {number}: not understood: {line.strip()}") from None
    if not ended:
        raise BreakdownError(f"{path}: no end line, the log is cut short")
    return tracks, requests


def read_frames(path):
    return {frame: (float(values["start"]), float(values["last_row"]))
            for frame, values in read_camera_fields(path).items()}


def mean(values):
    return statistics.fmean(values) if values else 0.0


def kind_of(request):
    port_kind = "refine" if request["port"] % 2 else "prefetch"
    patch = "template" if request["template"] else "search"
    return f"{patch} L{request['level']} ({port_kind})"


def main():
    parser = argparse.ArgumentParser(description="cycles per tail track and per patch read")
    parser.add_argument("run")
    parser.add_argument("--frame", type=int, default=1)
    parser.add_argument("--cap", type=int, default=None,
                        help="every track of the frame must run this many iterations on every level")
    parser.add_argument("--log", default=None, help="cycle log, default RUN/cycles.log")
    args = parser.parse_args()

    try:
        tracks, requests = read_cycles(args.log or os.path.join(args.run, "cycles.log"))
        last_row, next_start = {}, {}
        for camera in range(4):
            frames = read_frames(os.path.join(args.run, f"cam{camera}.log"))
            if args.frame not in frames:
                raise BreakdownError(f"cam{camera}.log has no frame {args.frame}")
            last_row[camera] = frames[args.frame][1]
            next_start[camera] = frames.get(args.frame + 1, (float("inf"), 0.0))[0]
    except (OSError, BreakdownError) as error:
        print(f"cycle_breakdown: {error}", file=sys.stderr)
        return 1

    # tail tracks: frame F, taken by the lane after the camera's last row
    tail = [t for t in tracks if t["frame"] == args.frame and t["start"] >= last_row[t["engine"]]]
    if not tail:
        print(f"cycle_breakdown: no track of frame {args.frame} starts after the last row",
              file=sys.stderr)
        return 1
    failures = []
    framed = [t for t in tracks if t["frame"] == args.frame]
    if args.cap is not None:
        for track in framed:
            counts = [track["levels"][level]["iterations"] for level in (2, 1, 0)]
            if counts != [args.cap] * 3 or track["status"] not in (2, 9):
                failures.append(f"camera {track['engine']} cell {track['cell']}: iterations "
                                f"{counts}, status {track['status']}")

    period = [t["idle"] + t["active"] for t in tail]
    print(f"cycle_breakdown: frame {args.frame}, {len(tail)} tracks start after the last row "
          f"({len(tracks)} tracks and {len(requests)} row requests in the log)")
    if args.cap is not None:
        print(f"cycle_breakdown: {len(framed)} tracks of frame {args.frame}, "
              f"{len(framed) - len(failures)} at {args.cap} iterations on every level")
    print()
    print("Lane cycles per tail track (mean, min, max)")
    print(f"  {'part':<28}{'mean':>9}{'min':>7}{'max':>7}{'budget':>8}")

    def row(name, values, budget=""):
        print(f"  {name:<28}{mean(values):>9.1f}{min(values):>7}{max(values):>7}{budget:>8}")

    row("idle before the track", [t["idle"] for t in tail])
    row("prefetch wait", [t["prefetch"] for t in tail])
    for level in (2, 1, 0):
        for name in LEVEL_CLASSES:
            budget = ""
            if name == "template":
                budget = str(SAMPLES_TEMPLATE)
            elif name == "iterate" and args.cap is not None:
                budget = str(args.cap * ITERATION_BUDGET)
            row(f"L{level} {name}", [t["levels"][level][name] for t in tail], budget)
        row(f"L{level} iterations", [t["levels"][level]["iterations"] for t in tail])
    row("track end", [t["finish"] for t in tail])
    budget = str(3 * (SAMPLES_TEMPLATE + args.cap * ITERATION_BUDGET)) if args.cap is not None else ""
    row("active (start to result)", [t["active"] for t in tail], budget)
    row("per lane (idle + active)", period)
    quiet = [t["idle"] + t["active"] for t in tail if t["time"] < next_start[t["engine"]]]
    writing = [t["idle"] + t["active"] for t in tail if t["start"] >= next_start[t["engine"]]]
    if quiet:
        row("  ended before F+1 writes", quiet)
    if writing:
        row("  started while F+1 writes", writing)

    # result spacing of each camera's tail, two lanes
    print()
    print("Result spacing of the tail per camera (two lanes)")
    for camera in range(4):
        times = sorted(t["time"] for t in tail if t["engine"] == camera)
        if len(times) > 1:
            spacing = (times[-1] - times[0]) / (len(times) - 1) / 1000.0
            results = sorted(t["time"] for t in tracks if t["engine"] == camera and t["frame"] == args.frame)
            before = [time for time in results if time < last_row[camera]]
            previous = f"{(before[-1] - last_row[camera]) / 1e6:+.3f} ms" if before else "none"
            print(f"  camera {camera}: {len(times)} tracks, {len(results) - len(before)} results after the "
                  f"last row, the one before it {previous}, first start "
                  f"{(min(t['start'] for t in tail if t['engine'] == camera) - last_row[camera]) / 1e6:.3f} ms "
                  f"after the last row, last result {(times[-1] - last_row[camera]) / 1e6:.3f} ms, "
                  f"spacing {spacing:.2f} us")

    # row requests of the tail window of each camera
    window = {}
    for camera in range(4):
        mine = [t for t in tail if t["engine"] == camera]
        if mine:
            window[camera] = (min(t["start"] for t in mine), max(t["time"] for t in mine))
    selected = [r for r in requests if r["port"] // 4 in window and r["frame"] == args.frame and
                window[r["port"] // 4][0] <= r["issue"] <= window[r["port"] // 4][1]]
    if not selected:
        print("cycle_breakdown: no row request in the tail window", file=sys.stderr)
        return 1

    def request_table(title, chosen):
        print()
        print(title)
        header = "".join(f"{name[:7]:>8}" for name in REQUEST_CLASSES)
        print(f"  {'request':<24}{'rows':>6}{header}{'length':>8}")
        kinds = sorted({kind_of(r) for r in chosen})
        for kind in kinds:
            rows = [r for r in chosen if kind_of(r) == kind]
            cells = "".join(f"{mean([r[name] for r in rows]):>8.1f}" for name in REQUEST_CLASSES)
            print(f"  {kind:<24}{len(rows):>6}{cells}{mean([r['total'] for r in rows]):>8.1f}")

    request_table("Cycles per row request in the tail window (mean; length is issue to last word "
                  "at the lane, gap is before the issue)", selected)
    before = [r for r in selected if r["issue"] < next_start[r["port"] // 4]]
    after = [r for r in selected if r["issue"] >= next_start[r["port"] // 4]]
    if before and after:
        request_table(f"  before frame {args.frame + 1} starts writing", before)
        request_table(f"  while frame {args.frame + 1} writes its pyramid", after)

    # late search fetch of each tail track against its template pass
    print()
    print("Late search fetch per tail track (refine port, first issue to last word)")
    for level in (1, 0):
        spans = []
        for track in tail:
            port = 4 * track["engine"] + 2 * track["lane"] + 1
            rows = [r for r in requests if r["port"] == port and r["level"] == level and
                    not r["template"] and track["start"] <= r["issue"] <= track["time"]]
            if len(rows) != 25:
                failures.append(f"camera {track['engine']} cell {track['cell']}: {len(rows)} level-{level} "
                                f"search rows")
                continue
            first = min(r["issue"] for r in rows)
            last = max(r["time"] for r in rows)
            spans.append(round((last - first) / PERIOD_NS) + 1)
        if spans:
            print(f"  L{level}: {mean(spans):.1f} cycles (min {min(spans)}, max {max(spans)}) for 25 rows, "
                  f"{mean(spans) / 25:.1f} per row, against a template pass of "
                  f"{mean([t['levels'][level]['template'] for t in tail]):.1f}")

    if failures:
        for failure in failures[:20]:
            print(f"cycle_breakdown: {failure}", file=sys.stderr)
        print(f"cycle_breakdown: {len(failures)} failures", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
