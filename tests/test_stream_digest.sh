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
words = [generator.getrandbits(32) for _ in range(5000)]


def write(name, values):
    with open(os.path.join(work, name), "wb") as handle:
        handle.write(struct.pack(f"<{len(values)}I", *values))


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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
