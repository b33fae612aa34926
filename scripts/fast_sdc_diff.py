#!/usr/bin/env python3
"""Compare a grade's constraints with release 1.0's outside their clock sections."""
import argparse
import difflib
import re
import sys

SECTION_END = "# TCK\n"


def split(path):
    with open(path) as handle:
        text = handle.read()
    if SECTION_END not in text:
        sys.exit(f"FAIL  {path} has no '{SECTION_END.strip()}' line after its clock section")
    head, body = text.split(SECTION_END, 1)
    return head, SECTION_END + body


def squeeze(lines):
    kept = []
    for line in lines:
        if line.strip() == "" and kept and kept[-1].strip() == "":
            continue
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("grade")
    args = parser.parse_args()

    release_head, release_body = split(args.release)
    grade_head, grade_body = split(args.grade)
    names = re.findall(r"^set (\w+) ", grade_head, re.M)

    # figures that the release sets in its body move to the grade's clock
    # section, and the release's literal copies of them become the names
    values = {}
    lines = []
    for line in release_body.splitlines(keepends=True):
        match = re.match(r"set (\w+) ([-0-9.]+)\s*$", line)
        if match and match.group(1) in names:
            values[match.group(2)] = match.group(1)
            continue
        lines.append(line)
    normal = []
    for line in lines:
        for value, name in values.items():
            line = re.sub(rf"(?<![\w.$]){re.escape(value)}(?![\w.])", f"${name}", line)
        normal.append(line)

    release_lines = squeeze(normal)
    grade_lines = squeeze(grade_body.splitlines(keepends=True))
    print(f"clock section: {len(release_head.splitlines())} lines in {args.release}, "
          f"{len(grade_head.splitlines())} in {args.grade}")
    print(f"names set there: {' '.join(names)}")
    print("moved from the release body: " + ", ".join(f"{name} {value}" for value, name in values.items()))
    diff = list(difflib.unified_diff(release_lines, grade_lines, args.release, args.grade))
    if diff:
        sys.stdout.writelines(diff)
        print(f"FAIL  {args.grade} differs from {args.release} outside its clock section")
        return 1
    print(f"PASS  {args.grade} equals {args.release} outside its clock section "
          f"({len(grade_lines)} lines compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
