#!/bin/sh
# ============================================================================
# test_netlist_hash.sh
# Stripped netlist hash on a small synthesized hierarchy
# ============================================================================
# The same design is synthesized from two paths, the second copy with its
# lines moved down, so only the source locations differ. Edited netlists
# that change a name, a connection, a parameter or a kept attribute must
# change the hash, and a file that is no Yosys netlist must be refused.

root=$(cd "$(dirname "$0")/.." && pwd)
tool=${NETLIST_HASH:-$root/tools/netlist_hash.py}
design="$root/tests/cases/netlist_hash_top.v"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "ok    $1"; }
fail() { failed=$((failed + 1)); echo "FAIL  $1"; }

# synthesis from two paths
mkdir -p "$work/another/checkout/tests/cases"
{ echo; echo; cat "$design"; } > "$work/another/checkout/tests/cases/netlist_hash_top.v"
if ! yosys -q -p "read_verilog $design; synth_ecp5 -top netlist_hash_top; write_json $work/first.json" \
        > "$work/synth.out" 2>&1 ||
   ! yosys -q -p "read_verilog $work/another/checkout/tests/cases/netlist_hash_top.v; \
        synth_ecp5 -top netlist_hash_top; write_json $work/second.json" >> "$work/synth.out" 2>&1; then
    cat "$work/synth.out"
    echo "FAIL  synthesis of the test design"
    echo "$passed passed, 1 failed"
    exit 1
fi

# variant NAME PYTHON: first.json edited by PYTHON, which acts on d and top
variant() {
    python3 - "$work/first.json" "$work/$1.json" <<EOF
import json, sys
d = json.load(open(sys.argv[1]))
top = d["modules"]["netlist_hash_top"]
$2
json.dump(d, open(sys.argv[2], "w"), indent=2)
EOF
}

hash() { python3 "$tool" "$1" 2> "$work/error.txt"; }
first=$(hash "$work/first.json")

# ----------------------------------------------------------------------------
# Same hash
# ----------------------------------------------------------------------------

if cmp -s "$work/first.json" "$work/second.json"; then
    fail "the two syntheses gave identical files, so the case proves nothing"
elif [ -n "$first" ] && [ "$(hash "$work/second.json")" = "$first" ]; then
    pass "other path and line numbers, same hash"
else
    fail "other path and line numbers changed the hash"
fi

variant creator 'd["creator"] = "Yosys of another build"'
variant reformatted 'pass'
for name in creator reformatted; do
    if [ "$(hash "$work/$name.json")" = "$first" ]; then
        pass "$name, same hash"
    else
        fail "$name changed the hash"
    fi
done

# ----------------------------------------------------------------------------
# Other hash
# ----------------------------------------------------------------------------

variant renamed_cell 'name = sorted(n for n, c in top["cells"].items() if c["type"] == "LUT4")[0]
top["cells"][name + "_x"] = top["cells"].pop(name)'
variant renamed_net 'top["netnames"]["sum_renamed"] = top["netnames"].pop("sum")'
variant connection 'cell = next(c for c in top["cells"].values() if c["type"] == "LUT4")
cell["connections"]["A"], cell["connections"]["B"] = cell["connections"]["B"], cell["connections"]["A"]'
variant parameter 'cell = next(c for c in top["cells"].values() if c["type"] == "LUT4")
cell["parameters"]["INIT"] = cell["parameters"]["INIT"][::-1]'
variant kept_attribute 'top["netnames"]["sum"]["attributes"]["keep"] = "00000000000000000000000000000001"'
variant removed_cell 'name = sorted(n for n, c in top["cells"].items() if c["type"] == "TRELLIS_FF")[0]
del top["cells"][name]'
for name in renamed_cell renamed_net connection parameter kept_attribute removed_cell; do
    other=$(hash "$work/$name.json")
    if [ -n "$other" ] && [ "$other" != "$first" ]; then
        pass "$name, other hash"
    else
        fail "$name kept the hash"
    fi
done

# ----------------------------------------------------------------------------
# Refused input
# ----------------------------------------------------------------------------

printf '{"creator": "x", "modules": {}}\n' > "$work/empty.json"
printf '[1, 2]\n' > "$work/list.json"
head -c 2000 "$work/first.json" > "$work/truncated.json"
for name in empty list truncated missing; do
    if hash "$work/$name.json" > /dev/null; then
        fail "$name accepted"
    elif grep -q "is not a Yosys netlist" "$work/error.txt"; then
        pass "$name refused"
    else
        fail "$name failed without the message: $(head -n 1 "$work/error.txt")"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
