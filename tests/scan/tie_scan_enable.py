#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one chain flop's scan enable tied low")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table of the netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.chains)][1:]
    flops = rows[args.chain][5].split()
    victim = flops[len(flops) // 2]
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"(" + re.escape(victim) + r"\s*\([^;]*?\.SE\()[^)]*\)")
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
    if count != 1:
        print(f"{victim} not found in {args.netlist}")
        return 1
    Path(args.output).write_text(text)
    print(f"scan enable of {victim} (chain {args.chain}, flop {len(flops) // 2} of {len(flops)}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
