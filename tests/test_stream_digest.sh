#!/bin/sh
# ============================================================================
# test_stream_digest.sh
# Digest check on a written stream and on changed copies
# ============================================================================

root=$(cd "$(dirname "$0")/.." && pwd)
digest="python3 $root/tools/stream_digest.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    want=$1
    name=$2
    shift 2
    $digest "$@" > "$work/$name.log" 2>&1
    status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name (expected $want)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (expected $want, exit $status)"
        tail -n 5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# stream and its changed copies
python3 - "$work" <<'PY' || { echo "stream generation failed"; echo "0 passed, 1 failed"; exit 1; }
import os
import random
import struct
import sys

work = sys.argv[1]
generator = random.Random(5)


def packet(kind, camera, length):
    head = (0xA << 28) | (kind << 24) | (length << 16) | (camera << 14) | generator.getrandbits(8)
    return [head] + [generator.getrandbits(32) for _ in range(length)]


# headers (1, 4 words) and records (2, 6 words) of four cameras, IMU samples
# (3, count 8 in 3 words), register reads (4, 1 word) and a void notice (5)
packets = []
for number in range(800):
    choice = number % 10
    if choice < 7:
        packets.append(packet(2, generator.randrange(4), 6))
    elif choice == 7:
        packets.append(packet(1, generator.randrange(4), 4))
    elif choice == 8:
        packets.append([(0xA << 28) | (3 << 24) | (3 << 16) | (number & 0xFF) << 8 | 8,
                        generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)])
    else:
        packets.append([(0xA << 28) | (4 << 24) | (1 << 16) | 0x38, generator.getrandbits(32)])
packets[400] = packets[400] + [(0xA << 28) | (5 << 24) | 2]
# two records of different cameras next to each other, and two of one camera
cross = next(i for i in range(100, 800) if packets[i][0] >> 24 == 0xA2 and packets[i + 1][0] >> 24 == 0xA2
             and (packets[i][0] >> 14) & 3 != (packets[i + 1][0] >> 14) & 3)
same = next(i for i in range(100, 800) if packets[i][0] >> 24 == 0xA2 and packets[i + 1][0] >> 24 == 0xA2
            and (packets[i][0] >> 14) & 3 == (packets[i + 1][0] >> 14) & 3)
words = [word for one in packets for word in one]


def write(name, values):
    with open(os.path.join(work, name), "wb") as handle:
        handle.write(struct.pack(f"<{len(values)}I", *values))


def flat(order):
    return [word for one in order for word in one]


write("stream.bin", words)
changed = list(words)
changed[3170] ^= 1 << 12
write("one_word.bin", changed)
swapped = list(words)
swapped[100], swapped[101] = swapped[101], swapped[100]
write("swapped.bin", swapped)
write("short.bin", words[:-1])
write("longer.bin", words + [0])
with open(os.path.join(work, "odd.bin"), "wb") as handle:
    handle.write(struct.pack(f"<{len(words)}I", *words) + b"\0")
order = list(packets)
order[cross], order[cross + 1] = order[cross + 1], order[cross]
write("cameras_swapped.bin", flat(order))
order = list(packets)
order[same], order[same + 1] = order[same + 1], order[same]
write("camera_reordered.bin", flat(order))
order = list(packets)
order[400] = order[400][:-1]
order[409] = order[409] + packets[400][-1:]
write("void_moved.bin", flat(order))

# one camera's records in another order: the first record of camera 2 moved
# behind its last, and one record of camera 1 changed in its x word, its
# frame or its track id, dropped, or given to camera 3
camera2 = [i for i in range(len(packets)) if packets[i][0] >> 24 == 0xA2 and (packets[i][0] >> 14) & 3 == 2]
order = list(packets)
order.insert(camera2[-1] + 1, order.pop(camera2[0]))
write("camera_order.bin", flat(order))
record = next(i for i in range(300, 800) if packets[i][0] >> 24 == 0xA2 and (packets[i][0] >> 14) & 3 == 1)
for name, index, change in [("record_x", 3, 1), ("record_frame", 1, 1 << 20), ("record_id", 2, 1 << 16)]:
    order = [list(one) for one in packets]
    order[record][index] ^= change
    write(f"{name}.bin", flat(order))
order = list(packets)
del order[record]
write("record_missing.bin", flat(order))
order = list(packets)
order.insert(record, packets[record])
write("record_added.bin", flat(order))
order = [list(one) for one in packets]
order[record][0] |= 3 << 14
write("record_camera.bin", flat(order))
header = next(i for i in range(300, 800) if packets[i][0] >> 24 == 0xA1)
order = [list(one) for one in packets]
order[header][2] += 1
write("header_time.bin", flat(order))
PY

