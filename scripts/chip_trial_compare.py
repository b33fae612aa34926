#!/usr/bin/env python3
"""Compare the chip trial's timing sessions with the block's own and with its clock report."""
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
REPORT_CORNERS = {"slow": "SS", "fast": "FF"}

# budget (ps) and reference of each group, and whether the block bounds it
# without clock latency. The reference is a forwarded clock at its pin, the
# block's mean arrival of a clock, or none. An input delay counts from its
# reference register even under a bound without clock latency, as on hresetn
# into the CORE synchronizer.
GROUPS = {
    "func": {
        "ingress": ("in", 590, "clk_d2_out", False),
        "correction": ("out", 1480, "clk_d4_out", False),
        "ahb_in": ("in", 1375, "HCLK", False),
        "ahb_out": ("out", 1250, "HCLK", False),
        "ahb_out_core": ("out", 1250, None, True),
        "host_reset": ("in", 1375, "HCLK", False),
        "host_reset_core": ("in", 1375, "HCLK", True),
        "core_reset": ("in", 0, None, True),
        "scan_in": ("in", 0, None, True),
        "scan_out": ("out", 0, None, True),
    },
    "shift": {
        "scan_in": ("in", 4000, "TCK", False),
        "scan_out": ("out", 4000, "TCK", False),
    },
}

# the block pin of each chip clock that the bounds without clock latency end or start at
LATENCY_FREE_PINS = {"CLK_CORE": "clk_core", "HCLK": "hclk"}

OPTIMISM = 5.0
LATENCY_TOLERANCE = 5.0


class TrialError(Exception):
    pass


def read_clock_report(path):
    """Sections of the block's clock report, from its own file or from a flow log."""
    rows = {}
    text = path.read_text().splitlines()
    whole_file = path.suffix != ".log"
    corner = None
    number = r"(-?\d+\.\d)"
    clock_row = re.compile(rf"^  (\S+)\s+(\d+)\s+(\d+)\s+{number}\s+{number}\s+{number}\s+{number}\s+{number}$")
    group_row = re.compile(rf"^  CORE group\s+{number}$")
    pin_row = re.compile(rf"^  (clk_d[24]_out) pin\s+{number}, \d+ port registers mean\s+{number} "
                         rf"\({number} to {number}\), pin minus mean\s+{number}$")
    for number_, line in enumerate(text, 1):
        header = re.match(r"^clock report, corner (\w+) \(late arrivals, ps\)$", line)
        if header:
            if header.group(1) not in REPORT_CORNERS:
                raise TrialError(f"{path}:{number_}: unknown corner {header.group(1)}")
            corner = REPORT_CORNERS[header.group(1)]
            if corner in rows:
                raise TrialError(f"{path}:{number_}: corner {header.group(1)} given twice")
            rows[corner] = {}
            continue
        if corner is None:
            if whole_file and line.strip():
                raise TrialError(f"{path}:{number_}: line outside a clock report section: {line.strip()}")
            continue
        if re.match(r"^  clock\s+flops\s+sram\s+min\s+mean\s+max\s+insertion\s+skew$", line):
            continue
        match = clock_row.match(line)
        if match:
            rows[corner][match.group(1)] = {"min": float(match.group(4)), "mean": float(match.group(5)),
                                            "max": float(match.group(6)), "skew": float(match.group(8))}
            continue
        match = group_row.match(line)
        if match:
            rows[corner]["CORE group"] = {"skew": float(match.group(1))}
            continue
        match = pin_row.match(line)
        if match:
            rows[corner][match.group(1)] = {"pin": float(match.group(2))}
            if match.group(1) == "clk_d4_out":
                corner = None
            continue
        raise TrialError(f"{path}:{number_}: unparsed clock report line: {line.strip()}")
    for corner in CORNERS:
        needed = ["CLK_CORE", "CLK_D2", "CLK_D4", "HCLK", "CORE group", "clk_d2_out", "clk_d4_out"]
        missing = [name for name in needed if name not in rows.get(corner, {})]
        if missing:
            raise TrialError(f"{path}: corner {corner} lacks {', '.join(missing)}")
    return rows


