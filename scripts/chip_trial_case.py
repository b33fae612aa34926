#!/usr/bin/env python3
"""Write the chip trial's case for another set of block clocks.

usage: chip_trial_case.py --case FOLDER --release-sdc SDC --sdc SDC --out FOLDER

The chip constraints of --case hold the clock periods and setup uncertainties
of --release-sdc. Each of those figures that --sdc gives another value is
replaced wherever it stands in the chip constraints, and the netlist is
copied unchanged.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = ("CLK_CORE", "CLK_D2", "CLK_D4", "HCLK", "TCK")
NUMBER = r"[0-9]+(?:\.[0-9]+)?"
CHIP_FILES = ("nls_chip_func.sdc", "nls_chip_shift.sdc")


class CaseError(Exception):
    pass


# Tcl that runs the constraints with every command but the two below taken
# as a no-op, so that figures derived in Tcl come out as numbers
FIGURES_TCL = r"""
proc unknown {args} { return "" }
proc source {args} {}
proc get_clocks {args} { return [lindex $args end] }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  puts "period $name $period"
}
proc set_clock_uncertainty {args} {
  foreach kind {setup hold} {
    if {[lsearch $args -$kind] >= 0} {
      foreach clock [lindex $args end] {
        puts "$kind $clock [lindex $args end-1]"
      }
    }
  }
}
"""


def clock_figures(path):
    """Periods and setup and hold uncertainties of the block's clocks, as the constraints set them."""
    if not Path(path).is_file():
        raise CaseError(f"{path} cannot be read")
    script = FIGURES_TCL + f"eval [read [open {{{Path(path).resolve()}}}]]\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise CaseError(f"{path} cannot be read for its clocks: {run.stderr.strip()}")
    figures = {}
    for line in run.stdout.splitlines():
        kind, clock, value = line.split()
        if clock in CLOCKS and re.fullmatch(NUMBER, value):
            figures[(kind, clock)] = value
    missing = [f"{kind} of {clock}" for kind in ("period", "setup", "hold") for clock in CLOCKS
               if (kind, clock) not in figures and not (kind == "period" and clock in ("CLK_D2", "CLK_D4"))]
    if missing:
        raise CaseError(f"{path} gives no {', '.join(missing)}")
    return figures


def replacements(release, grade):
    """Release figure -> grade figure, for the figures that differ."""
    changed = {}
    for key, value in release.items():
        new = grade[key]
        if float(new) == float(value):
            continue
        if key[0] == "hold":
            raise CaseError(f"the hold uncertainty of {key[1]} differs ({value} and {new}); the chip constraints "
                            "keep the release's hold figures")
        if value in changed and changed[value] != new:
            raise CaseError(f"{value} of the release's constraints becomes both {changed[value]} and {new}")
        changed[value] = new
    return changed


def main():
    parser = argparse.ArgumentParser(description="the chip trial's case for other block clocks")
    parser.add_argument("--case", required=True, help="the release trial's case folder")
    parser.add_argument("--release-sdc", required=True, help="the functional constraints the case was written for")
    parser.add_argument("--sdc", required=True, help="the functional constraints of the views under trial")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = Path(args.case)
    out = Path(args.out)
    try:
        release = clock_figures(args.release_sdc)
        grade = clock_figures(args.sdc)
        changed = replacements(release, grade)
        texts = {}
        for name in CHIP_FILES:
            try:
                texts[name] = (case / name).read_text()
            except OSError as error:
                raise CaseError(str(error))
        chip_core = re.search(rf"create_clock -name CLK_CORE -period ({NUMBER}) ", texts["nls_chip_func.sdc"])
        if chip_core is None or chip_core.group(1) != release[("period", "CLK_CORE")]:
            raise CaseError(f"{case / 'nls_chip_func.sdc'} is not written for the CORE period of {args.release_sdc}")
        counts = {value: 0 for value in changed}
        for name, text in texts.items():
            def swap(match):
                counts[match.group(0)] += 1
                return changed[match.group(0)]
            if changed:
                pattern = r"(?<![\w.])(?:" + "|".join(re.escape(value) for value in changed) + r")(?![\w.])"
                text = re.sub(pattern, swap, text)
            note = (f"# written by scripts/chip_trial_case.py from {case / name} with the clocks of "
                    f"{args.sdc}; edit those, not this file\n")
            texts[name] = note + text
        unused = [value for value, count in counts.items() if count == 0]
        if unused:
            raise CaseError(f"the chip constraints hold no {', '.join(unused)} to replace")
        out.mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            (out / name).write_text(text)
        shutil.copyfile(case / "nls_chip.v", out / "nls_chip.v")
    except (OSError, CaseError) as error:
        print(f"FAIL  chip trial case: {error}")
        return 1

    for value, new in changed.items():
        print(f"{value:>10} -> {new:<10} {counts[value]} places")
    print(f"PASS  chip trial case written to {out}, {len(changed)} figures replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
