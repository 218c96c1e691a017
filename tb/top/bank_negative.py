#!/usr/bin/env python3
# ============================================================================
# bank_negative.py
# Tail tracks given a setting one frame early
# ============================================================================
"""Usage: bank_negative.py RUNDIR PV_MODEL --register NAME --frame N [--late]

Checks that a passed scenario would fail if a setting written during frame
N - 1, in its tail for example, had reached the tracks of that frame that
ended after the write. The model is run again
with the scene write of NAME moved from frame N to frame N - 1. Every device
record of frame N - 1 whose engine result came after the write is given the
status of that run, and the comparison of the scenario must then fail. At
least one record must change, or the scenario does not exercise the write.

PREDICTOR acts on the new detections of a frame, whose records are those of
the next frame. With it the write is moved to frame N - 1, so the detections
of frame N - 1 take the bit of frame N, or with --late to frame N + 1, so the
detections of frame N keep the bit of frame N - 1. Every device record of
the following frame that carries the id of one of those detections is
replaced by the record of that run with the same camera, frame and id."""

import argparse
import os
import re
import struct
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import compare_stream  # noqa: E402
from prepare import REGISTERS  # noqa: E402


class NegativeError(Exception):
    pass


def moved_scene(text, name, frame, target):
    pattern = re.compile(rf"^write = frame={frame} register={name} (value=\S+)$", re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        raise NegativeError(f"scene needs exactly one write of {name} for frame {frame}, has {len(found)}")
    return pattern.sub(rf"write = frame={target} register={name} \1", text)


def write_time(run, address, trigger, triggers):
    """Nominal bench time of the register write sent after the trigger, ns."""
    times = []
    with open(os.path.join(run, "ft601.cfg")) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[0] == "cmd" and int(parts[1]) == trigger and \
                    int(parts[3], 16) == 0x57000000 | address:
                times.append(triggers[trigger] + float(parts[2]) * 1000.0)
    if len(times) != 1:
        raise NegativeError(f"ft601.cfg holds {len(times)} writes of 0x{address:03X} after trigger {trigger}, "
                            "expected one")
    return times[0]


def tail_statuses(args, run, work, words):
    """Records of frame N - 1 ended after the write take the early run's status."""
    triggers = compare_stream.read_bench_log(os.path.join(run, "bench.log"))[0]
    written = write_time(run, REGISTERS[args.register], args.frame - 1, triggers)
    late = set()
    with open(os.path.join(run, "engine.log")) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "result" and int(parts[3]) == args.frame - 1 and float(parts[1]) > written:
                late.add((int(parts[2]), int(parts[4])))
    if not late:
        raise NegativeError(f"no engine result of frame {args.frame - 1} after the write")

    early = {}
    for packet in compare_stream.parse(compare_stream.read_words(os.path.join(work, "model.bin")), "early"):
        if packet["type"] == compare_stream.RECORD and packet["frame"] == args.frame - 1:
            early[(packet["camera"], packet["cell"])] = packet["status"]
    changed = 0
    for packet in compare_stream.parse(words, "device"):
        if packet["type"] != compare_stream.RECORD or packet["frame"] != args.frame - 1:
            continue
        key = (packet["camera"], packet["cell"])
        if key in late and key in early and early[key] != packet["status"]:
            at = packet["first"]
            words[at] = words[at] & ~0xF00 | early[key] << 8
            changed += 1
    print(f"bank_negative: {len(late)} tracks of frame {args.frame - 1} ended after the write of "
          f"{args.register}, {changed} device records take the early setting's status")
    return changed


def detection_records(args, work, words):
    """Records that follow the detections of the frame given the other bit
    take that run's words."""
    detected = args.frame if args.late else args.frame - 1
    other = {}
    for packet in compare_stream.parse(compare_stream.read_words(os.path.join(work, "model.bin")), "moved"):
        if packet["type"] == compare_stream.RECORD and packet["frame"] == detected + 1:
            other[(packet["camera"], packet["id"])] = packet["words"]
    packets = compare_stream.parse(words, "device")
    new = {(p["camera"], p["id"]) for p in packets
           if p["type"] == compare_stream.RECORD and p["frame"] == detected and p["status"] == 0}
    if not new:
        raise NegativeError(f"no new detection of frame {detected} in the device stream")
    followed = changed = 0
    for packet in packets:
        if packet["type"] != compare_stream.RECORD or packet["frame"] != detected + 1:
            continue
        key = (packet["camera"], packet["id"])
        if key not in new:
            continue
        followed += 1
        if key in other and list(other[key]) != list(packet["words"]):
            words[packet["first"]:packet["last"] + 1] = other[key]
            changed += 1
    print(f"bank_negative: {len(new)} detections of frame {detected}, {followed} device records of frame "
          f"{detected + 1} follow them, {changed} take the words of the run with the "
          f"{'later' if args.late else 'earlier'} {args.register} write")
    return changed


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("model")
    parser.add_argument("--register", required=True)
    parser.add_argument("--frame", type=int, required=True)
    parser.add_argument("--late", action="store_true")
    args = parser.parse_args(argv[1:])
    run = args.run
    # one folder per check, since the release set runs them side by side
    work = os.path.join(run, f"bank_negative_{args.register}_{args.frame}{'_late' if args.late else ''}")
    os.makedirs(work, exist_ok=True)
    try:
        if args.register not in REGISTERS:
            raise NegativeError(f"unknown register {args.register}")
        if args.late and args.register != "PREDICTOR":
            raise NegativeError("--late applies to PREDICTOR only")
        target = args.frame + 1 if args.late else args.frame - 1
        with open(os.path.join(run, "scene.scene")) as handle:
            scene = moved_scene(handle.read(), args.register, args.frame, target)
        with open(os.path.join(work, "scene.scene"), "w") as handle:
            handle.write(scene)
        with open(os.path.join(run, "frame_dir")) as handle:
            frame_dir = handle.read().strip()
        model = subprocess.run([args.model, frame_dir, "--scene", os.path.join(work, "scene.scene"),
                                "--out", os.path.join(work, "model")], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        if model.returncode != 0:
            raise NegativeError(f"pv_model failed: {model.stdout.strip()}")

        words = compare_stream.read_words(os.path.join(run, "capture.bin"))
        if args.register == "PREDICTOR":
            changed = detection_records(args, work, words)
        else:
            changed = tail_statuses(args, run, work, words)
        if not changed:
            raise NegativeError("no record changes, so the scenario does not exercise the write")
        edited = os.path.join(work, "capture.bin")
        with open(edited, "wb") as handle:
            handle.write(struct.pack(f"<{len(words)}I", *words))

        # the scenario's own comparison must fail on the edited stream
        with open(os.path.join(run, "compare.args")) as handle:
            options = handle.read().split()
        command = [sys.executable, os.path.join(os.path.dirname(compare_stream.__file__), "compare_stream.py"),
                   "--expected", os.path.join(run, "model.bin"), "--actual", edited,
                   "--times", os.path.join(run, "capture_times.txt"),
                   "--bench-log", os.path.join(run, "bench.log"), "--imu-log", os.path.join(run, "imu.log"),
                   "--reads", os.path.join(run, "reads.txt")]
        for camera in range(4):
            command += ["--camera-log", f"{camera}:{os.path.join(run, f'cam{camera}.log')}"]
        result = subprocess.run(command + options, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, "compare.log"), "w") as handle:
            handle.write(result.stdout)
        print("\n".join(result.stdout.splitlines()[-6:]))
        applied = "one frame late" if args.late else "one frame early"
        if result.returncode == 0:
            print(f"FAIL negative: the comparison passes with the setting applied {applied}")
            return 1
        print(f"PASS negative: the comparison fails with the setting applied {applied}")
        return 0
    except (NegativeError, compare_stream.StreamError, OSError, ValueError, IndexError) as error:
        print(f"bank_negative: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
