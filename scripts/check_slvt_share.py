#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MACROS = {"fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count_cells(path):
    by_vt = collections.Counter()
    unknown = collections.Counter()
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master == "module":
                modules += 1
                continue
            if master in KEYWORDS or master in MACROS:
                continue
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if vt is None:
                unknown[master] += 1
            elif not master.startswith(PHYSICAL):
                by_vt[vt.group(1)] += 1
    return by_vt, unknown, modules


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        by_vt, unknown, modules = count_cells(args.netlist)
    except OSError as error:
        print(f"FAIL  SLVT share: {error}")
        return 1
    total = sum(by_vt.values())
    if modules != 1 or unknown or total == 0:
        print(f"FAIL  SLVT share: {args.netlist} is no flat ASAP7 netlist "
              f"({modules} modules, {total} standard cells, unknown cells: {sorted(unknown)[:5]})")
        return 1

    print(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<6} {by_vt[vt]:>8} {100.0 * by_vt[vt] / total:>7.2f}%")
    share = 100.0 * by_vt["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.2f}% of {total} standard cells, taps and fill left out (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
