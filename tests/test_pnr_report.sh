#!/bin/sh
# ============================================================================
# test_pnr_report.sh
# Place and route summary on hand-made seed folders
# ============================================================================

# tests/cases/pnr_report_seed holds one seed folder in the form flow/pnr.sh
# leaves it, with the image's clock names and nextpnr 0.11.1's line formats.
# Every case copies it to four seeds and edits some of them.

root=$(cd "$(dirname "$0")/.." && pwd)
report="$root/tools/pnr_report.py"
template="$root/tests/cases/pnr_report_seed"
evidence="$root/tests/cases/pnr_report_hold_result.txt"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1 ($2)"; [ -f "$work/$1.out" ] && cat "$work/$1.out"; }

# seeds NAME: four fresh seed folders under $work/NAME
seeds() {
    for seed in 1 2 3 4; do
        mkdir -p "$work/$1/seed$seed"
        cp "$template"/* "$work/$1/seed$seed/"
    done
}

# edit FILE SED_SCRIPT: edit in place, which must change the file
edit() {
    sed "$2" "$1" > "$1.new"
    if cmp -s "$1" "$1.new"; then
        echo "edit changed nothing: $2" >&2
        failed=$((failed + 1))
    fi
    mv "$1.new" "$1"
}

# run NAME [OPTIONS...]: report of the four seeds of NAME
run() {
    name=$1
    shift
    python3 "$report" --design-seed 4 "$@" "$work/$name"/seed1 "$work/$name"/seed2 \
        "$work/$name"/seed3 "$work/$name"/seed4 > "$work/$name.out" 2>&1
}

# expect NAME STATUS PATTERN...: exit status and lines the report must hold
expect() {
    name=$1 status=$2
    shift 2
    if [ "$run_status" -ne "$status" ]; then
        fail "$name" "exit $run_status, expected $status"
        return
    fi
    for pattern in "$@"; do
        if ! grep -q -- "$pattern" "$work/$name.out"; then
            fail "$name" "no line '$pattern'"
            return
        fi
    done
    for seed in 1 2 3 4; do
        if ! grep -q "^  seed$seed: " "$work/$name.out"; then
            fail "$name" "seed$seed not reported"
            return
        fi
    done
    pass "$name"
}

# fail_clock FOLDER: clk_core misses its target, as a release run reports it
fail_clock() {
    edit "$1/pnr.log" "s/^Info: Max frequency for clock\( *\)'\$glbnet\$clk_core': 127.31 MHz (PASS at 125.00 MHz)$/ERROR: Max frequency for clock\1'\$glbnet\$clk_core': 78.70 MHz (FAIL at 125.00 MHz)/"
    edit "$1/report.json" 's/"achieved": 127.3125/"achieved": 78.7011/'
    echo 1 > "$1/exit_status"
}

# hold_violation FOLDER COUNT PATHS: hold section with COUNT and PATHS printed
hold_violation() {
    {
        sed '/^Info: Max frequency for clock  *.\$glbnet\$clk_core.: 127.31/,$d' "$1/pnr.log"
        echo "Info: $2 Hold/min time violations (showing 10 worst paths):"
        echo
        for path in $(seq 1 "$3"); do
            echo "ERROR: Hold/min time violation for clock 'posedge \$glbnet\$clk_core':"
            echo "Info:       type curr  total name"
            echo "Info:   clk-to-q  0.52  0.52 Source u_track.c_x_q_TRELLIS_FF_Q.Q"
            echo "Info:       hold  0.60 -0.08 Source u_track.table.0.0.ADA4"
            echo
        done
        sed -n '/^Info: Max frequency for clock  *.\$glbnet\$clk_core.: 127.31/,$p' "$1/pnr.log"
    } > "$1/pnr.log.new"
    mv "$1/pnr.log.new" "$1/pnr.log"
    echo 1 > "$1/exit_status"
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

seeds closed
run closed --hold-evidence "$evidence"; run_status=$?
expect closed 0 "^verdict: closed on seed4 and another seed" \
    "^  seed4: netlist 9472bb69414bf5ec3c04267d94e7758e, 0x25489902, 0x27259e8d, 0x5d2e81a7$" "^      stripped a3801b74c2a1a8e0434458552d851347$"     "^  seed4: exit 0, hold 0, meets every clock" \
    "^  clk_core  *125.00  *127.31  *127.31  *127.31  *127.31$" "^  clk_mem_ph  *125.00  *no paths" \
    "^  clk_ref  *25.00  *not timed" "^  TRELLIS_COMB  *61603  *61603  *61603  *61603  *83640$" \
    "^  MULT18X18D  *102 "

seeds design_only
for seed in 1 2 3; do fail_clock "$work/design_only/seed$seed"; done
run design_only --hold-evidence "$evidence"; run_status=$?
expect design_only 1 "^verdict: NOT closed" "^  clk_core .* 78.70 FAIL  *78.70 FAIL  *78.70 FAIL  *127.31$" \
    "^  seed1: exit 1, hold 0, FAILS" "^      ERROR: Max frequency for clock .*clk_core.*FAIL"

seeds design_fails
fail_clock "$work/design_fails/seed4"
run design_fails --hold-evidence "$evidence"; run_status=$?
expect design_fails 1 "^verdict: NOT closed" "^  seed4: exit 1, hold 0, FAILS"

seeds design_and_one
fail_clock "$work/design_and_one/seed1"
fail_clock "$work/design_and_one/seed2"
run design_and_one --hold-evidence "$evidence"; run_status=$?
expect design_and_one 0 "^verdict: closed"

# nextpnr's exit status decides even when every figure meets
seeds exit_status
echo 1 > "$work/exit_status/seed4/exit_status"
run exit_status --hold-evidence "$evidence"; run_status=$?
expect exit_status 1 "^verdict: NOT closed" "^  seed4: exit 1, hold 0, FAILS"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

seeds hold_one
hold_violation "$work/hold_one/seed4" 1 1
run hold_one --hold-evidence "$evidence"; run_status=$?
expect hold_one 1 "^verdict: NOT closed" "^  seed4: exit 1, hold 1 violations, FAILS"

seeds hold_many
hold_violation "$work/hold_many/seed2" 14 10
run hold_many --hold-evidence "$evidence"; run_status=$?
expect hold_many 0 "^  seed2: exit 1, hold 14 violations, FAILS" "^verdict: closed"

seeds no_evidence
run no_evidence; run_status=$?
expect no_evidence 1 "^Hold check: no passing result" "^  seed4: exit 0, hold 0, unconfirmed (no passing hold check), FAILS"

printf 'hold check: passed\nnextpnr: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.12)\n' > "$work/other_version.txt"
seeds other_version
run other_version --hold-evidence "$work/other_version.txt"; run_status=$?
expect other_version 1 "^  seed4: exit 0, hold 0, unconfirmed (hold check ran another nextpnr)"

printf 'nextpnr: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)\n' > "$work/not_passed.txt"
seeds not_passed
run not_passed --hold-evidence "$work/not_passed.txt"; run_status=$?
expect not_passed 1 "^Hold check: no passing result"

# clocks of one source through logic, whose hold nextpnr 0.11.1 gets wrong
seeds related
for seed in 1 2 3 4; do
    edit "$work/related/seed$seed/pnr.log" "/^Info: Critical path report for cross-domain path/a\\
Info: clk-to-clk  0.72  0.72 Net  (63,47) -> (62,47)"
done
run related --hold-evidence "$evidence"; run_status=$?
expect related 1 "^  seed4: exit 0, hold 0, unconfirmed (clocks derived in logic: clk_core -> clk_pix), FAILS"

# ----------------------------------------------------------------------------
# Unreadable seeds
# ----------------------------------------------------------------------------

seeds hold_no_count
hold_violation "$work/hold_no_count/seed4" 1 1
edit "$work/hold_no_count/seed4/pnr.log" "/^Info: 1 Hold\/min time violations/d"
run hold_no_count --hold-evidence "$evidence"; run_status=$?
expect hold_no_count 1 "not read: 1 hold paths printed without a hold count" "^  seed4: exit 1, hold not read, FAILS"

seeds hold_mismatch
hold_violation "$work/hold_mismatch/seed4" 3 2
run hold_mismatch --hold-evidence "$evidence"; run_status=$?
expect hold_mismatch 1 "not read: hold count 3 (showing 10) but 2 hold paths printed"

seeds hold_unparsed
edit "$work/hold_unparsed/seed4/pnr.log" "/^Info: Routing complete/a\\
Info: 2 hold time violations found"
run hold_unparsed --hold-evidence "$evidence"; run_status=$?
expect hold_unparsed 1 "not read: unparsed hold line: Info: 2 hold time violations found" "^verdict: NOT closed"

seeds frequency_unparsed
edit "$work/frequency_unparsed/seed4/pnr.log" "s/^Info: Max frequency for clock\( *\)'\$glbnet\$clk_pix': 68.40 MHz (PASS at 50.00 MHz)$/Info: Max frequency for clock\1'\$glbnet\$clk_pix': 68.40 MHz/"
run frequency_unparsed --hold-evidence "$evidence"; run_status=$?
expect frequency_unparsed 1 "not read: unparsed frequency line"

seeds no_timing
edit "$work/no_timing/seed4/pnr.log" "/^Info: Routing complete/,\$d"
run no_timing --hold-evidence "$evidence"; run_status=$?
expect no_timing 1 "not read: no routing complete line in the log" "^verdict: NOT closed"

seeds crashed
edit "$work/crashed/seed4/pnr.log" "/^Info: Program finished normally/d"
run crashed --hold-evidence "$evidence"; run_status=$?
expect crashed 1 "not read: log does not end normally after routing"

seeds no_report
rm "$work/no_report/seed4/report.json"
run no_report --hold-evidence "$evidence"; run_status=$?
expect no_report 1 "not read: missing report.json" "^verdict: NOT closed"

seeds garbled_report
edit "$work/garbled_report/seed4/report.json" 's/"fmax": {/"fmax": {{/'
run garbled_report --hold-evidence "$evidence"; run_status=$?
expect garbled_report 1 "not read: cannot parse report.json"

seeds clock_missing
edit "$work/clock_missing/seed4/report.json" '/"\$glbnet\$clk_pix"/d'
edit "$work/clock_missing/seed4/report.json" 's/"constraint": 40.0},/"constraint": 40.0}/'
run clock_missing --hold-evidence "$evidence"; run_status=$?
expect clock_missing 1 "not read: clocks of report.json and log differ"

seeds figures_differ
edit "$work/figures_differ/seed4/report.json" 's/"achieved": 68.4011/"achieved": 70.1/'
run figures_differ --hold-evidence "$evidence"; run_status=$?
expect figures_differ 1 "not read: clock clk_pix: report.json and log figures differ"

seeds no_checksum
edit "$work/no_checksum/seed2/place.log" "/^Info: Checksum: 0x27259e8d/d"
run no_checksum --hold-evidence "$evidence"; run_status=$?
expect no_checksum 0 "not read: place.log holds 1 checksums, not 2" "^  seed2: exit 0, hold 0, FAILS"

seeds one_process
rm "$work/one_process/seed2/place.log"
run one_process --hold-evidence "$evidence"; run_status=$?
expect one_process 0 "not read: pnr.log before routing holds 0 checksums, not 2" "^  seed2: exit 0, hold 0, FAILS"

seeds no_netlist_hash
rm "$work/no_netlist_hash/seed4/inputs"
run no_netlist_hash --hold-evidence "$evidence"; run_status=$?
expect no_netlist_hash 1 "not read: missing inputs" "^verdict: NOT closed"

seeds two_netlists
edit "$work/two_netlists/seed1/inputs" "s/^9472bb69/0000bb69/"
run two_netlists --hold-evidence "$evidence"; run_status=$?
expect two_netlists 1 "not read: seeds ran different netlists" "^  seed1: netlist 0000bb69" "^verdict: NOT closed"

seeds no_stripped_hash
edit "$work/no_stripped_hash/seed4/inputs" "/ stripped$/d"
run no_stripped_hash --hold-evidence "$evidence"; run_status=$?
expect no_stripped_hash 1 "not read: no stripped netlist hash in inputs" "^      stripped -$" "^verdict: NOT closed"

seeds two_stripped
edit "$work/two_stripped/seed2/inputs" "s/^a380/0000/"
run two_stripped --hold-evidence "$evidence"; run_status=$?
expect two_stripped 1 "not read: seeds ran different netlists" "^      stripped 00001b74c2a1a8e0434458552d851347$" "^verdict: NOT closed"

seeds unconstrained
edit "$work/unconstrained/seed4/pnr.log" "/^Info: constraining clock net 'clk_pix'/d"
run unconstrained --hold-evidence "$evidence"; run_status=$?
expect unconstrained 1 "not read: clock clk_pix has no constraint in the log"

seeds no_resource
edit "$work/no_resource/seed4/report.json" '/"DP16KD"/d'
run no_resource --hold-evidence "$evidence"; run_status=$?
expect no_resource 1 "not read: no DP16KD in the utilization"

seeds no_status
rm "$work/no_status/seed4/exit_status"
run no_status --hold-evidence "$evidence"; run_status=$?
expect no_status 1 "not read: missing exit_status"

# ----------------------------------------------------------------------------
# Run options
# ----------------------------------------------------------------------------

seeds allow_fail
edit "$work/allow_fail/seed4/command" 's/ --pre-route / --timing-allow-fail --pre-route /'
run allow_fail --hold-evidence "$evidence"; run_status=$?
expect allow_fail 1 "not read: run with --timing-allow-fail, not a release run"

seeds allow_unconstrained
edit "$work/allow_unconstrained/seed4/command" 's/ --pre-route / --lpf-allow-unconstrained --pre-route /'
run allow_unconstrained --hold-evidence "$evidence"; run_status=$?
expect allow_unconstrained 1 "not read: run with --lpf-allow-unconstrained, not a release run"

seeds census
for seed in 1 2 3 4; do
    edit "$work/census/seed$seed/command" 's/ --pre-route / --timing-allow-fail --pre-route /'
done
fail_clock "$work/census/seed3"
echo 0 > "$work/census/seed3/exit_status"
run census --mode census; run_status=$?
expect census 0 "^DIAGNOSTIC CENSUS RUN with --timing-allow-fail: not a release result" \
    "^verdict: none, diagnostic census run with --timing-allow-fail$"

seeds census_unread
rm "$work/census_unread/seed2/pnr.log"
run census_unread --mode census; run_status=$?
expect census_unread 1 "^verdict: none, diagnostic census run with --timing-allow-fail, seeds not read: seed2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
