#!/usr/bin/env python3
# ============================================================================
# stage.py
# Rerun a flow stage only when its inputs change
# ============================================================================
"""Usage: stage.py NAME --in FILE... [--in-list LIST] --out FILE... -- COMMAND...

The stage is skipped when every output exists and the SHA-256 of the command
line and of every input file's content equals the digest stored beside the
outputs. File dates are never used, so a fresh checkout reuses results that a
cache folder kept from an earlier run of the same content.
"""
import hashlib
import os
import subprocess
import sys


def parse(argv):
    if "--" not in argv:
        sys.exit("stage.py: missing -- before the command")
    split = argv.index("--")
    options, command = argv[:split], argv[split + 1:]
    name, inputs, outputs, mode = options[0], [], [], None
    for item in options[1:]:
        if item in ("--in", "--out", "--in-list"):
            mode = item
        elif mode == "--in":
            inputs.append(item)
        elif mode == "--in-list":
            inputs.extend(read_list(item))
            inputs.append(item)
        elif mode == "--out":
            outputs.append(item)
        else:
            sys.exit(f"stage.py: unexpected argument {item}")
    if not command or not outputs:
        sys.exit("stage.py: a stage needs outputs and a command")
    return name, inputs, outputs, command


def read_list(path):
    base = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(os.path.relpath(os.path.join(base, line)))
    return names


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    name, inputs, outputs, command = parse(sys.argv[1:])
    stamp = outputs[0] + ".stage"
    value = digest(inputs, command)
    if all(os.path.exists(path) for path in outputs) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == value:
                print(f"stage {name}: up to date")
                return 0
    for path in outputs:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit {result.returncode}")
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: outputs not written: {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
