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
write("header_time.bin", flat(order))# the same stream with statistics (6, 67 words) and image rows (7, 215 words)
# of every camera, a void notice after one of them; an old digest has no
# image source lines
def image(kind, camera):
    length = 67 if kind == 6 else 215
    head = (0xA << 28) | (kind << 24) | (length << 16) | (camera << 14) | generator.getrandbits(9)
    return [head] + [generator.getrandbits(19) for _ in range(length)]


streamed = []
for number, one in enumerate(packets):
    streamed.append(one)
    if number % 9 == 4:
        streamed.append(image(7 if number % 2 else 6, number % 4))
image_at = [i for i, one in enumerate(streamed) if one[0] >> 24 in (0xA6, 0xA7)]
voided = image_at[20]
streamed[voided] = streamed[voided] + [(0xA << 28) | (5 << 24) | (streamed[voided][0] >> 24 & 0xF)]
write("streamed.bin", flat(streamed))
order = [list(one) for one in streamed]
order[image_at[3]][5] ^= 1
write("streamed_image_word.bin", flat(order))
order = [list(one) for one in streamed]
order[image_at[4]] = [order[image_at[4]][0] - (1 << 16)] + order[image_at[4]][1:-1]
write("streamed_image_length.bin", flat(order))
order = list(streamed)
order.insert(image_at[3] - 1, order.pop(image_at[2]))
write("streamed_image_moved.bin", flat(order))
record_at = next(i for i in range(300, len(streamed)) if streamed[i][0] >> 24 == 0xA2)
order = [list(one) for one in streamed]
order[record_at][4] ^= 1 << 3
write("streamed_record.bin", flat(order))
first, second = next((i, j) for i in range(300, len(streamed)) for j in range(i + 1, len(streamed))
                     if streamed[i][0] >> 24 == 0xA2 and streamed[j][0] >> 24 == 0xA2
                     and (streamed[i][0] >> 14) & 3 == (streamed[j][0] >> 14) & 3)
order = list(streamed)
order[first], order[second] = order[second], order[first]
write("streamed_camera_order.bin", flat(order))
order = [one for one in streamed if one[0] >> 24 != 0xA3]
write("streamed_no_imu.bin", flat(order))
order = [list(one) for one in streamed]
head = next(i for i in range(300, len(streamed)) if streamed[i][0] >> 24 == 0xA1)
order[head][2] += 1
write("streamed_header.bin", flat(order))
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

# a stream with statistics and image rows: its own digest holds image source
# lines, and against an older digest of types 1 to 5 only the headers and
# records of each camera are compared, in stream order or sorted
n="$work/streamed.digest"
o="$work/old.digest"
grep -v '^source image' "$d" > "$o"
expect pass write_streamed      write --stream "$work/streamed.bin" --out "$n" --title "Streamed" --source "a test"
grep -q '^source image3 ' "$n" && echo "ok    image_source_lines" && passed=$((passed + 1)) \
    || { echo "FAIL  image_source_lines"; failed=$((failed + 1)); }
expect pass streamed_same       check --digest "$n" --stream "$work/streamed.bin"
expect pass streamed_sources    check --sources --digest "$n" --stream "$work/streamed.bin"
expect fail streamed_image_word check --sources --digest "$n" --stream "$work/streamed_image_word.bin"
expect pass streamed_image_moved check --sources --digest "$n" --stream "$work/streamed_image_moved.bin"
expect fail streamed_image_length check --sources --digest "$n" --stream "$work/streamed_image_length.bin"
expect fail write_image_length  write --stream "$work/streamed_image_length.bin" --out "$work/bad.digest" \
                                --title "Bad" --source "a test"
expect pass old_format_read     check --sources --digest "$o" --stream "$work/stream.bin"
expect fail old_whole           check --digest "$o" --stream "$work/streamed.bin"
expect fail old_sources         check --sources --digest "$o" --stream "$work/streamed.bin"
expect pass old_tracking        check --tracking --digest "$o" --stream "$work/streamed.bin"
expect pass old_tracking_sorted check --tracking --sorted --digest "$o" --stream "$work/streamed.bin"
expect pass old_sorted          check --sorted --digest "$o" --stream "$work/streamed.bin"
expect pass old_tracking_image  check --tracking --digest "$o" --stream "$work/streamed_image_word.bin"
expect pass old_tracking_no_imu check --tracking --digest "$o" --stream "$work/streamed_no_imu.bin"
expect fail old_tracking_record check --tracking --digest "$o" --stream "$work/streamed_record.bin"
expect fail old_tracking_header check --tracking --digest "$o" --stream "$work/streamed_header.bin"
expect fail old_tracking_order  check --tracking --digest "$o" --stream "$work/streamed_camera_order.bin"
expect pass old_sorted_order    check --tracking --sorted --digest "$o" --stream "$work/streamed_camera_order.bin"
expect fail old_sorted_record   check --tracking --sorted --digest "$o" --stream "$work/streamed_record.bin"
expect fail old_tracking_length check --tracking --digest "$o" --stream "$work/streamed_image_length.bin"
# without the image packets and their void notices, the stream must equal
# the older stream word for word and per source
expect pass without_image_whole check --without-image --digest "$d" --stream "$work/streamed.bin"
expect pass without_image_sources check --without-image --sources --digest "$o" --stream "$work/streamed.bin"
expect fail without_image_record check --without-image --digest "$d" --stream "$work/streamed_record.bin"
expect fail without_image_order check --without-image --digest "$d" --stream "$work/streamed_camera_order.bin"
expect fail without_image_no_imu check --without-image --sources --digest "$o" --stream "$work/streamed_no_imu.bin"
expect fail image_kept_whole    check --digest "$d" --stream "$work/streamed.bin"
grep -v '^source image3' "$n" > "$work/image3_missing.digest"
expect fail image_line_missing  check --sources --digest "$work/image3_missing.digest" --stream "$work/streamed.bin"
expect fail tracking_and_sources check --tracking --sources --digest "$o" --stream "$work/streamed.bin"
expect fail reference_parts     check --tracking --digest "$o" --stream "$work/streamed.bin" \
                                --reference "$work/stream.bin"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
