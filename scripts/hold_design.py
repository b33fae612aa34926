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

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"FAIL  {path} is named in the patched design but missing")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
