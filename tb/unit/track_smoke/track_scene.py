#!/usr/bin/env python3
# ============================================================================
# track_scene.py
# Track manager smoke scene and expected stream
# ============================================================================
"""Usage: track_scene.py gen DIR | check DIR | spoil DIR BAD


gen writes DIR/scene.txt for the testbench. check reads the testbench dumps
DIR/stream.txt and DIR/masks.txt, replays the scene through the manager
rules in plain Python and compares headers, records, masks and drop counts.
spoil copies the dumps of DIR into BAD with the age of one track record
changed, so that check BAD must fail. The rules are those of the track manager (tables, prediction with the 48 px
clamp, merges, masks, lost cameras) with the engine replaced by the same
deterministic stand-in as in the testbench.
"""
import collections
import random
import sys

FRAMES = 9
LOST_CAMERA = 0
LOST_FRAME = 4
REJOIN_FRAME = 6
CLAMP = 48 * 256


def trigger_time(frame):
    return 1000 + 11111 * frame


def cap_of(frame):
    return 5 + frame % 6


def lost_now(frame, camera):
    return camera == LOST_CAMERA and LOST_FRAME <= frame < REJOIN_FRAME


def event_flags(frame, camera):
    # flags of frame (reported in the header of frame + 1)
    flags = 0
    if lost_now(frame, camera):
        flags |= 1
    if camera == 2 and frame == 1:
        flags |= 2
    if camera == 3 and frame == 2:
        flags |= 0x10
    return flags


def engine(camera, frame, cell, pred_x, pred_y, cap):
    key = camera * 7 + frame * 3 + cell
    if key % 17 == 5:
        status, iterations = 4, 0
    elif key % 17 == 9:
        status, iterations = 2, cap
    else:
        status, iterations = 1, key % 5 + 1
    if camera == 0:
        sx = 512 + (key % 9 - 4) * 37
        sy = 256 + (key % 7 - 3) * 53
    elif camera == 1:
        sx, sy = 30 * 256, 0
    elif camera == 2:
        sx, sy = 0, 25 * 256
    else:
        sx = (320 * 256 - pred_x) >> 2
        sy = (240 * 256 - pred_y) >> 2
    residual = (key * 13) & 0xffff
    return status, iterations, pred_x + sx, pred_y + sy, residual


