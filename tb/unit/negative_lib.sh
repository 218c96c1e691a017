# ============================================================================
# negative_lib.sh
# Broken-copy harness shared by the unit negatives
# ============================================================================
# Sourced by a negative.sh that sets OUT, passed and failed.

T=$(printf '\t')

# edit_copy SOURCE NAME: writes OUT/NAME.v from SOURCE with the edits on
# stdin, one "old<TAB>new" a line, each old text found exactly once; a copy
# whose edit does not apply counts as a failure
edit_copy() {
    if python3 -c '
import sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for line in sys.stdin.read().splitlines():
    old, new = line.split("\t")
    if text.count(old) != 1:
        sys.exit(f"{old!r} found {text.count(old)} times")
    text = text.replace(old, new)
open(target, "w").write(text)
' "$1" "$OUT/$2.v" > "$OUT/$2.edit.log" 2>&1; then
        return 0
    fi
    failed=$((failed + 1))
    echo "FAIL $2: edit does not apply ($(tail -n 1 "$OUT/$2.edit.log"))"
    return 1
}

# judge NAME CASES WIDTH: every case must have failed with a mismatch of the
# bench in OUT/NAME
judge() {
    for case in $2; do
        if grep -q "^PASS $case:" "$OUT/$1.log"; then
            failed=$((failed + 1))
            echo "FAIL $1: $case passed"
        elif grep -q "^MISMATCH" "$OUT/$1/$case.log" 2>/dev/null; then
            passed=$((passed + 1))
            echo "PASS $1: $case failed ($(grep -m 1 '^MISMATCH' "$OUT/$1/$case.log" | cut -c1-"$3"))"
        else
            failed=$((failed + 1))
            echo "FAIL $1: $case failed without a mismatch, see $OUT/$1.log"
        fi
    done
}
