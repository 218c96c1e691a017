#!/bin/sh
# ============================================================================
# test_timing_census.sh
# Timing census on a routed test design
# ============================================================================

# tests/cases/census_top.v is placed and routed out of context with clk_a at
# 250 MHz and clk_b at 100 MHz. Its planted late path runs from
# u_chain.chain_start to u_chain.chain_end, and it is the only late clk_a path.

root=$(cd "$(dirname "$0")/.." && pwd)
census="$root/tools/timing_census.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1 ($2)"; [ -f "$work/$1.out" ] && tail -20 "$work/$1.out"; }

# run_census NAME SDF ROUTED REPORT: census with its output in NAME.json
run_census() {
    python3 "$census" --sdf "$2" --routed "$3" --report "$4" --out "$work/$1.txt" --json "$work/$1.json" \
        > "$work/$1.out" 2>&1
}

# expect_error NAME SDF ROUTED REPORT PATTERN
expect_error() {
    run_census "$1" "$2" "$3" "$4"
    status=$?
    if [ "$status" -ne 0 ] && grep -q -- "$5" "$work/$1.out"; then
        pass "$1"
    else
        fail "$1" "status $status, expected '$5'"
    fi
}

# edit_file IN OUT PYTHON: run PYTHON on the text held in 'text'
edit_file() {
    python3 - "$1" "$2" "$3" <<'EOF'
import sys
with open(sys.argv[1]) as handle:
    text = handle.read()
before = text
exec(sys.argv[3])
if text == before:
    sys.exit("edit changed nothing: " + sys.argv[3])
with open(sys.argv[2], "w") as handle:
    handle.write(text)
EOF
}

# ----------------------------------------------------------------------------
# Test design through Yosys and nextpnr
# ----------------------------------------------------------------------------

cat > "$work/clocks.py" <<'EOF'
ctx.addClock("clk_a", 250)
ctx.addClock("clk_b", 100)
EOF

sdf="$work/census.sdf"
routed="$work/routed.json"
report="$work/report.json"
if ! yosys -q -l "$work/synth.log" -p "read_verilog $root/tests/cases/census_top.v; \
       synth_ecp5 -top census_top -json $work/synth.json" > "$work/flow.out" 2>&1 \
   || ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/synth.json" --out-of-context \
       --placer static --router router2 --seed 1 --threads 2 --pre-pack "$work/clocks.py" \
       --timing-allow-fail --report "$report" --detailed-timing-report --write "$routed" \
       --log "$work/pnr.log" >> "$work/flow.out" 2>&1 \
   || ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$routed" --out-of-context \
       --pre-pack "$work/clocks.py" --no-pack --no-place --no-route --timing-allow-fail \
       --sdf "$sdf" --log "$work/sdf.log" >> "$work/flow.out" 2>&1; then
    cp "$work/flow.out" "$work/tool_flow.out"
    fail tool_flow "synthesis, place and route or SDF output did not run"
    echo "$passed passed, $failed failed"
    exit 1
fi
pass tool_flow

# ----------------------------------------------------------------------------
# Good design
# ----------------------------------------------------------------------------

run_census routed_design "$sdf" "$routed" "$report"
status=$?
cat > "$work/check.py" <<'EOF'
import json, sys
census = json.load(open(sys.argv[1]))
report = json.load(open(sys.argv[2]))
problems = []

# planted path
late_a = [record for record in census["late"] if record["clock"] == "clk_a"]
if len(late_a) != 1:
    problems.append("%d late clk_a inputs, expected 1" % len(late_a))
else:
    record = late_a[0]
    if not record["endpoint"].startswith("u_chain.chain_end_TRELLIS_FF_Q/"):
        problems.append("endpoint %s" % record["endpoint"])
    if record["start_register"] != "u_chain.chain_start" or record["unit"] != "u_chain":
        problems.append("start %s, unit %s" % (record["start"], record["unit"]))
    if record["levels"] < 5 or not 0 < record["route_share"] < 1:
        problems.append("levels %d, route share %s" % (record["levels"], record["route_share"]))

# nextpnr's critical path of clk_a, summed here
path = next(path for path in report["critical_paths"] if path["from"] == "posedge clk_a" == path["to"])
total = sum(segment["delay"] for segment in path["path"])
start = path["path"][0]["from"]["cell"] + "/" + path["path"][0]["from"]["port"]
end = path["path"][-1]["to"]["cell"] + "/" + path["path"][-1]["to"]["port"]
if late_a:
    record = late_a[0]
    if abs(record["arrival"] + record["setup"] - total) > 0.02:
        problems.append("census %.3f ns against nextpnr %.3f ns" % (record["arrival"] + record["setup"], total))
    if (record["start"], record["endpoint"]) != (start, end):
        problems.append("census path %s > %s, nextpnr %s > %s" % (record["start"], record["endpoint"], start, end))