def generate(directory):
    rng = random.Random(20261)
    with open(f"{directory}/scene.txt", "w") as out:
        for frame in range(FRAMES):
            for camera in range(4):
                if lost_now(frame, camera):
                    continue
                for cell in range(192):
                    if rng.random() < 0.30:
                        x = (cell % 16) * 40 + rng.randrange(40)
                        y = (cell // 16) * 40 + rng.randrange(40)
                        strength = rng.randrange(1, 65536)
                        out.write(f"{frame} {camera} {cell} {x} {y} {strength}\n")


def load_scene(directory):
    scene = collections.defaultdict(dict)
    with open(f"{directory}/scene.txt") as handle:
        for line in handle:
            frame, camera, cell, x, y, strength = map(int, line.split())
            scene[(frame, camera)][cell] = (x, y, strength)
    return scene


def killed(camera, frame):
    return camera == LOST_CAMERA and LOST_FRAME <= frame <= REJOIN_FRAME


def cell_of(x, y):
    return (y >> 8) // 40 * 16 + (x >> 8) // 40


def model(scene):
    """Expected headers, records per (camera, frame) and masks."""
    records = collections.Counter()
    masks = {}
    headers = []
    tables = [collections.defaultdict(dict) for _ in range(4)]
    ids = [0] * 4

    # The loss is seen at trigger LOST_FRAME. Insertions made before it go
    # into the table (with merges) and end when the dispatcher walks them.
    def insert(camera, frame, cell, track):
        if killed(camera, frame) and frame - 1 >= LOST_FRAME:
            records[(camera, frame, 7, cell, track["id"], track["age"], 0,
                     track["qx"], track["qy"], 0)] += 1
            return
        table = tables[camera][frame]
        if cell not in table:
            table[cell] = track
            return
        old = table[cell]
        if track["age"] > old["age"] or (track["age"] == old["age"] and
                                         track["prev"] < old["prev"]):
            table[cell], loser = track, old
        else:
            loser = track
        records[(camera, frame, 8, cell, loser["id"], loser["age"], 0,
                 loser["qx"], loser["qy"], 0)] += 1

    for frame in range(FRAMES):
        for camera in range(4):
            headers.append((camera, frame, trigger_time(frame),
                            int(lost_now(frame, camera)),
                            (frame - 1) & 0xffff,
                            event_flags(frame - 1, camera) if frame else 0))
        for camera in range(4):
            table = tables[camera].pop(frame, {})
            for row in range(12):
                bits = 0
                if not (killed(camera, frame) and frame - 1 >= LOST_FRAME):
                    for cell in table:
                        if cell // 16 == row:
                            bits |= 1 << (cell % 16)
                masks[(camera, frame, row)] = bits
            for cell in sorted(table):
                track = table[cell]
                if killed(camera, frame):
                    records[(camera, frame, 7, cell, track["id"], track["age"], 0,
                             track["qx"], track["qy"], 0)] += 1
                    continue
                status, iterations, x, y, residual = engine(
                    camera, frame, cell, track["qx"], track["qy"], cap_of(frame))
                records[(camera, frame, status, cell, track["id"], track["age"],
                         iterations, x, y, residual)] += 1
                if status not in (1, 2):
                    continue
                vx = max(-CLAMP, min(CLAMP, x - track["px"]))
                vy = max(-CLAMP, min(CLAMP, y - track["py"]))
                qx, qy = x + vx, y + vy
                age = min(255, track["age"] + 1)
                if not (0 <= qx >> 8 < 640 and 0 <= qy >> 8 < 480):
                    if frame + 1 < FRAMES:
                        records[(camera, frame + 1, 3, 255, track["id"], age, 0,
                                 qx, qy, 0)] += 1
                    continue
                insert(camera, frame + 1, cell_of(qx, qy),
                       {"id": track["id"], "age": age, "prev": cell,
                        "px": x, "py": y, "qx": qx, "qy": qy})
            found = scene.get((frame, camera), {})
            for cell in sorted(found):
                if masks[(camera, frame, cell // 16)] >> (cell % 16) & 1:
                    continue
                x, y, strength = found[cell]
                ident = ids[camera]
                ids[camera] = (ids[camera] + 1) & 0xffff
                records[(camera, frame, 0, cell, ident, 0, 0, x << 8, y << 8,
                         strength)] += 1
                insert(camera, frame + 1, cell,
                       {"id": ident, "age": 0, "prev": cell, "px": x << 8,
                        "py": y << 8, "qx": x << 8, "qy": y << 8})
    # records of the frame after the last trigger never leave
    for key in list(records):
        if key[1] >= FRAMES:
            del records[key]
    return headers, records, masks


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def parse_stream(directory):
    words = []
    with open(f"{directory}/stream.txt") as handle:
        for line in handle:
            entry = int(line.split()[0], 16)
            words.append((entry & 0xffffffff, entry >> 32 & 1))
    packets, position = [], 0
    while position < len(words):
        word, _ = words[position]
        if word >> 28 != 0xA:
            raise SystemExit(f"stream word {position}: bad sync {word:08x}")
        length = word >> 16 & 0xff
        body = [w for w, _ in words[position + 1:position + 1 + length]]
        lasts = [l for _, l in words[position:position + 1 + length]]
        if len(body) != length or lasts != [0] * length + [1]:
            raise SystemExit(f"stream word {position}: bad packet framing")
        packets.append((word, body))
        position += 1 + length
    return packets


def check(directory):
    scene = load_scene(directory)
    headers, expected, masks = model(scene)
    failures = []

    # masks as seen by the detector stand-in
    seen_masks = {}
    with open(f"{directory}/masks.txt") as handle:
        for line in handle:
            camera, frame, row, bits = map(int, line.split())
            seen_masks[(camera, frame, row)] = bits
    for key, bits in sorted(masks.items()):
        if key not in seen_masks:
            failures.append(f"mask {key} never seen")
        elif seen_masks[key] != bits:
            failures.append(f"mask {key}: got {seen_masks[key]:04x} want {bits:04x}")

    got = collections.Counter()
    got_headers = []
    record_drops = [0] * 4
    header_drops = [0] * 4
    header_seen = set()
    order_errors = 0
    for word, body in parse_stream(directory):
        kind = word >> 24 & 0xf
        camera = word >> 14 & 3
        if kind == 1:
            got_headers.append((camera, body[0], body[1], word & 1,
                                body[2] >> 16, body[2] >> 8 & 0xff))
            record_drops[camera] += body[3] >> 16
            header_drops[camera] += body[3] >> 8 & 0xff
            header_seen.add((camera, body[0]))
        elif kind == 2:
            status = word >> 8 & 0xf
            cell = word & 0xff
            frame = body[0]
            ident, age, iterations = body[1] >> 16, body[1] >> 8 & 0xff, body[1] & 0xf
            x, y = signed(body[2], 32), signed(body[3], 32)
            residual = body[4] >> 16
            if body[5] != trigger_time(frame):
                failures.append(f"record timestamp {body[5]} for frame {frame}")
            got[(camera, frame, status, cell, ident, age, iterations, x, y, residual)] += 1
            if (camera, frame) not in header_seen:
                order_errors += 1
        else:
            failures.append(f"unexpected packet type {kind}")

    missing_headers = [h for h in headers if h not in got_headers]
    extra_headers = [h for h in got_headers if h not in headers]
    if extra_headers:
        failures.append(f"{len(extra_headers)} unexpected headers, first {extra_headers[0]}")
    for camera in range(4):
        lost = sum(1 for h in missing_headers if h[0] == camera)
        if lost != header_drops[camera]:
            failures.append(f"camera {camera}: {lost} headers missing, "
                            f"{header_drops[camera]} reported dropped")
        want = sum(n for k, n in expected.items() if k[0] == camera)
        have = sum(n for k, n in got.items() if k[0] == camera)
        if want - have != record_drops[camera]:
            failures.append(f"camera {camera}: {want - have} records missing, "
                            f"{record_drops[camera]} reported dropped")
    extra = got - expected
    for key, count in sorted(extra.items())[:10]:
        failures.append(f"unexpected record {key} x{count}")
    if order_errors and not any(header_drops):
        failures.append(f"{order_errors} records ahead of their frame header")

    statuses = collections.Counter(k[2] for k in got.elements())
    print(f"headers {len(got_headers)} of {len(headers)}, records {sum(got.values())} "
          f"of {sum(expected.values())}, masks {len(masks)}")
    print("records by status: " + ", ".join(f"{s}:{n}" for s, n in sorted(statuses.items())))
    print(f"drops reported: records {record_drops}, headers {header_drops}")
    for line in failures[:40]:
        print("FAIL " + line)
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("track smoke check passed")
    return 0


def spoil(directory, bad):
    import os
    import shutil
    os.makedirs(bad, exist_ok=True)
    for name in ("scene.txt", "masks.txt"):
        shutil.copy(f"{directory}/{name}", f"{bad}/{name}")
    with open(f"{directory}/stream.txt") as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        if int(line, 16) >> 24 & 0xff == 0xA2:
            entry = int(lines[number + 2], 16) ^ 0x100
            lines[number + 2] = f"{entry:09x}\n"
            break
    with open(f"{bad}/stream.txt", "w") as handle:
        handle.writelines(lines)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "spoil":
        spoil(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) != 3 or sys.argv[1] not in ("gen", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "gen":
        generate(sys.argv[2])
        return 0
    return check(sys.argv[2])


if __name__ == "__main__":
    sys.exit(main())
