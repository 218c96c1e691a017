#!/usr/bin/env python3
# ============================================================================
# fault_selftest.py
# Fault flag checker against written streams
# ============================================================================
"""usage: fault_selftest.py [WORKDIR]"""

import contextlib
import io
import os
import struct
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_check  # noqa: E402

PERIOD_NS = 11111000.0
FRAMES = 4
CONVERGED = 1

# camera 0 mask drop, camera 1 late mask that drops nothing, camera 2
# detection drop, camera 3 pyramid overflow, in frame 2
WINDOWS = [("mask_drop", 0, 1, 2500.0, 2, 2500.0), ("late_mask", 1, 1, 2500.0, 2, 1500.0),
           ("detection_drop", 2, 2, 3000.0, 2, 5000.0), ("pyramid_overflow", 3, 2, 5000.0, 2, 5020.0)]
FLAGGED = {(0, 3): 0x05, (2, 3): 0x01, (3, 3): 0x02}


def header(camera, frame, flags):
    return [0xA1040000 | camera << 14, frame, 1000 + frame * 11111,
            ((frame - 1) & 0xFFFF) << 16, flags]


def record(camera, frame, status, cell, track, x):
    return [0xA2060000 | camera << 14 | status << 8 | cell, frame, track << 16 | min(frame, 255) << 8 | 3,
            x, 2000 + cell, 40 << 16, 1000 + frame * 11111]


def tracks(camera, frame):
    """Two new and two tracked records per camera and frame."""
    items = []
    for slot in range(2):
        items.append((0, 16 * slot + camera, 100 * frame + slot))
    if frame > 0:
        for slot in range(2):
            items.append((CONVERGED, 64 + 16 * slot + camera, 100 * (frame - 1) + slot))
    return items


def stream(flags, frames, changes=()):
    """Words and capture times; changes are (camera, frame, cell, field, value) or (camera, frame, cell, None)."""
    words, times = [], []
    for frame in range(frames):
        base = 1.0e6 + frame * PERIOD_NS
        for camera in range(4):
            packet = header(camera, frame, flags.get((camera, frame), 0))
            words += packet
            times += [base + 1000.0 * (camera + 1)] * len(packet)
        if frame >= FRAMES:
            continue
        for camera in range(4):
            for status, cell, track in tracks(camera, frame):
                packet = record(camera, frame, status, cell, track, 256 * cell)
                drop = False
                for change in changes:
                    if change[:3] == (camera, frame, cell):
                        if change[3] is None:
                            drop = True
                        else:
                            packet[change[3]] = change[4]
                if not drop:
                    words += packet
                    times += [base + 9.0e6] * len(packet)
    return words, times


def write_words(path, words):
    with open(path, "wb") as handle:
        handle.write(struct.pack(f"<{len(words)}I", *[w & 0xFFFFFFFF for w in words]))


def bench_log(path, windows):
    with open(path, "w") as handle:
        for frame in range(FRAMES + 1):
            handle.write(f"trigger {frame} {1.0e6 + frame * PERIOD_NS:.3f}\n")
        for kind, camera, first, start_us, last, end_us, forced, hits, waiting in windows:
            start = 1.0e6 + first * PERIOD_NS + start_us * 1000.0
            end = 1.0e6 + last * PERIOD_NS + end_us * 1000.0
            handle.write(f"fault {kind} {camera} {start:.3f} {end:.3f} forced {forced} hits {hits} "
                         f"waiting {waiting}\n")


def run_case(folder, name, flags=None, changes=(), windows=None, model_changes=()):
    flags = dict(FLAGGED if flags is None else flags)
    if windows is None:
        windows = [w + (1, 10, 1) for w in WINDOWS]
    case = os.path.join(folder, name.replace(" ", "_"))
    os.makedirs(case, exist_ok=True)
    model, _ = stream({}, FRAMES, model_changes)
    # the device drops the last new record of cameras 0 and 2 in frame 2 unless the case says otherwise
    device_changes = list(changes)
    for camera in (0, 2):
        if not any(c[:2] == (camera, 2) for c in changes):
            device_changes.append((camera, 2, 16 + camera, None))
    device, times = stream(flags, FRAMES + 1, device_changes)
    write_words(os.path.join(case, "model.bin"), model)
    write_words(os.path.join(case, "capture.bin"), device)
    with open(os.path.join(case, "times.txt"), "w") as handle:
        handle.write("\n".join(f"{t:.3f}" for t in times) + "\n")
    bench_log(os.path.join(case, "bench.log"), windows)
    argv = ["fault_check.py", "--expected", f"{case}/model.bin", "--actual", f"{case}/capture.bin",
            "--times", f"{case}/times.txt", "--bench-log", f"{case}/bench.log", "--frames", f"0:{FRAMES - 1}"]
    for kind, camera, *_ in WINDOWS:
        argv += ["--fault", f"{kind}:{camera}"]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = fault_check.main(argv)
    with open(os.path.join(case, "check.log"), "w") as handle:
        handle.write(output.getvalue())
    return status, output.getvalue()


