#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_json_value(path, key):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if key not in data:
        fail(f"{path} has no {key}")
    return data[key]


def read_slacks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    slacks = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)\s*$", text, re.M)
        if not match:
            fail(f"{path} gives no worst {kind} slack")
        slacks[kind] = float(match.group(1))
    return slacks


def pending_keys(path):
    keys = []
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return keys
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatch(item, key) or fnmatch.fnmatch(key, item) for key in keys)


parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

overflow = read_json_value(f"{args.logs}/5_1_grt.json", "globalroute__design__violations")
markers = read_json_value(f"{args.logs}/5_2_route.json", "detailedroute__route__drc_errors")
slacks = read_slacks(f"{args.logs}/6_report.log")
keys = pending_keys(args.pending)

print(f"check: global route overflow {overflow}, router DRC markers {markers}, "
      f"worst setup slack {slacks['max']} ps, worst hold slack {slacks['min']} ps")

misses = []
if overflow != 0:
    misses.append(f"global route overflow {overflow}")
if markers != 0 and not listed(keys, "nls:routing:rules/*"):
    misses.append(f"{markers} router DRC markers, not listed as pending")
if slacks["max"] < 0 and not listed(keys, "nls:slack:setup/func/*"):
    misses.append(f"setup slack {slacks['max']} ps, not listed as pending")
if slacks["min"] < 0 and not listed(keys, "nls:slack:hold/func/*"):
    misses.append(f"hold slack {slacks['min']} ps, not listed as pending")

for miss in misses:
    print(f"FAIL  {miss}")
if misses:
    sys.exit(1)
print("PASS  routed layout")
