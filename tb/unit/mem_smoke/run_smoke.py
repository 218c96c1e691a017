#!/usr/bin/env python3
# ============================================================================
# run_smoke.py
# Memory channel smoke tests under Icarus
# ============================================================================
"""Usage: run_smoke.py [--long] [--build DIR] [CASE...]

Each case compiles tb_mem_smoke with its own parameters and checks that the
run ends with PASS, or with FAILED for the negative cases. A missing tool, a
crash, a time-out or a missing verdict line counts as a failure.
"""
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
    "rtl/mem/stage_ram.v",
    "rtl/mem/mem_arbiter.v",
    "rtl/mem/sdram_ctrl.v",
    "rtl/common/reset_stage.v",
    "rtl/mem/sdram_io.v",
    "rtl/mem/mem_channel.v",
    "tb/models/ecp5_stubs.v",
    "tb/unit/mem_smoke/smoke_sdram.v",
    "tb/unit/mem_smoke/tb_mem_smoke.v",
]

# name: (parameters, expect PASS, time-out in seconds, long only)
CASES = {
    "directed":      ({"MODE": 0}, True, 300, False),
    "bandwidth":     ({"MODE": 1, "CYCLES": 100000}, True, 900, False),
    "saturated":     ({"MODE": 2, "CYCLES": 100000}, True, 900, False),
    "reads_only":    ({"MODE": 3, "CYCLES": 50000}, True, 900, False),
    "overwrite":     ({"MODE": 4}, True, 300, False),
    "bandwidth_long": ({"MODE": 1, "CYCLES": 600000}, True, 3600, True),
    # negative cases: the checks must catch a wrong capture latency, a
    # controller that violates tRCD, read outcomes that outlive a change of
    # their slot, stale grant fields, a stale bank ready flag and a frame
    # marker decided on a state that is still changing
    "bad_latency":   ({"MODE": 0, "READ_LATENCY": 4}, False, 300, False),
    "bad_trcd":      ({"MODE": 0, "CTRL_T_RCD": 2}, False, 300, False),
    "bad_void":      ({"MODE": 4, "BREAK_VOID": 1}, False, 300, False),
    "stale_fields":  ({"MODE": 2, "CYCLES": 20000}, False, 300, False),
    "stale_bank_flag": ({"MODE": 2, "CYCLES": 20000}, False, 300, False),
    "early_marker":  ({"MODE": 0}, False, 300, False),
}

# negative cases compiled with a second top that breaks the design
EXTRA_TOPS = {
    "stale_fields": "tb/unit/mem_smoke/stale_fields.v",
    "stale_bank_flag": "tb/unit/mem_smoke/stale_bank_flag.v",
    "early_marker": "tb/unit/mem_smoke/early_marker.v",
}


def run_case(name, build):
    params, expect_pass, timeout, _ = CASES[name]
    binary = os.path.join(build, name + ".vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", "tb_mem_smoke"]
    for key, value in params.items():
        command += ["-P", f"tb_mem_smoke.{key}={value}"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    if name in EXTRA_TOPS:
        top = os.path.splitext(os.path.basename(EXTRA_TOPS[name]))[0]
        command += ["-s", top, os.path.join(ROOT, EXTRA_TOPS[name])]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        return False, "compile error:\n" + compiled.stderr[-2000:]
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    log = result.stdout + result.stderr
    with open(os.path.join(build, name + ".log"), "w") as handle:
        handle.write(log)
    passed = any(line.startswith("PASS mode") for line in log.splitlines())
    # a design assertion stops the run with an ERROR line and no verdict
    failed = any(line.startswith("FAILED mode") or ": ERROR " in line for line in log.splitlines())
    if passed == failed:
        return False, "no verdict line"
    summary = "\n".join(line for line in log.splitlines() if line.startswith("RESULT"))
    if passed != expect_pass:
        return False, ("passed but must fail" if passed else "failed") + "\n" + log[-3000:]
    return True, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mem_smoke"))
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1

    names = options.cases or [n for n, c in CASES.items() if options.long or not c[3]]
    os.makedirs(options.build, exist_ok=True)
    failures = 0
    for name in names:
        if name not in CASES:
            print(f"FAIL {name}: unknown case")
            failures += 1
            continue
        ok, text = run_case(name, options.build)
        print(f"{'ok  ' if ok else 'FAIL'} {name}")
        if text:
            print("     " + text.replace("\n", "\n     "))
        failures += 0 if ok else 1
    print(f"{len(names) - failures} of {len(names)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
