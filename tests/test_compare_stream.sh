#!/usr/bin/env bash
# ============================================================================
# test_compare_stream.sh
# Good and broken stream pairs for compare_stream.py
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
compare="python3 $root/tools/compare_stream.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# ----------------------------------------------------------------------------
# Stream pairs
# ----------------------------------------------------------------------------

python3 - "$work" <<'EOF' || { echo "stream generation failed"; echo "0 passed, 1 failed"; exit 1; }
import os
import struct
import sys

work = sys.argv[1]


def header(camera, frame, flags=0, lost_now=0):
    return [0xA1040000 | camera << 14 | lost_now, frame, 1000 + 11111 * frame,
            ((frame - 1) & 0xFFFF) << 16 | flags << 8, 0]


def record(camera, frame, cell, status, ident, age=1, x=1000, y=2000):
    return [0xA2060000 | camera << 14 | status << 8 | cell, frame, ident << 16 | age << 8 | 3,
            x & 0xFFFFFFFF, y & 0xFFFFFFFF, 77 << 16, 1000 + 11111 * frame]


def imu(sequence, time, data):
    words = [0, 0, 0, 0][:(len(data) + 3) // 4]
    for i, byte in enumerate(data):
        words[i // 4] |= byte << (8 * (i % 4))
    return [0xA3000000 | (1 + len(words)) << 16 | sequence << 8 | len(data), time] + words


def register(address, data):
    return [0xA4010000 | address, data]


def write(name, packets):
    words = [word for packet in packets for word in packet]
    with open(os.path.join(work, name), "wb") as handle:
        handle.write(struct.pack(f"<{len(words)}I", *words))
    return words


model = []
for frame in range(2):
    for camera in range(4):
        model.append(header(camera, frame))
    for camera in range(4):
        for cell in range(5):
            model.append(record(camera, frame, 16 + cell, 1 if frame else 0, 100 * camera + cell, frame))
write("model.bin", model)
words = write("same.bin", model)

# device order: records of one camera and frame reversed, pix packets mixed in
device = list(model)
device[4:9] = device[4:9][::-1]
device.insert(3, register(0x000, 0x5056494F))
device.insert(7, imu(0, 1500, [0x11, 0x22, 0x33]))
write("reordered.bin", device)
with open(os.path.join(work, "reads.txt"), "w") as handle:
    handle.write("0x000 0x5056494F 0xFFFFFFFF\n")
with open(os.path.join(work, "reads_bad.txt"), "w") as handle:
    handle.write("0x000 0x5056494E 0xFFFFFFFF\n")
with open(os.path.join(work, "bench.log"), "w") as handle:
    handle.write("release board 5000.000\ntrigger 0 1005000.000\ntrigger 1 12116000.000\n")
with open(os.path.join(work, "imu.log"), "w") as handle:
    handle.write("int 0 1505400.000\nburst 0 1510000.000 a2 3 11 22 33\n")
with open(os.path.join(work, "imu_bad.log"), "w") as handle:
    handle.write("int 0 1505400.000\nburst 0 1510000.000 a2 3 11 22 34\n")
with open(os.path.join(work, "imu_gap.log"), "w") as handle:
    handle.write("int 0 1505400.000\nburst 0 1510000.000 a2 3 11 22 33\nint 1 1605400.000\n"
                 "burst 1 1610000.000 a2 3 44 55 66\n")
with open(os.path.join(work, "imu_late.log"), "w") as handle:
    handle.write("int 0 1508400.000\nburst 0 1510000.000 a2 3 11 22 33\n")
with open(os.path.join(work, "times.txt"), "w") as handle:
    handle.write("".join(f"{2000000.0 + 10 * i}\n" for i in range(len(words) + 10)))

# one flipped bit in the x word of a record
flipped = [list(p) for p in model]
flipped[5][3] ^= 1 << 9
write("flipped.bin", flipped)

# a fault flag in the header of camera 1, frame 1, then an undefined one
faulted = [list(p) for p in model]
faulted[25][4] |= 0x04
write("fault_flag.bin", faulted)
faulted[25][4] = 0x08
write("fault_undefined.bin", faulted)

# missing header of camera 2, frame 1
write("no_header.bin", [p for p in model if p != header(2, 1)])

# last packet cut short
data = struct.pack(f"<{len(words)}I", *words)[:-8]
with open(os.path.join(work, "truncated.bin"), "wb") as handle:
    handle.write(data)

# a word without sync
broken = [list(p) for p in model]
broken[9][0] = 0x52060000 | broken[9][0] & 0xFFFF
write("bad_sync.bin", broken)

# an extra record
write("extra.bin", model + [record(1, 1, 90, 1, 999)])

# camera 3 lost in frame 1: a converged track ends camera-lost instead
lost = [list(p) for p in model]
for packet in lost:
    if packet[0] >> 24 == 0xA2 and (packet[0] >> 14) & 3 == 3 and packet[1] == 1 and packet[0] & 0xFF == 18:
        packet[0] = packet[0] & ~0xF00 | 7 << 8
        packet[3] = 55
write("lost.bin", lost)

# a late track of a short frame ends template-lost instead of short-frame
short = model + [record(1, 1, 40, 6, 777)]
write("short_model.bin", short)
write("short_overwritten.bin", model + [record(1, 1, 40, 5, 777)])
write("short_overwritten_moved.bin", model + [record(1, 1, 40, 5, 777, x=1001)])
converged_lost = [list(p) for p in model]
for packet in converged_lost:
    if packet[0] >> 24 == 0xA2 and (packet[0] >> 14) & 3 == 0 and packet[1] == 1 and packet[0] & 0xFF == 16:
        packet[0] = packet[0] & ~0xF00 | 5 << 8
write("converged_lost.bin", converged_lost)

# a register reply padded after a pix reset, then the bridge's void notice
voided = list(device)
voided.insert(4, register(0x024, 0))
voided.insert(5, [0xA5000004])
write("voided.bin", voided)
orphan = list(model)
orphan.insert(1, [0xA5000004])
write("void_orphan.bin", orphan)

# a rejected track, the same track kept converged, and an undefined status
write("rejected_model.bin", model + [record(2, 1, 60, 9, 555)])
write("rejected_kept.bin", model + [record(2, 1, 60, 1, 555)])
write("status_undefined.bin", model + [record(2, 1, 60, 10, 555)])

open(os.path.join(work, "empty.bin"), "wb").close()
EOF

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

expect() {
    local want=$1 name=$2
    shift 2
    $compare "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name (expected $want)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (expected $want, exit $status)"
        tail -n 5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

m="--expected $work/model.bin"
expect pass identical        $m --actual "$work/same.bin"
expect pass reordered        $m --actual "$work/reordered.bin" --reads "$work/reads.txt" \
                             --bench-log "$work/bench.log" --imu-log "$work/imu.log" --times "$work/times.txt"
expect pass voided_reply     $m --actual "$work/voided.bin" --reads "$work/reads.txt"
expect fail void_orphan      $m --actual "$work/void_orphan.bin"
expect fail flipped_bit      $m --actual "$work/flipped.bin"
expect fail missing_header   $m --actual "$work/no_header.bin"
expect fail fault_flag       $m --actual "$work/fault_flag.bin"
expect fail fault_flag_drops $m --actual "$work/fault_flag.bin" --allow-drops
expect fail fault_undefined  $m --actual "$work/fault_undefined.bin"
expect fail truncated        $m --actual "$work/truncated.bin"
expect fail bad_sync         $m --actual "$work/bad_sync.bin"
expect fail extra_record     $m --actual "$work/extra.bin"
expect fail empty_stream     $m --actual "$work/empty.bin"
expect fail missing_file     $m --actual "$work/absent.bin"
expect fail register_value   $m --actual "$work/reordered.bin" --reads "$work/reads_bad.txt"
expect fail imu_byte         $m --actual "$work/reordered.bin" --bench-log "$work/bench.log" \
                             --imu-log "$work/imu_bad.log" --times "$work/times.txt"
expect fail imu_time         $m --actual "$work/reordered.bin" --bench-log "$work/bench.log" \
                             --imu-log "$work/imu_late.log" --times "$work/times.txt"
expect fail imu_missing      $m --actual "$work/reordered.bin" --bench-log "$work/bench.log" \
                             --imu-log "$work/imu_gap.log" --times "$work/times.txt"
expect fail imu_absent       $m --actual "$work/same.bin" --bench-log "$work/bench.log" \
                             --imu-log "$work/imu.log" --times "$work/times.txt"
expect pass lost_camera      $m --actual "$work/lost.bin" --lost 3:1:2
expect fail not_lost_camera  $m --actual "$work/lost.bin" --lost 2:1:2
s="--expected $work/short_model.bin"
expect pass overwritten_template  $s --actual "$work/short_overwritten.bin"
expect fail overwritten_moved     $s --actual "$work/short_overwritten_moved.bin"
expect fail converged_as_lost     $m --actual "$work/converged_lost.bin"
r="--expected $work/rejected_model.bin"
expect pass rejected_same         $r --actual "$work/rejected_model.bin"
expect fail rejected_kept         $r --actual "$work/rejected_kept.bin"
expect pass rejected_required     $r --actual "$work/rejected_model.bin" --require 2:1:rejected:1
expect fail rejected_not_in_model $m --actual "$work/same.bin" --require 2:1:rejected:1
expect fail status_undefined      $r --actual "$work/status_undefined.bin"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