if census["agreement"]["largest_difference"] > 0.02 or census["agreement"]["endpoints_compared"] < 50:
    problems.append("agreement %s" % census["agreement"])

# falling-edge capture on half a period
late_b = [record for record in census["late"] if record["clock"] == "clk_b"]
if not any(record["register"] == "u_store.fall_q" and record["required"] == 5.0 for record in late_b):
    problems.append("no half-period path into u_store.fall_q")
print("\n".join(problems) if problems else "census agrees")
sys.exit(1 if problems else 0)
EOF
if [ "$status" -eq 0 ] && python3 "$work/check.py" "$work/routed_design.json" "$report" >> "$work/routed_design.out" 2>&1 \
   && grep -q "^u_chain.chain_end_TRELLIS_FF_Q/.*clk_a  slack -" "$work/routed_design.txt"; then
    pass routed_design
else
    fail routed_design "planted path not found as nextpnr reports it"
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# SDF cut in the middle, at a line end and within a line
head -n "$(($(wc -l < "$sdf") / 2))" "$sdf" > "$work/truncated.sdf"
expect_error truncated_sdf "$work/truncated.sdf" "$routed" "$report" "SDF ends inside"
head -c "$(($(wc -c < "$sdf") / 3))" "$sdf" > "$work/cut_line.sdf"
expect_error cut_line "$work/cut_line.sdf" "$routed" "$report" "cannot parse SDF line\|SDF ends inside"

# SDF construct the census does not read
edit_file "$sdf" "$work/construct.sdf" "
text = text.replace('(TIMINGCHECK\n', '(TIMINGCHECK\n      (PERIOD (posedge CLK) (1000:1000:1000))\n', 1)"
expect_error unknown_construct "$work/construct.sdf" "$routed" "$report" "cannot parse SDF line.*PERIOD"

# missing SDF
expect_error missing_sdf "$work/absent.sdf" "$routed" "$report" "cannot read SDF"

# cell type the census does not know, in both files
edit_file "$sdf" "$work/type.sdf" "text = text.replace('(CELLTYPE \"MULT18X18D\")', '(CELLTYPE \"MULT9X9D\")')"
edit_file "$routed" "$work/type.json" "text = text.replace('\"type\": \"MULT18X18D\"', '\"type\": \"MULT9X9D\"')"
expect_error unknown_type "$work/type.sdf" "$work/type.json" "$report" "type MULT9X9D, which the census does not know"

# clk_b constrained nowhere
edit_file "$report" "$work/no_clock.json" "
import json
data = json.loads(text)
del data['fmax']['clk_b']
text = json.dumps(data)"
expect_error unplaced_endpoint "$sdf" "$routed" "$work/no_clock.json" "endpoint u_store.*does not lead to a constrained clock"

# clock-to-output of the planted path's start raised by half a nanosecond
edit_file "$sdf" "$work/slow.sdf" "
import re
head, cell, tail = text.partition('(INSTANCE u_chain.chain_start_TRELLIS_FF_Q_')
text = head + cell + re.sub(r'\(IOPATH CLK Q \(\d+:\d+:\d+\) \(\d+:\d+:\d+\)\)',
                            '(IOPATH CLK Q (900:900:900) (900:900:900))', tail, count=1)"
expect_error disagreement "$work/slow.sdf" "$routed" "$report" "census differs from nextpnr"

# net from the end of the chain back into its start
edit_file "$sdf" "$work/loop.sdf" "
import re
stage = re.search(r'\(INTERCONNECT (u_chain\.stage\S*/(?:F|OFX)) u_chain\.chain_end_TRELLIS_FF_Q/(?:M|DI) ', text).group(1)
first = re.search(r'\(INTERCONNECT u_chain\.chain_start\S*/Q (u_chain\.stage\S*/[A-D]) ', text).group(1)
text = text.replace('(INTERCONNECT ', '(INTERCONNECT %s %s (1:1:1) (1:1:1))\n        (INTERCONNECT ' % (stage, first), 1)"
expect_error combinational_loop "$work/loop.sdf" "$routed" "$report" "combinational loop"

# report without detailed net timings
edit_file "$report" "$work/no_detail.json" "
import json
data = json.loads(text)
del data['detailed_net_timings']
text = json.dumps(data)"
expect_error no_detail "$sdf" "$routed" "$work/no_detail.json" "no detailed_net_timings"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