def main(argv):
    folder = argv[1] if len(argv) > 1 else tempfile.mkdtemp(prefix="fault_selftest_")
    os.makedirs(folder, exist_ok=True)
    never_cleared = dict(FLAGGED)
    never_cleared[(2, 4)] = 0x01
    never_set = dict(FLAGGED)
    del never_set[(3, 3)]
    other_camera = dict(FLAGGED)
    other_camera[(1, 3)] = 0x02
    late_flagged = dict(FLAGGED)
    late_flagged[(1, 3)] = 0x04
    drop_unflagged = dict(FLAGGED)
    drop_unflagged[(0, 3)] = 0x01
    high_bit = dict(FLAGGED)
    high_bit[(0, 1)] = 0x08
    early = dict(FLAGGED)
    del early[(0, 3)]
    early[(0, 2)] = 0x05
    not_waiting = [w + (1, 10, 0 if w[0] == "late_mask" else 1) for w in WINDOWS]
    drop_not_waiting = [w + (1, 10, 0 if w[0] == "mask_drop" else 1) for w in WINDOWS]
    not_forced = [w + (0 if w[0] == "detection_drop" else 1, 10, 1) for w in WINDOWS]
    no_hits = [w + (1, 0 if w[0] == "pyramid_overflow" else 10, 1) for w in WINDOWS]

    cases = [
        ("clean", True, {}),
        ("flag never cleared", False, {"flags": never_cleared}),
        ("flag never set", False, {"flags": never_set}),
        ("flag on another camera", False, {"flags": other_camera}),
        ("late mask that dropped nothing flagged", False, {"flags": late_flagged}),
        ("mask drop without LATE_MASK", False, {"flags": drop_unflagged}),
        ("bit 3 in an unforced header", False, {"flags": high_bit}),
        ("flag in the header before the event", False, {"flags": early}),
        ("late mask without a waiting detector", False, {"windows": not_waiting}),
        ("mask drop without a waiting detector", False, {"windows": drop_not_waiting}),
        ("detection drop not forced", False, {"windows": not_forced}),
        ("overflow that lost no word", False, {"windows": no_hits}),
        ("tracked record missing in the drop frame", False, {"changes": [(2, 2, 18, None), (2, 2, 66, None)]}),
        ("no new record missing in the drop frame", False, {"changes": [(2, 2, 255, 3, 5)]}),
        ("no new record missing in the mask drop frame", False, {"changes": [(0, 2, 255, 3, 5)]}),
        ("dropped first detection, next id one lower", True,
         {"changes": [(2, 2, 2, None), (2, 2, 18, 2, 200 << 16 | 2 << 8 | 3)]}),
        ("dropped first detection, next id unchanged", False, {"changes": [(2, 2, 2, None)]}),
        ("overflow record with another age", False, {"changes": [(3, 2, 67, 2, 0x00640503)]}),
        ("overflow record with another x", True, {"changes": [(3, 2, 67, 3, 12345)]}),
        ("late mask camera record with another x", False, {"changes": [(1, 2, 65, 3, 12345)]}),
        ("late mask camera record missing a frame later", False, {"changes": [(1, 3, 65, None)]}),
        ("forced camera record before the fault", False, {"changes": [(3, 1, 67, 3, 1)]}),
        ("forced camera record after the fault", True, {"changes": [(3, 3, 67, 3, 1)]}),
    ]
    failed = 0
    for name, should_pass, options in cases:
        status, output = run_case(folder, name, **options)
        outcome = status == 0
        if outcome == should_pass:
            print(f"ok    {name}: {'passes' if outcome else 'fails'}")
        else:
            print(f"FAIL  {name}: {'passes' if outcome else 'fails'}, expected the opposite")
            print("\n".join("      " + line for line in output.splitlines()[-8:]))
            failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
