#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Run the test suite and print its tally
# ============================================================================
"""Usage: run_tests.py SUITE [--jobs N] [--only NAME...] [--logs DIR]

SUITE holds one test a line: NAME TIMEOUT_SECONDS COMMAND. Lines may depend
on earlier ones with 'after=NAME[,NAME]' placed before the command. A test
passes only when its command exits 0 within its time-out. A test named in
tests/known_misses.txt still runs. Its failure is printed as a known miss and
not counted as a new failure only when its log holds the listed cause and no
other line that starts with "FAIL: ", so a listed test that fails for another
reason fails the suite. Its passing is printed so the list can be trimmed.
A line of the list reads NAME | CAUSE | REASON.
"""
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import threading
import time


def load_suite(path):
    tests = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: cannot parse: {line}")
            name, timeout, rest = fields
            after = []
            if rest.startswith("after="):
                head, rest = rest.split(None, 1)
                after = head[len("after="):].split(",")
            tests.append({"name": name, "timeout": int(timeout),
                          "command": rest, "after": after})
    return tests


def load_misses(path):
    misses = {}
    if os.path.exists(path):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = [field.strip() for field in line.split(" | ")]
                if len(fields) != 3 or not all(fields):
                    sys.exit(f"{path}:{number}: cannot parse: {line}")
                name, cause, reason = fields
                misses[name] = {"cause": cause, "reason": reason}
    return misses


def failed_as_listed(log_path, cause):
    """The log names the listed cause and no other failure line."""
    if not log_path or not os.path.exists(log_path):
        return False, "no log"
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    if not any(cause in line for line in lines):
        return False, f"the log lacks the listed cause '{cause}'"
    others = [line for line in lines if line.startswith("FAIL: ") and cause not in line]
    if others:
        return False, f"another failure: {others[0]}"
    return True, ""


def run_one(test, logs):
    log_path = os.path.join(logs, test["name"] + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(test["command"], shell=True, stdout=log,
                                    stderr=subprocess.STDOUT,
                                    timeout=test["timeout"],
                                    start_new_session=True)
            status = "pass" if result.returncode == 0 else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"time-out after {test['timeout']} s"
    return status, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--logs", default="build/logs")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    tests = load_suite(args.suite)
    if args.only:
        tests = [t for t in tests if t["name"] in args.only]
        if not tests:
            sys.exit("run_tests.py: no test matches --only")
    misses = load_misses(args.misses)
    done = {}
    lock = threading.Lock()
    printed = []

    def task(test):
        for name in test["after"]:
            while name not in done:
                time.sleep(0.5)
            if done[name] != "pass":
                with lock:
                    done[test["name"]] = f"not run, {name} failed"
                return test, done[test["name"]], 0.0, None
        status, seconds, log_path = run_one(test, args.logs)
        with lock:
            done[test["name"]] = status
            printed.append(test["name"])
            mark = "PASS" if status == "pass" else "FAIL"
            print(f"{mark}  {test['name']:<28} {seconds:7.1f} s  {status}", flush=True)
        return test, status, seconds, log_path

    names = {t["name"] for t in tests}
    for test in tests:
        test["after"] = [n for n in test["after"] if n in names]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(task, tests))

    passed = failed = known = 0
    for test, status, _, log_path in results:
        name = test["name"]
        if status == "pass":
            passed += 1
            if name in misses:
                print(f"note: known miss {name} passed; remove it from the list")
            continue
        if name not in printed:
            print(f"FAIL  {name:<28}     0.0 s  {status}")
        listed, why = failed_as_listed(log_path, misses[name]["cause"]) if name in misses else (False, "")
        if listed:
            known += 1
            print(f"known miss: {name}: {misses[name]['reason']}")
        else:
            failed += 1
            if name in misses:
                print(f"listed miss {name} failed for another cause: {why}")
        if log_path:
            with open(log_path, errors="replace") as log:
                tail = log.readlines()[-25:]
            print(f"---- {name} (last lines of {log_path})")
            sys.stdout.write("".join(tail))
            print("----")
    if known:
        print(f"known misses failing as listed: {known}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
