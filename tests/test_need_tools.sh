#!/bin/sh
# ============================================================================
# test_need_tools.sh
# docutils from apt-get, or need_tools fails by name
# ============================================================================
# A stub python3 ahead on PATH runs the real interpreter without its site
# directories, so docutils is hidden, and a stub apt-get records its calls
# and makes a stand-in docutils importable only when told to. A copy of
# need_tools without its last docutils check must fail the cases.

root=$(cd "$(dirname "$0")/.." && pwd)
script=${NEED_TOOLS:-$root/tools/need_tools.sh}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
unset PYTHONPATH
real=$(command -v python3) || { echo "test_need_tools: no python3"; echo "0 passed, 1 failed"; exit 1; }

# stubs
mkdir -p "$work/bin" "$work/site/docutils"
: > "$work/site/docutils/__init__.py"
cat > "$work/bin/python3" <<EOF
#!/bin/sh
[ -f "$work/installed" ] && PYTHONPATH="$work/site" && export PYTHONPATH
exec "$real" -S "\$@"
EOF
cat > "$work/bin/apt-get" <<EOF
#!/bin/sh
echo "\$*" >> "$work/apt.log"
case " \$* " in
  *" install "*" python3-docutils "*) [ -f "$work/apt_works" ] && : > "$work/installed" ;;
esac
exit 0
EOF
chmod +x "$work/bin/python3" "$work/bin/apt-get"

# attempt SCRIPT STATE: run SCRIPT with docutils absent, installable or present
attempt() {
    rm -f "$work/installed" "$work/apt_works" "$work/apt.log"
    : > "$work/apt.log"
    case $2 in
        installable) : > "$work/apt_works" ;;
        present)     : > "$work/installed" ;;
    esac
    PATH="$work/bin:$PATH" bash "$1" ci > "$work/out.txt" 2>&1
}

# cases SCRIPT: prints one line a case, returns the number failed
cases() {
    bad=0

    attempt "$1" installable
    status=$?
    if [ $status -eq 0 ] && grep -q "install .*python3-docutils" "$work/apt.log"; then
        echo "ok    installed from python3-docutils"
    else
        echo "FAIL  installable: exit $status, apt-get: $(tr '\n' ';' < "$work/apt.log")"
        sed 's/^/      /' "$work/out.txt"
        bad=$((bad + 1))
    fi

    attempt "$1" absent
    status=$?
    if [ $status -ne 0 ] && grep -q "docutils is missing for $work/bin/python3" "$work/out.txt"; then
        echo "ok    not installable, fails naming docutils"
    else
        echo "FAIL  not installable: exit $status"
        sed 's/^/      /' "$work/out.txt"
        bad=$((bad + 1))
    fi

    attempt "$1" present
    status=$?
    if [ $status -eq 0 ] && ! grep -q "python3-docutils" "$work/apt.log"; then
        echo "ok    present, not installed again"
    else
        echo "FAIL  present: exit $status, apt-get: $(tr '\n' ';' < "$work/apt.log")"
        bad=$((bad + 1))
    fi

    return $bad
}

passed=0
failed=0

cases "$script"
bad=$?
passed=$((passed + 3 - bad))
failed=$((failed + bad))

# planted copy without the last docutils check
sed '/^if ! has_docutils; then$/,/^fi$/d' "$script" > "$work/planted.sh"
if cmp -s "$script" "$work/planted.sh"; then
    echo "FAIL  planted copy: no docutils check found to remove"
    failed=$((failed + 1))
elif cases "$work/planted.sh" > "$work/planted.txt"; then
    echo "FAIL  planted copy without the docutils check passed every case"
    failed=$((failed + 1))
else
    echo "ok    planted copy without the docutils check fails"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
