#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths under the copy."""
import argparse
import json
import os
import sys


def under(root, path):
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("root", help="the copy's folder, from the project's root")
    parser.add_argument("out")
    parser.add_argument("--core-period", type=float, help="CLK_CORE period in ns, for a speed grade")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [under(args.root, path) for path in design["files"]]
    design["inc"] = [under(args.root, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [under(args.root, path) for path in bench["files"]]
    bench["inc"] = [under(args.root, path) for path in bench["inc"]]
    bench["data"] = [under(args.root, path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={under(args.root, 'tests/cases')}" for entry in bench["plusargs"]]
    design["model"] = under(args.root, design["model"])
    if args.core_period is not None:
        core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(core) != 1:
            sys.exit("FAIL  the patched design names no single clk_core")
        core[0]["period_ns"] = args.core_period
        core[0]["target_ns"] = args.core_period

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"FAIL  {path} is named in the patched design but missing")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