d="$work/stream.digest"
expect pass write_digest    write --stream "$work/stream.bin" --out "$d" --title "Test stream" --source "a test"
expect pass same_stream     check --digest "$d" --stream "$work/stream.bin"
expect fail one_word        check --digest "$d" --stream "$work/one_word.bin"
expect fail one_word_named  check --digest "$d" --stream "$work/one_word.bin" --reference "$work/stream.bin"
grep -q "first difference at word 3170:" "$work/one_word_named.log" && echo "ok    difference_index" \
    && passed=$((passed + 1)) || { echo "FAIL  difference_index"; failed=$((failed + 1)); }
expect fail swapped_words   check --digest "$d" --stream "$work/swapped.bin"
expect fail word_missing    check --digest "$d" --stream "$work/short.bin"
expect fail word_added      check --digest "$d" --stream "$work/longer.bin"
expect fail partial_word    check --digest "$d" --stream "$work/odd.bin"
expect fail missing_stream  check --digest "$d" --stream "$work/absent.bin"
expect fail wrong_reference check --digest "$d" --stream "$work/stream.bin" --reference "$work/one_word.bin"
grep -v '^sha256' "$d" > "$work/no_sha.digest"
expect fail digest_no_sha   check --digest "$work/no_sha.digest" --stream "$work/stream.bin"
{ cat "$d"; echo "extra line"; } > "$work/extra.digest"
expect fail digest_unparsed check --digest "$work/extra.digest" --stream "$work/stream.bin"

# per-source check: sources interleaved otherwise pass, a change inside a
# source fails, and a digest without source lines cannot be checked
expect pass sources_same      check --sources --digest "$d" --stream "$work/stream.bin"
expect fail cameras_whole     check --digest "$d" --stream "$work/cameras_swapped.bin"
expect pass cameras_swapped   check --sources --digest "$d" --stream "$work/cameras_swapped.bin"
expect fail camera_reordered  check --sources --digest "$d" --stream "$work/camera_reordered.bin"
expect fail sources_one_word  check --sources --digest "$d" --stream "$work/one_word.bin"
expect fail sources_swapped   check --sources --digest "$d" --stream "$work/swapped.bin"
expect fail void_moved        check --sources --digest "$d" --stream "$work/void_moved.bin"
grep -v '^source' "$d" > "$work/no_sources.digest"
expect pass whole_no_sources  check --digest "$work/no_sources.digest" --stream "$work/stream.bin"
expect fail no_sources        check --sources --digest "$work/no_sources.digest" --stream "$work/stream.bin"
grep -v '^source imu' "$d" > "$work/imu_missing.digest"
expect fail source_missing    check --sources --digest "$work/imu_missing.digest" --stream "$work/stream.bin"

# per-camera sorted check: any order of a camera's records and any
# interleaving pass, a changed, moved, missing or added record or a changed
# header fails
expect pass sorted_same       check --sorted --digest "$d" --stream "$work/stream.bin"
expect fail order_whole       check --digest "$d" --stream "$work/camera_order.bin"
expect fail order_sources     check --sources --digest "$d" --stream "$work/camera_order.bin"
expect pass order_sorted      check --sorted --digest "$d" --stream "$work/camera_order.bin"
expect pass sorted_reordered  check --sorted --digest "$d" --stream "$work/camera_reordered.bin"
expect pass sorted_cameras    check --sorted --digest "$d" --stream "$work/cameras_swapped.bin"
expect pass sorted_void       check --sorted --digest "$d" --stream "$work/void_moved.bin"
expect fail sorted_record_x   check --sorted --digest "$d" --stream "$work/record_x.bin"
expect fail sorted_frame      check --sorted --digest "$d" --stream "$work/record_frame.bin"
expect fail sorted_id         check --sorted --digest "$d" --stream "$work/record_id.bin"
expect fail sorted_missing    check --sorted --digest "$d" --stream "$work/record_missing.bin"
expect fail sorted_camera     check --sorted --digest "$d" --stream "$work/record_camera.bin"
expect fail sorted_header     check --sorted --digest "$d" --stream "$work/header_time.bin"
expect fail sorted_added      check --sorted --digest "$d" --stream "$work/record_added.bin"
grep -v '^sorted' "$d" > "$work/no_sorted.digest"
expect fail no_sorted         check --sorted --digest "$work/no_sorted.digest" --stream "$work/stream.bin"
grep -v '^sorted camera3' "$d" > "$work/camera3_missing.digest"
expect fail sorted_missing_line check --sorted --digest "$work/camera3_missing.digest" --stream "$work/stream.bin"
expect fail sorted_and_sources check --sorted --sources --digest "$d" --stream "$work/stream.bin"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