def read_derates(path):
    """The block's global late and early derates, the same on cells and nets."""
    derates = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set_timing_derate -(late|early) ([0-9.]+) -(cell|net)_delay$", line.strip())
        if match:
            derates[(match.group(1), match.group(3))] = float(match.group(2))
    for kind in ["late", "early"]:
        if (kind, "cell") not in derates or derates.get((kind, "cell")) != derates.get((kind, "net")):
            raise TrialError(f"{path}: no single {kind} derate for cells and nets")
    return {kind: derates[(kind, "cell")] for kind in ["late", "early"]}


def read_session(path):
    """Lines of one timing session: worst paths, untimed pins and clock arrivals."""
    if not path.exists():
        raise TrialError(f"{path}: no session log")
    session = {"path": {}, "untimed": set(), "reference": {}, "forwarded": {}, "latency": {}, "insertion": {},
               "drive": {}, "parasitics": [], "end": False}
    for line in path.read_text().splitlines():
        if not line.startswith("trial "):
            continue
        words = line.split()[1:]
        kind = words[0]
        if kind == "view-missing":
            raise TrialError(f"view {words[1]} is missing or empty")
        if kind == "path":
            group, delay = words[1], words[2]
            if words[3] == "none":
                session["path"][(group, delay)] = None
            else:
                slack, external, capture = (float(word) for word in words[3:6])
                session["path"].setdefault((group, delay), []).append(
                    {"slack": slack, "external": external, "capture": capture, "start": words[6], "end": words[7],
                     "crpr": float(words[8]), "clock": words[9]})
        elif kind == "untimed":
            session["untimed"].add((words[1], words[2]))
        elif kind == "reference":
            session["reference"][words[1]] = (float(words[2]), float(words[3]))
        elif kind == "forwarded":
            session["forwarded"][words[1]] = None if words[2] == "none" else (float(words[2]), float(words[3]))
        elif kind == "latency":
            session["latency"][words[1]] = None if words[2] == "none" else float(words[2])
        elif kind == "insertion":
            session["insertion"][words[1]] = (float(words[2]), float(words[3]))
        elif kind == "drive":
            session["drive"][words[1]] = {delay: None if word == "none" else float(word)
                                          for delay, word in zip(["max", "min"], words[2:4])}
        elif kind == "parasitics":
            session["parasitics"].append((words[1], words[2]))
        elif kind == "end":
            session["end"] = True
        else:
            raise TrialError(f"{path}: unparsed session line: {line}")
    if not session["end"]:
        raise TrialError(f"{path}: the session did not finish")
    return session


def budget_slack(direction, delay, budget, reference, chip, drive):
    """The chip's slack with its external path replaced by exactly the block's budget.

    An input reaches the block's pin at the reference edge plus the budget plus
    the load-dependent delay of the driving cell, as the block's input delay
    counts. An output is taken at the reference edge less the budget.
    """
    slack, external, capture = chip["slack"], chip["external"], chip["capture"]
    late, early = reference
    if direction == "in" and delay == "max":
        return slack - (late + budget + drive - external)
    if direction == "in":
        return slack + (early + drive - external)
    if delay == "max":
        return slack - (budget - external) - (capture - early)
    return slack + (capture + external) - late


def chip_at_budget(label, direction, delay, budget, latency_free, reference, chip_path, chip, block,
                   block_path, derates):
    """One chip path at the block's budget, and the pessimism its model may add, or why it has none."""
    drive = 0.0
    if direction == "in":
        pin = chip_path["end"].split("/", 1)[1]
        drive = block["drive"].get(pin, {}).get(delay)
        if drive is None:
            return f"{label}: the block gives no driving-cell delay at {pin}"
    allowed = block_path["crpr"]
    if latency_free:
        chip_path = dict(chip_path, capture=0.0)
        clock_pin = LATENCY_FREE_PINS.get(chip_path["clock"])
        insertion = chip["insertion"].get(clock_pin)
        if insertion is None:
            return f"{label}: no clock insertion of the model at the pin of {chip_path['clock']}"
        late_insertion, early_insertion = insertion
    at_budget = budget_slack(direction, delay, budget, reference, chip_path, drive)
    if latency_free and direction == "in":
        # The model turns the bound into a check on the clock pin of the
        # capturing register that credits its insertion, so the chip tightens
        # the bound by the model's largest insertion at that pin.
        at_budget -= late_insertion
        allowed = late_insertion - derates["early"] * early_insertion
    elif latency_free:
        # the model charges the launching register's insertion, derated by the chip
        allowed = derates["late"] * late_insertion
    return at_budget, allowed


