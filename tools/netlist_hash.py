#!/usr/bin/env python3
# ============================================================================
# netlist_hash.py
# Netlist hash without source locations or creator
# ============================================================================
"""Usage: netlist_hash.py NETLIST_JSON

Prints the MD5 of a Yosys JSON netlist with the creator string and every
source location attribute (src, module_src, cell_src) removed, written back
with sorted keys and no spaces. Names, connections, parameters and all other
attributes stay in the hash. A file that is not a Yosys netlist is an error.
"""
import hashlib
import json
import sys

LOCATIONS = ("src", "module_src", "cell_src")


def strip(attributes):
    return {key: value for key, value in attributes.items() if key not in LOCATIONS}


def stripped(netlist):
    modules = {}
    for name, module in netlist["modules"].items():
        module = dict(module)
        module["attributes"] = strip(module.get("attributes", {}))
        for group in ("cells", "netnames"):
            items = {}
            for key, item in module.get(group, {}).items():
                item = dict(item)
                item["attributes"] = strip(item.get("attributes", {}))
                items[key] = item
            module[group] = items
        modules[name] = module
    return {"modules": modules}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
        if not isinstance(netlist.get("modules"), dict) or not netlist["modules"]:
            raise ValueError("no modules")
        text = json.dumps(stripped(netlist), sort_keys=True, separators=(",", ":"))
    except (OSError, ValueError, AttributeError, TypeError) as error:
        sys.exit(f"netlist_hash.py: {sys.argv[1]} is not a Yosys netlist ({error})")
    print(hashlib.md5(text.encode()).hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main())
