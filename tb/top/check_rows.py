#!/usr/bin/env python3
# ============================================================================
# check_rows.py
# Image rows against the pixels the cameras sent
# ============================================================================
"""usage: check_rows.py --capture CAPTURE.bin --times TIMES --bench-log LOG
                     --camera-log C:PATH ... [--expect-rows]"""

import argparse
import struct
import sys
import zlib

WIDTH = 640
STATISTICS, IMAGE_ROW, VOID = 6, 7, 5
LENGTHS = {1: 4, 2: 6, 4: 1, 5: 0, 6: 67, 7: 215}


class RowError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_words(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) % 4:
        raise RowError(f"{path}: length {len(data)} is not a whole number of words")
    return list(struct.unpack(f"<{len(data) // 4}I", data))


def packets(words):
    """Packets in order as (first word index, type, field, payload); a padded
    packet followed by its void notice is left out."""
    result = []
    at = 0
    while at < len(words):
        head = words[at]
        kind = (head >> 24) & 0xF
        length = (head >> 16) & 0xFF
        if head >> 28 != 0xA:
            raise RowError(f"word {at} (0x{head:08X}): bad sync")
        if kind == 3:
            count = head & 0xFF
            wanted = 1 + (count + 3) // 4 if 1 <= count <= 16 else -1
        else:
            wanted = LENGTHS.get(kind, -1)
        if length != wanted:
            raise RowError(f"word {at} (0x{head:08X}): type {kind} with {length} payload words")
        if at + 1 + length > len(words):
            raise RowError(f"word {at}: packet truncated at the end of the capture")
        if kind == VOID:
            if not result or result[-1][1] != head & 0xF:
                raise RowError(f"word {at}: void notice does not follow a packet of its type")
            result.pop()
        else:
            result.append((at, kind, head & 0xFFFF, words[at + 1:at + 1 + length]))
        at += 1 + length
    return result


def read_times(path):
    with open(path) as handle:
        return [float(line) for line in handle if line.strip()]


def read_bench_log(path):
    """Trigger times, pix or board release times, capture cuts and writer cuts."""
    triggers, releases, cuts, writer_cuts = [], [], {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            try:
                if parts[0] == "trigger":
                    triggers.append(float(parts[2]))
                elif parts[0] == "release" and parts[1] in ("board", "pix"):
                    releases.append(float(parts[2]))
                elif parts[0] == "cut" and parts[1] == "camera":
                    camera, frame, row, column = (int(parts[i]) for i in (2, 4, 6, 8))
                    cuts[(camera, frame, row, float(parts[9]))] = column
                elif parts[0] == "writer_cut":
                    values = dict(zip(parts[1::2], parts[2::2]))
                    cut = {key: int(values[key]) for key in ("camera", "type", "frame", "row")}
                    cut["at"] = float(values["at"])
                    writer_cuts.append(cut)
            except (ValueError, IndexError, KeyError):
                raise RowError(f"{path} line {number}: not understood: {line.strip()}") from None
    return triggers, sorted(releases), cuts, writer_cuts


def read_camera_log(path, camera, rows, marks):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0] not in ("row", "mark"):
                continue
            try:
                frame, row, count, crc, last = int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4], 16), \
                    int(parts[5])
            except (ValueError, IndexError):
                raise RowError(f"{path} line {number}: not understood: {line.strip()}") from None
            if parts[0] == "row":
                rows[(camera, frame, row)] = (count, crc, last)
            else:
                marks[(camera, frame, row, count)] = (crc, last)


# ----------------------------------------------------------------------------
# Rows as the capture delivers them
# ----------------------------------------------------------------------------

def delivered_crc(count, crc, last):
    """CRC of a row of count pixels after the capture: padded with its last
    pixel to 640, or cut at 640."""
    if count >= WIDTH:
        return crc
    return zlib.crc32(struct.pack("<H", last) * (WIDTH - count), crc)