def compare(results, report, derates):
    rows, failures, notes = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            chip = read_session(results / f"chip_{mode}_{corner}.log")
            block = read_session(results / f"block_{mode}_{corner}.log")
            for group, (direction, budget, reference_name, latency_free) in GROUPS[mode].items():
                for delay in ["max", "min"]:
                    label = f"{mode} {corner} {group} {'setup' if delay == 'max' else 'hold'}"
                    block_paths = block["path"].get((group, delay))
                    chip_paths = chip["path"].get((group, delay))
                    if block_paths is None and chip_paths is None:
                        continue
                    if block_paths is None:
                        failures.append(f"{label}: timed in the chip, not in the block")
                        continue
                    block_path = min(block_paths, key=lambda path: path["slack"])
                    if chip_paths is None:
                        failures.append(f"{label}: no timed path in the chip (missing arc)")
                        rows.append((mode, corner, group, delay, None, None, block_path["slack"], None, None, None))
                        continue
                    if reference_name is None:
                        reference = (0.0, 0.0)
                    elif reference_name in chip["forwarded"]:
                        reference = chip["forwarded"][reference_name]
                    elif reference_name in block["reference"]:
                        reference = block["reference"][reference_name]
                    else:
                        failures.append(f"{label}: no arrival of {reference_name} to count the budget from")
                        continue
                    if reference is None:
                        failures.append(f"{label}: {reference_name} does not reach the block's pin")
                        continue
                    # the chip's worst path at the budget, over the clocks and edges of the group
                    worst, problem = None, None
                    for chip_path in chip_paths:
                        result = chip_at_budget(label, direction, delay, budget, latency_free, reference,
                                                chip_path, chip, block, block_path, derates)
                        if isinstance(result, str):
                            problem = result
                            break
                        if worst is None or result[0] < worst[0]:
                            worst = result + (chip_path,)
                    if problem:
                        failures.append(problem)
                        continue
                    at_budget, allowed, chip_path = worst
                    difference = at_budget - block_path["slack"]
                    low, high = -(allowed + OPTIMISM), OPTIMISM
                    verdict = "ok"
                    if block_path["slack"] < 0:
                        verdict = "block fails"
                    elif at_budget < 0:
                        verdict = "negative"
                    elif not low <= difference <= high:
                        verdict = "disagrees"
                    if verdict == "block fails":
                        failures.append(f"{label}: the block misses its own budget by {-block_path['slack']:.1f} ps "
                                        f"({block_path['start']} to {block_path['end']})")
                    elif verdict != "ok":
                        failures.append(f"{label}: chip {at_budget:.1f} ps against block {block_path['slack']:.1f} ps "
                                        f"({difference:+.1f}, allowed {low:.1f} to +{high:.1f})")
                    rows.append((mode, corner, group, delay, chip_path["slack"], at_budget, block_path["slack"],
                                 difference, -low, verdict))
            missing = {}
            for group, pin in sorted(chip["untimed"]):
                if (group, pin) in block["untimed"]:
                    notes.append(f"{mode} {corner}: {pin} has no timed path in the block either")
                else:
                    missing.setdefault(group, []).append(pin)
            for group, pins in missing.items():
                failures.append(f"{mode} {corner} {group}: no timed path in the chip at {', '.join(pins)} "
                                f"(missing arc)")
    return rows, failures, notes


