#!/usr/bin/env python3
# ============================================================================
# rows_selftest.py
# check_rows.py on written streams, good and broken
# ============================================================================
"""usage: rows_selftest.py WORKDIR"""

import os
import random
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rows  # noqa: E402

WIDTH = 640


def sent_row(camera, frame, row, count):
    generator = random.Random(camera * 100003 + frame * 1009 + row)
    return [generator.randrange(1024) for _ in range(count)]


def crc(pixels):
    return zlib.crc32(struct.pack(f"<{len(pixels)}H", *pixels))


def row_packet(camera, frame, row, pixels):
    words = [0xA7000000 | (215 << 16) | (camera << 14) | row, frame]
    for k in range(0, WIDTH, 3):
        chunk = pixels[k:k + 3]
        words.append(sum(value << (10 * i) for i, value in enumerate(chunk)))
    return words


def statistics_packet(camera, frame, rows, rows_dropped=0, stats_dropped=0):
    return [0xA6000000 | (67 << 16) | (camera << 14) | rows, frame, (stats_dropped << 24) | rows_dropped, 0] + \
        [0] * 64


def delivered(pixels):
    if len(pixels) >= WIDTH:
        return pixels[:WIDTH]
    return pixels + [pixels[-1]] * (WIDTH - len(pixels))