def row_pixels(payload):
    words = payload[1:]
    pixels = []
    for index, word in enumerate(words):
        used = 3 if index < len(words) - 1 else 1
        if word >> (10 * used):
            raise RowError("unused bits set in a pixel word")
        pixels.extend((word >> (10 * k)) & 0x3FF for k in range(used))
    return pixels


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Compare every image row with the row its camera sent.")
    parser.add_argument("--capture", required=True)
    parser.add_argument("--times", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--camera-log", action="append", default=[], help="CAMERA:PATH")
    parser.add_argument("--expect-rows", action="store_true", help="fail when no image row is compared")
    parser.add_argument("--drops", action="append", default=[],
                        help="none:A:B, no row or statistics packet of frames A to B dropped; some:A:B, at least "
                        "one row of those frames dropped and counted; frames before the first pix or board reset")
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args(argv[1:])

    mismatches = []
    notes = []
    try:
        stream = packets(read_words(args.capture))
        times = read_times(args.times)
        if stream and len(times) <= stream[-1][0]:
            raise RowError("capture time log is shorter than the stream")
        triggers, releases, cuts, writer_cuts = read_bench_log(args.bench_log)
        rows, marks = {}, {}
        if len(args.camera_log) != 4:
            raise RowError("four camera logs are needed")
        for item in args.camera_log:
            camera, _, path = item.partition(":")
            read_camera_log(path, int(camera), rows, marks)

        # Device frames restart at 0 with the first trigger after a pix or
        # board reset, while the cameras number every trigger of the run.
        def epoch(when):
            start = max((r for r in releases if r < when), default=-1.0)
            return start, sum(1 for t in triggers if t < start)

        padded = {}
        for (camera, frame, row, when), column in cuts.items():
            padded[(camera, frame + epoch(when)[1], row)] = column

        compared = {camera: 0 for camera in range(4)}
        last_seen = {}
        seen_rows = set()
        statistics = {}
        for first, kind, field, payload in stream:
            if kind not in (STATISTICS, IMAGE_ROW):
                continue
            camera = field >> 14
            when = times[first]
            start, base = epoch(when)
            frame = payload[0]
            if kind == IMAGE_ROW:
                row = field & 0x1FF
                if field & 0x3E00 or row >= 480:
                    mismatches.append(f"cam={camera} frame={frame}: row packet field 0x{field:04X}")
                    continue
                try:
                    pixels = row_pixels(payload)
                except RowError as error:
                    mismatches.append(f"cam={camera} frame={frame} row={row}: {error}")
                    continue
                got = zlib.crc32(struct.pack(f"<{WIDTH}H", *pixels))
                key = (camera, frame + base, row)
                if key in padded:
                    mark = marks.get((camera, frame + base, row, padded[key]))
                    want = delivered_crc(padded[key], *mark) if mark else None
                    source = f"cut at column {padded[key]}"
                else:
                    sent = rows.get(key)
                    want = delivered_crc(*sent) if sent else None
                    source = f"{sent[0]} pixels sent" if sent else ""
                if want is None:
                    mismatches.append(f"cam={camera} frame={frame} row={row}: the camera sent no such row "
                                      f"(camera frame {frame + base})")
                elif want != got:
                    mismatches.append(f"cam={camera} frame={frame} row={row}: pixels differ from the row the camera "
                                      f"sent ({source}), CRC {got:08X} against {want:08X}")
                else:
                    compared[camera] += 1
                order = (start, frame, 0, row)
                identity = (start, camera, frame, row)
                if identity in seen_rows:
                    mismatches.append(f"cam={camera} frame={frame} row={row}: received twice")
                seen_rows.add(identity)
            else:
                order = (start, frame, 1, 0)
                statistics[(start, camera, frame)] = (first, payload)
            previous = last_seen.get(camera)
            if previous is not None and order <= previous:
                what = f"row {order[3]}" if kind == IMAGE_ROW else "statistics"
                mismatches.append(f"cam={camera} frame={frame}: {what} out of order after "
                                  f"{'statistics' if previous[2] else 'row ' + str(previous[3])} of frame "
                                  f"{previous[1]}")
            last_seen[camera] = order

        # Packets cut in the image writer by a usb reset: never received and
        # counted in their frame's statistics packet, or in the camera's next
        # one for a statistics packet.
        for cut in writer_cuts:
            camera, frame = cut["camera"], cut["frame"]
            start = epoch(cut["at"])[0]
            in_frame = [key for key in statistics if key == (start, camera, frame)]
            if cut["type"] == IMAGE_ROW:
                if (start, camera, frame, cut["row"]) in seen_rows:
                    mismatches.append(f"cam={camera} frame={frame} row={cut['row']}: cut in the writer, "
                                      f"but received")
                for key in in_frame:
                    dropped = statistics[key][1][1] & 0x3FF
                    if dropped < 1:
                        mismatches.append(f"cam={camera} frame={frame}: row {cut['row']} cut in the writer, "
                                          f"statistics count no dropped row")
                    else:
                        notes.append(f"cam={camera} frame={frame}: row {cut['row']} cut in the writer, "
                                     f"{dropped} rows counted as dropped")
                if not in_frame:
                    notes.append(f"cam={camera} frame={frame}: row {cut['row']} cut in the writer, statistics "
                                 f"packet not received")
            else:
                if in_frame:
                    mismatches.append(f"cam={camera} frame={frame}: statistics packet cut in the writer, but "
                                      f"received")
                later = sorted(value for key, value in statistics.items()
                               if key[1] == camera and (key[0], key[2]) > (start, frame))
                if not later:
                    mismatches.append(f"cam={camera} frame={frame}: statistics packet cut in the writer, no later "
                                      f"statistics packet to count it")
                elif later[0][1][1] >> 24 < 1:
                    mismatches.append(f"cam={camera} frame={frame}: statistics packet cut in the writer, the next "
                                      f"one counts none dropped")
                else:
                    notes.append(f"cam={camera} frame={frame}: statistics packet cut in the writer, "
                                 f"{later[0][1][1] >> 24} counted in the next one")
        # Drops of a range of frames, for a scenario built to drop rows or
        # not, judged before the first pix or board reset
        first_epoch = epoch(triggers[0])[0] if triggers else -1.0
        for item in args.drops:
            mode, first, last = item.split(":")
            span = range(int(first), int(last) + 1)
            if mode not in ("none", "some") or not span:
                raise RowError(f"--drops {item} not understood")
            chosen = {key: value for key, value in statistics.items() if key[2] in span and key[0] == first_epoch}
            dropped = sum(value[1][1] & 0x3FF for value in chosen.values())
            if mode == "some":
                if not dropped:
                    mismatches.append(f"no row of frames {first} to {last} dropped, the scenario is built to drop")
                else:
                    notes.append(f"{dropped} rows of frames {first} to {last} dropped and counted")
                continue
            for camera in range(4):
                frames = sorted(key[2] for key in chosen if key[1] == camera)
                if frames != list(span):
                    mismatches.append(f"cam={camera}: statistics packets of frames {frames}, expected {first} to "
                                      f"{last} once each")
            for key, (_, payload) in sorted(chosen.items()):
                if payload[1] & 0x3FF or payload[1] >> 24:
                    mismatches.append(f"cam={key[1]} frame={key[2]}: {payload[1] & 0x3FF} rows and "
                                      f"{payload[1] >> 24} statistics packets dropped, none allowed")
            if not dropped:
                notes.append(f"no row of frames {first} to {last} dropped")
        if args.expect_rows and not sum(compared.values()):
            mismatches.append("no image row was compared, though the scenario selects frames")
    except (RowError, OSError) as error:
        print(f"check_rows: {error}")
        print("FAIL")
        return 1

    for camera in range(4):
        frames = sorted({key[2] for key in seen_rows if key[1] == camera})
        print(f"check_rows: cam={camera} {compared[camera]} rows equal to the camera's, frames {frames}")
    for note in notes[:args.limit]:
        print(f"  note: {note}")
    for text in mismatches[:args.limit]:
        print(f"  mismatch: {text}")
    if len(mismatches) > args.limit:
        print(f"  ... {len(mismatches) - args.limit} more mismatches")
    print(f"check_rows: {len(mismatches)} mismatches")
    print("PASS" if not mismatches else "FAIL")
    return 0 if not mismatches else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