def check_parasitics(results):
    """Every driver with loads has parasitics in the SPEF of its corner."""
    failures = []
    for corner in CORNERS:
        block = read_session(results / f"block_func_{corner}.log")
        if block["parasitics"]:
            without = [pin for section, pin in block["parasitics"] if section == "none"]
            partly = [pin for section, pin in block["parasitics"] if section == "partly"]
            failures.append(f"nls_top_{corner.lower()}.spef does not cover nls_top.v: {len(without)} drivers "
                            f"without parasitics ({', '.join(without[:10]) or 'none'}) and {len(partly)} partly "
                            f"without ({', '.join(partly[:3]) or 'none'})")
    return failures


def compare_latency(results, report, derates):
    rows, failures = [], []
    for corner in CORNERS:
        chip = read_session(results / f"chip_func_{corner}.log")
        clocks = report[corner]
        # The model's clock-tree paths carry no derate, while the report's
        # arrivals carry the block's late derate. The forwarded clocks are
        # delay arcs that the chip derates itself.
        expected = {
            "clk_core": max(clocks[name]["max"] for name in ["CLK_CORE", "CLK_D2", "CLK_D4"]) / derates["late"],
            "hclk": clocks["HCLK"]["max"] / derates["late"],
            "clk_d2_out": clocks["clk_d2_out"]["pin"],
            "clk_d4_out": clocks["clk_d4_out"]["pin"],
        }
        for name, block_value in expected.items():
            if name in chip["forwarded"]:
                value = chip["forwarded"][name]
                value = None if value is None else value[0]
            else:
                value = chip["latency"].get(name)
            if value is None:
                failures.append(f"func {corner} {name}: no latency in the chip (missing arc)")
                rows.append((corner, name, None, block_value, None, "missing"))
                continue
            difference = value - block_value
            verdict = "ok" if abs(difference) <= LATENCY_TOLERANCE else "disagrees"
            if verdict != "ok":
                failures.append(f"func {corner} {name}: latency {value:.1f} ps against the report's "
                                f"{block_value:.1f} ps ({difference:+.1f}, allowed +-{LATENCY_TOLERANCE:.1f})")
            rows.append((corner, name, value, block_value, difference, verdict))
    return rows, failures


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the session logs")
    parser.add_argument("--clock-report", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="folder of the block's views")
    args = parser.parse_args()
    try:
        report = read_clock_report(args.clock_report)
        derates = read_derates(args.views / "nls_func_ss.sdc")
        if read_derates(args.views / "nls_func_ff.sdc") != derates:
            raise TrialError("the SS and FF constraints give different derates")
        rows, failures, notes = compare(args.results, report, derates)
        latency_rows, latency_failures = compare_latency(args.results, report, derates)
        failures = check_parasitics(args.results) + failures + latency_failures
    except (TrialError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    print("Port groups (ps): chip slack as built, at the block's budget, the block's own slack, and the")
    print("pessimism the model may add (clock reconvergence credit, or the clock insertion of a bound without latency)")
    print(f"{'mode':6} {'corner':6} {'group':15} {'check':5} {'chip':>9} {'budget':>9} {'block':>9} {'diff':>8} "
          f"{'allowed':>8}  verdict")
    for mode, corner, group, delay, chip, at_budget, block, difference, allowed, verdict in rows:
        check = "setup" if delay == "max" else "hold"
        print(f"{mode:6} {corner:6} {group:15} {check:5} {number(chip):>9} {number(at_budget):>9} {number(block):>9} "
              f"{number(difference):>8} {number(allowed):>8}  {verdict or 'missing'}")
    print()
    print("Clock latency, late (ps): chip with the block's model against the block's clock report, the")
    print("clock pins' insertion without the report's derate")
    print(f"{'corner':6} {'clock':11} {'chip':>9} {'report':>9} {'diff':>8}  verdict")
    for corner, name, value, block_value, difference, verdict in latency_rows:
        print(f"{corner:6} {name:11} {number(value):>9} {number(block_value):>9} {number(difference):>8}  {verdict}")
    print()
    for note in notes:
        print(f"NOTE  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  chip trial timing: {len(failures)} misses")
        return 1
    print("PASS  chip trial timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
