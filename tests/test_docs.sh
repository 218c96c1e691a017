#!/bin/sh
# ============================================================================
# test_docs.sh
# Every reStructuredText document parses without a warning
# ============================================================================
# docutils reads each document with --halt=warning, so a malformed table, an
# unknown substitution or a broken title fails. A planted malformed table
# must fail first, or the check proves nothing.

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 -c "import docutils" 2> /dev/null; then
    echo "test_docs: the Python module docutils is missing for $(command -v python3)"
    echo "0 passed, 1 failed"
    exit 1
fi

parse() {
    python3 -m docutils --halt=warning "$1" > /dev/null 2> "$work/errors.txt"
}

passed=0
failed=0

# a table whose first-column cell runs into the column margin
cat > "$work/bad.rst" <<'RST'
Title
=====

=====  ======  ======
Name   Value   Unit
=====  ======  ======
one    1       m
twenty 20      m
=====  ======  ======
RST
if parse "$work/bad.rst"; then
    echo "FAIL  planted malformed table was accepted"
    failed=$((failed + 1))
else
    echo "ok    planted malformed table rejected"
    passed=$((passed + 1))
fi

for file in "$root"/doc/*.rst "$root"/runs/*.rst "$root"/model/README.rst "$root"/tb/top/README.rst; do
    name=${file#"$root"/}
    if parse "$file"; then
        passed=$((passed + 1))
    else
        echo "FAIL  $name"
        head -n 3 "$work/errors.txt"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