class Case:
    """A run folder: camera logs, bench log and a capture with its times."""

    def __init__(self):
        self.logs = {camera: [] for camera in range(4)}
        self.bench = ["release board 5000.000", "trigger 0 1000000.0", "trigger 1 12111000.0",
                      "trigger 2 23222000.0", "assert pix 30000000.0", "release pix 30010000.0",
                      "trigger 3 34333000.0", "trigger 4 45444000.0"]
        self.words = []
        self.times = []
        self.clock = 1.0e6

    def camera_row(self, camera, frame, row, count, mark=None):
        pixels = sent_row(camera, frame, row, count)
        head = pixels[:WIDTH]
        self.logs[camera].append(f"row {frame} {row} {count} {crc(head):08x} {head[-1]}")
        if mark is not None:
            self.logs[camera].append(f"mark {frame} {row} {mark} {crc(pixels[:mark]):08x} {pixels[mark - 1]}")
        return pixels

    def send(self, words, at=None):
        self.clock = at if at is not None else self.clock + 1000.0
        for index, word in enumerate(words):
            self.words.append(word)
            self.times.append(self.clock + 30.0 * index)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        for camera, lines in self.logs.items():
            with open(os.path.join(folder, f"cam{camera}.log"), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        with open(os.path.join(folder, "bench.log"), "w") as handle:
            handle.write("".join(line + "\n" for line in self.bench))
        with open(os.path.join(folder, "capture.bin"), "wb") as handle:
            handle.write(struct.pack(f"<{len(self.words)}I", *self.words))
        with open(os.path.join(folder, "capture_times.txt"), "w") as handle:
            handle.write("".join(f"{t:.1f}\n" for t in self.times))


def clean_case(**changes):
    """Rows of cameras 0 and 1 in frames 0 and 1, a short line, a long line,
    a row cut by a capture reset, a padded row voided, a usb reset that cut
    a row and a statistics packet in the writer, and frame 0 again after a
    pix reset, which is camera frame 3."""
    case = Case()
    for frame in (0, 1, 3):
        for camera in (0, 1):
            for row in range(4):
                count = WIDTH
                if (camera, frame, row) == (0, 0, 1):
                    count = 600
                if (camera, frame, row) == (1, 1, 2):
                    count = 652
                mark = 315 if (camera, frame, row) == (1, 0, 3) else None
                pixels = case.camera_row(camera, frame, row, count, mark)
                if mark is not None:
                    pixels = pixels[:mark]
                    case.bench.append(f"cut camera 1 frame 0 row 3 column {mark} 2000000.0")
                device_frame = frame if frame < 3 else 0
                at = 31.0e6 if (camera, frame, row) == (0, 3, 0) else None
                if changes.get("skip") == (camera, frame, row) or (camera, frame, row) == (0, 1, 2):
                    continue
                words = row_packet(camera, device_frame, row, delivered(pixels))
                if changes.get("pixel") == (camera, frame, row):
                    words[50] ^= 1 << 12
                if changes.get("unused") == (camera, frame, row):
                    words[20] |= 1 << 31
                if changes.get("zero_pad") == (camera, frame, row):
                    padded = pixels[:600] + [0] * 40
                    words = row_packet(camera, device_frame, row, padded)
                if changes.get("long_uncut") == (camera, frame, row):
                    words = row_packet(camera, device_frame, row, pixels[12:652])
                if changes.get("frame") == (camera, frame, row):
                    words[1] = 7
                if changes.get("statistics_early") == (camera, frame, row):
                    case.send(statistics_packet(camera, device_frame, 4))
                case.send(words, at)
                if changes.get("twice") == (camera, frame, row):
                    case.send(words)
                if (camera, frame, row) == (1, 1, 0):
                    voided = words[:40] + [0] * 176
                    case.send(voided)
                    case.send([0xA5000007])
            dropped = changes.get("count", 1) if (camera, frame) == (0, 1) else 0
            stats_dropped = changes.get("stats_count", 1) if (camera, frame) == (1, 3) else 0
            if (camera, frame) != (1, 1):
                case.send(statistics_packet(camera, frame if frame < 3 else 0, 4, dropped, stats_dropped))
        for camera in (2, 3):
            case.send(statistics_packet(camera, frame if frame < 3 else 0, 0))
    if changes.get("swap"):
        # rows 0 and 3 of camera 1 frame 3 change places
        first = max(i for i, w in enumerate(case.words) if w == 0xA7000000 | (215 << 16) | (1 << 14) | 0)
        third = max(i for i, w in enumerate(case.words) if w == 0xA7000000 | (215 << 16) | (1 << 14) | 3)
        case.words[first:first + 216], case.words[third:third + 216] = \
            case.words[third:third + 216], case.words[first:first + 216]
    case.bench.append("writer_cut camera 0 type 7 frame 1 row 2 at 14000000.0")
    case.bench.append("writer_cut camera 1 type 6 frame 1 row 0 at 15000000.0")
    if changes.get("cut_received"):
        case.bench.append("writer_cut camera 0 type 7 frame 1 row 1 at 14000000.0")
    if changes.get("no_reset"):
        case.bench = [line for line in case.bench if not line.startswith(("assert pix", "release pix"))]
    if changes.get("bad_log"):
        case.logs[2].append("row 1 2 x")
    return case


CASES = [
    ("clean stream", {}, True),
    ("one pixel changed", {"pixel": (0, 1, 3)}, False),
    ("pixel word with an unused bit set", {"unused": (1, 0, 0)}, False),
    ("short line padded with zeros", {"zero_pad": (0, 0, 1)}, False),
    ("long line not cut at 640", {"long_uncut": (1, 1, 2)}, False),
    ("row under the wrong frame", {"frame": (0, 0, 2)}, False),
    ("row received twice", {"twice": (1, 0, 1)}, False),
    ("rows out of order", {"swap": True}, False),
    ("statistics before a row of its frame", {"statistics_early": (0, 3, 3)}, False),
    ("pix reset not taken into account", {"no_reset": True}, False),
    ("row cut in the writer but received", {"cut_received": True}, False),
    ("row cut in the writer, no row counted", {"count": 0}, False),
    ("statistics cut in the writer, not counted", {"stats_count": 0}, False),
    ("malformed camera log", {"bad_log": True}, False),
]


def run(folder, extra=()):
    arguments = ["check_rows.py", "--capture", f"{folder}/capture.bin", "--times", f"{folder}/capture_times.txt",
                 "--bench-log", f"{folder}/bench.log"] + \
        [item for camera in range(4) for item in ("--camera-log", f"{camera}:{folder}/cam{camera}.log")] + list(extra)
    with open(os.devnull, "w") as sink:
        saved = sys.stdout
        sys.stdout = sink
        try:
            return check_rows.main(arguments) == 0
        finally:
            sys.stdout = saved


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    work = argv[1]
    passed = failed = 0
    for name, changes, expected in CASES:
        folder = os.path.join(work, name.replace(" ", "_").replace(",", ""))
        clean_case(**changes).write(folder)
        outcome = run(folder)
        good = outcome == expected
        print(f"{'ok  ' if good else 'FAIL'}  rows: {name} gives {'pass' if outcome else 'fail'}")
        passed, failed = passed + good, failed + (not good)

    # a capture without rows passes, unless rows are expected
    folder = os.path.join(work, "no_rows")
    case = Case()
    case.send([0xA1040000, 0, 0, 0, 0])
    case.write(folder)
    for extra, expected in (((), True), (("--expect-rows",), False)):
        outcome = run(folder, extra)
        good = outcome == expected
        print(f"{'ok  ' if good else 'FAIL'}  rows: no rows {' '.join(extra) or 'expected none'} gives "
              f"{'pass' if outcome else 'fail'}")
        passed, failed = passed + good, failed + (not good)
    # drop bounds on the clean stream, which drops row 2 of camera 0 frame 1
    # and the statistics packet of camera 1 frame 1
    folder = os.path.join(work, "clean_stream")
    for extra, expected in ((("--drops", "some:1:1"), True), (("--drops", "some:0:0"), False),
                            (("--drops", "none:0:0"), True), (("--drops", "none:1:1"), False)):
        outcome = run(folder, extra)
        good = outcome == expected
        print(f"{'ok  ' if good else 'FAIL'}  rows: {' '.join(extra)} gives {'pass' if outcome else 'fail'}")
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
