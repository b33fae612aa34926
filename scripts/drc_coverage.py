#!/usr/bin/env python3
"""Judge every window of a layout that the sign-off's DRC deck can draw.

run: each probed seed's draw is started and stopped as soon as its clips are
written, which gives its window list. The windows that some probed seed
draws are the reachable ones. Decks already judged on the same GDS are kept,
the fewest further seeds that draw every window still to be judged are run
to their end, side by side, and the file written names for each window the
seeds that judged it, keyed to the GDS checksum. With --base, only the
windows that differ from the base layout are judged here, and the others
keep the base layout's draws.

check: reads a written file back against the GDS, and fails on a different
checksum, a reachable window with no judging draw, or a judged marker.
--changed-only reads only the windows that differ from the base layout.

usage: drc_coverage.py run CONFIG GDS DEF OUT.csv --work DIR --probes DIR --seeds A-B --lef LEF...
           [--jobs N] [--threads N] [--timeout S] [--decks N] [--base BASE.csv --changes CHANGES.csv]
       drc_coverage.py check OUT.csv GDS [--base BASE.csv | --changed-only]
       (run with a Python that has klayout)
"""

import argparse
import concurrent.futures
import hashlib
import itertools
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from drc_windows_grid import clips, def_grid, name, parse_name  # noqa: E402

PROBE_TIMEOUT_S = 900
SETTLE_S = 10


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


# window contents

def read_sizes(lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        for line in Path(lef).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def contents(def_path, grid, sizes):
    """Per window: logic cells, fill and tap cells, macro area and keep-out area, in um2."""
    held = {window: {"logic": 0, "fill": 0, "macro": 0.0, "keepout": 0.0} for window in grid.windows()}
    units = 1000
    section = None
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    blockage = re.compile(r"\s*-\s+PLACEMENT\s.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

    def add(kind, x1, y1, x2, y2):
        for window in grid.touched(x1, y1, x2, y2):
            left, bottom, right, top = grid.box(window)
            area = (min(x2, right) - max(x1, left)) * (min(y2, top) - max(y1, bottom))
            if kind in ("macro", "keepout"):
                held[window][kind] += area
            elif area > 0:
                held[window][kind] += 1

    with open(def_path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if re.match(r"(COMPONENTS|BLOCKAGES)\s", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END BLOCKAGES"):
                section = None
                if stripped.startswith("END BLOCKAGES"):
                    break
                continue
            if section == "COMPONENTS":
                found = component.match(line)
                if not found:
                    continue
                _, master, x, y, orient = found.groups()
                if master not in sizes:
                    raise SystemExit(f"FAIL  {def_path}: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                kind = "macro" if width > 5 and height > 5 else \
                    "fill" if re.match(r"(FILLER|DECAP|TAPCELL)", master) else "logic"
                add(kind, x, y, x + width, y + height)
            elif section == "BLOCKAGES":
                found = blockage.match(line)
                if found:
                    x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                    add("keepout", x1, y1, x2, y2)
    return held


def gds_items(gds, grid):
    """Per window: instances and shapes of the top cell that touch it, which the draw favours."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    counts = {}
    for window in grid.windows():
        box = db.DBox(*grid.box(window))
        count = sum(1 for _ in top.each_overlapping_inst(box))
        for index in layout.layer_indexes():
            count += sum(1 for _ in top.shapes(index).each_overlapping(box))
        counts[window] = count
    return counts


def rates(draws, items, grid, groups=8):
    """How often the probes drew the windows, in groups of equal size by GDS items."""
    drawn = {}
    for windows in draws.values():
        for window in set(windows):
            drawn[window] = drawn.get(window, 0) + 1
    ordered = sorted(grid.windows(), key=lambda window: items[window])
    size = math.ceil(len(ordered) / groups)
    print("gds items         windows  drawn  draws per seed")
    for start in range(0, len(ordered), size):
        group = ordered[start:start + size]
        hits = sum(drawn.get(window, 0) for window in group)
        print(f"{items[group[0]]:>6} to {items[group[-1]]:>6}  {len(group):>7}  {sum(1 for w in group if w in drawn):>5}"
              f"  {hits / len(group) / len(draws):>14.3f}")


def describe(window_contents, area):
    parts = []
    if window_contents["logic"]:
        parts.append(f"{window_contents['logic']} logic cells")
    if window_contents["fill"]:
        parts.append(f"{window_contents['fill']} fill and tap cells")
    if window_contents["macro"] > 0.005 * area:
        parts.append(f"{100 * window_contents['macro'] / area:.0f}% SRAM")
    if window_contents["keepout"] > 0.005 * area:
        parts.append(f"{100 * window_contents['keepout'] / area:.0f}% keep-out")
    return " ".join(parts) or "routing only"


# draws

def stop(run):
    if run.poll() is None:
        os.killpg(run.pid, signal.SIGTERM)
        try:
            run.wait(60)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()


def start(config, seed, out, threads):
    log = open(f"{out}.log", "w")
    return subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed), "--out", str(out),
                             "-j", str(threads)], stdout=log, stderr=subprocess.STDOUT, start_new_session=True)


def clip_windows(folder, grid):
    return [grid.clip_window(path) for path in clips(folder)]


def probe(config, seed, probes, grid, expected, threads):
    """The windows of one seed's draw, from its clips; the deck is stopped once they are written.

    A seed drew the same windows on four GDS files of release 1.0 and release
    1.1, which differ in 24 windows, but other windows on the grade's layout of
    the same die (its deck of seed 19 drew 21 windows outside release 1.0's
    list). The lists are kept by die in a folder that the caller names for a
    layout and the layouts derived from it, and each deck run to its end is
    held to its probe's list again.
    """
    die = f"# die {grid.width:.3f} x {grid.height:.3f} um"
    listing = probes / f"seed{seed}.txt"
    if listing.is_file():
        lines = listing.read_text().splitlines()
        if lines and lines[0] == die:
            return seed, [parse_name(line) for line in lines[1:]], "kept"
    out = probes / f"seed{seed}"
    began = time.time()
    run = start(config, seed, out, threads)
    try:
        while len(clips(out)) < expected:
            if run.poll() is not None:
                raise RuntimeError(f"seed {seed}: the run ended with {run.returncode} after {len(clips(out))} "
                                   f"clips, see {out}.log")
            if time.time() - began > PROBE_TIMEOUT_S:
                raise RuntimeError(f"seed {seed}: fewer than {expected} clips after {PROBE_TIMEOUT_S} s")
            time.sleep(5)
        sizes = None
        while True:
            time.sleep(SETTLE_S)
            now = [path.stat().st_size for path in clips(out)]
            if now == sizes:
                break
            sizes = now
    finally:
        stop(run)
    windows = clip_windows(out, grid)
    if len(windows) != expected:
        raise RuntimeError(f"seed {seed}: {len(windows)} clips, not {expected}")
    listing.write_text(die + "\n" + "".join(name(window) + "\n" for window in windows))
    # a probe's clips take over 1 GB, and the list is all that is kept
    shutil.rmtree(out)
    return seed, windows, f"{time.time() - began:.0f} s"


def judge(config, seed, work, grid, threads, timeout, digest):
    """One seed's deck run to its end, kept by GDS checksum: status, judged markers by window, clip windows, time."""
    kept = work / f"deck-s{seed}.json"
    if kept.is_file():
        result = json.loads(kept.read_text())
        if result.get("sha256") == digest and "error" not in result:
            result["markers"] = {parse_name(window): count for window, count in result["markers"].items()}
            result["windows"] = [parse_name(window) for window in result["windows"]]
            result["kept"] = True
            return result
    result = deck(config, seed, work, grid, threads, timeout)
    if "error" not in result:
        saved = dict(result, sha256=digest, windows=[name(window) for window in result["windows"]],
                     markers={name(window): count for window, count in result["markers"].items()})
        kept.write_text(json.dumps(saved, indent=1) + "\n")
    return result


def deck(config, seed, work, grid, threads, timeout):
    out = work / f"deck-s{seed}"
    began = time.time()
    run = start(config, seed, out, threads)
    try:
        run.wait(timeout)
    except subprocess.TimeoutExpired:
        stop(run)
        return {"seed": seed, "error": f"timed out after {timeout} s, see {out}.log"}
    seconds = time.time() - began
    report = out / "report.json"
    if not report.is_file():
        return {"seed": seed, "error": f"no report (exit {run.returncode}), see {out}.log"}
    try:
        check = json.loads(report.read_text())["checks"].get("drc")
    except (ValueError, KeyError):
        return {"seed": seed, "error": f"unreadable report {report} (exit {run.returncode}), see {out}.log"}
    if check is None or "figures" not in check:
        return {"seed": seed, "error": f"no drc figures in {report}"}
    judged = check["figures"].get("drc_violations", {}).get("value")
    stock = check["figures"].get("drc_stock_markers", {}).get("value")
    if judged is None:
        return {"seed": seed, "error": f"no judged marker count in {report}"}
    failed_rules = {item["name"].split("/", 1)[1] for item in check.get("items", [])
                    if item["status"] != "pass" and item["name"].startswith("rule/")}
    markers = {}
    violations = out / "drc" / "violations.txt"
    if failed_rules:
        if not violations.is_file():
            return {"seed": seed, "error": f"rules failed and {violations} is missing"}
        for line in violations.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                return {"seed": seed, "error": f"unparsed marker line '{line}' in {violations}"}
            if fields[0] in failed_rules:
                x1, y1, x2, y2 = map(float, fields[1:])
                for window in grid.touched(x1, y1, x2, y2):
                    markers[window] = markers.get(window, 0) + 1
    items = [f"{item['name']}: {item['text']}" for item in check.get("items", []) if item["status"] != "pass"]
    windows = clip_windows(out, grid)
    for path in clips(out):
        path.unlink()
    return {"seed": seed, "status": check["status"], "judged": judged, "stock": stock, "markers": markers,
            "windows": windows, "seconds": seconds, "items": items, "exit": run.returncode}


def fewest(target, draws, judged=(), largest=6):
    """The seeds to judge: those already judged on this GDS that hold a target
    window, and the fewest others whose draws hold the rest, lowest seeds
    first among equals. Exact up to `largest` new seeds, greedy beyond."""
    index = {window: number for number, window in enumerate(sorted(target))}
    masks = {seed: sum(1 << index[window] for window in set(windows) & target) for seed, windows in draws.items()}
    kept = sorted(seed for seed in judged if masks.get(seed))
    union = 0
    for seed in kept:
        union |= masks[seed]
    full = (1 << len(index)) - 1
    seeds = sorted(seed for seed in masks if masks[seed] & ~union and seed not in kept)
    for size in range(0, min(largest, len(seeds)) + 1):
        for chosen in itertools.combinations(seeds, size):
            reached = union
            for seed in chosen:
                reached |= masks[seed]
            if reached == full:
                return sorted(kept + list(chosen))
    chosen = []
    while union != full:
        best = max(seeds, key=lambda seed: bin(masks[seed] & ~union).count("1"), default=None)
        if best is None or not masks[best] & ~union:
            return None
        chosen.append(best)
        union |= masks[best]
    return sorted(kept + chosen)


# the written file

HEADER = "window,box_um,contents,gds_items,reach,changed,draws,markers"


def read_file(path):
    meta, rows = {}, {}
    if not Path(path).is_file():
        raise SystemExit(f"FAIL  {path} is missing")
    lines = Path(path).read_text().splitlines()
    try:
        body = lines.index(HEADER)
    except ValueError:
        raise SystemExit(f"FAIL  {path}: no header line '{HEADER}'")
    for line in lines[:body]:
        if not line.startswith("# ") or ": " not in line:
            raise SystemExit(f"FAIL  {path}: unparsed line '{line}'")
        key, _, value = line[2:].partition(": ")
        meta[key] = value
    for line in lines[body + 1:]:
        fields = line.split(",")
        if len(fields) != 8:
            raise SystemExit(f"FAIL  {path}: unparsed line '{line}'")
        rows[fields[0]] = dict(zip(HEADER.split(","), fields))
    return meta, rows


def check(path, gds, base_path=None, changed_only=False):
    meta, rows = read_file(path)
    failures = []
    if "sha256" not in meta or "windows" not in meta:
        raise SystemExit(f"FAIL  {path}: no sha256 or windows line")
    digest = sha256(gds)
    if digest != meta["sha256"]:
        failures.append(f"{gds} has SHA-256 {digest[:16]}..., the file records {meta['sha256'][:16]}...")
    if len(rows) != int(meta["windows"]):
        failures.append(f"{len(rows)} window rows, the die has {meta['windows']}")
    base_rows = {}
    if base_path:
        base_meta, base_rows = read_file(base_path)
        if meta.get("base sha256") != base_meta.get("sha256"):
            failures.append(f"the base file {base_path} is of another GDS than the one recorded")
    if changed_only:
        rows = {window: row for window, row in rows.items() if row["changed"] == "yes"}
        if not rows:
            failures.append("no window is marked changed")
    reachable = judged = unchanged = 0
    for window, row in sorted(rows.items()):
        if row["reach"] != "reachable":
            if not row["reach"].startswith("not drawn by the "):
                failures.append(f"window {window}: reach '{row['reach']}'")
            continue
        reachable += 1
        if row["changed"] == "no" and base_path:
            base = base_rows.get(window)
            if base is None or base["reach"] != "reachable" or not base["draws"] or base["markers"] != "0":
                failures.append(f"window {window}: unchanged, and not judged clean on the base layout")
            else:
                unchanged += 1
            continue
        if not row["draws"]:
            failures.append(f"window {window}: reachable and judged by no draw")
        elif row["markers"] != "0":
            failures.append(f"window {window}: {row['markers'] or 'unknown'} judged markers")
        else:
            judged += 1
    for failure in failures[:20]:
        print(f"FAIL  {path}: {failure}")
    if len(failures) > 20:
        print(f"FAIL  {path}: {len(failures) - 20} more failures")
    if failures:
        return 1
    text = f"{judged} judged on this layout" + (f", {unchanged} unchanged and judged on the base" if base_path else "")
    scope = "changed" if changed_only else "reachable"
    print(f"PASS  {path}: {reachable} {scope} windows drawn, {text}, no judged marker, "
          f"GDS SHA-256 {digest[:16]}... as recorded")
    return 0


def run(args):
    gds, def_path = Path(args.gds), Path(args.def_path)
    for path in (gds, def_path, Path(args.config)):
        if not path.is_file():
            print(f"FAIL  {path} is missing")
            return 1
    work, probes = Path(args.work), Path(args.probes)
    work.mkdir(parents=True, exist_ok=True)
    probes.mkdir(parents=True, exist_ok=True)
    digest = sha256(gds)
    grid = def_grid(def_path)
    expected = max(36, math.ceil(grid.columns * grid.rows / 5))
    held = contents(def_path, grid, read_sizes(args.lef))
    items = gds_items(gds, grid)
    area = grid.pitch_x * grid.pitch_y
    print(f"{gds}: SHA-256 {digest}; {grid.columns} x {grid.rows} windows of "
          f"{grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, {expected} a draw")

    # the probes
    draws = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(probe, args.config, seed, probes, grid, expected, args.threads)
                   for seed in seed_list(args.seeds)]
        for future in concurrent.futures.as_completed(futures):
            try:
                seed, windows, spent = future.result()
            except (RuntimeError, ValueError) as error:
                print(f"FAIL  probe {error}")
                pool.shutdown(wait=True, cancel_futures=True)
                return 1
            draws[seed] = windows
    for seed in sorted(draws):
        print(f"probe seed {seed}: {len(set(draws[seed]))} windows")
    reachable = set().union(*map(set, draws.values()))
    print(f"{len(reachable)} windows reachable over {len(draws)} probed seeds")
    rates(draws, items, grid)

    # the windows to judge on this layout
    target = set(reachable)
    changed = None
    if args.changes:
        changed = set()
        for line in Path(args.changes).read_text().splitlines():
            if line and not line.startswith("#") and not line.startswith("window,"):
                changed.add(parse_name(line.split(",")[0]))
        target &= changed
        print(f"{len(changed)} windows differ from the base layout, {len(target)} of them reachable")
    judged_before = [seed for seed in draws if (work / f"deck-s{seed}.json").is_file()
                     and json.loads((work / f"deck-s{seed}.json").read_text()).get("sha256") == digest]
    chosen = fewest(target, draws, judged_before)
    if chosen is None:
        print("FAIL  no choice of the probed seeds draws every window to be judged")
        return 1
    print(f"seeds chosen: {' '.join(map(str, chosen))}")
    # new decks in the order of the windows they add, for a call bounded by --decks
    covered = set().union(*(set(draws[seed]) for seed in chosen if seed in judged_before)) & target
    ordered = []
    for _ in range(len(chosen)):
        left = [seed for seed in chosen if seed not in judged_before and seed not in ordered]
        if not left:
            break
        best = max(left, key=lambda seed: (len((set(draws[seed]) & target) - covered), -seed))
        ordered.append(best)
        covered |= set(draws[best]) & target
    running = [seed for seed in chosen if seed in judged_before] + \
        (ordered if not args.decks else ordered[:max(0, args.decks)])

    # the decks, side by side, each bounded
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        work_of = lambda seed: judge(args.config, seed, work, grid, args.threads, args.timeout, digest)  # noqa: E731
        for result in pool.map(work_of, running):
            results[result["seed"]] = result
    failed = 0
    for seed in chosen:
        result = results.get(seed)
        if result is None:
            print(f"FAIL  deck of seed {seed} not run (--decks {args.decks})")
            failed += 1
            continue
        if "error" in result:
            print(f"FAIL  deck of seed {seed}: {result['error']}")
            failed += 1
            continue
        kept = ", kept from an earlier run" if result.get("kept") else ""
        print(f"deck of seed {seed}: {result['status']}, {len(set(result['windows']))} windows, "
              f"{result['judged']} judged markers, {result['stock']} stock markers, {result['seconds']:.0f} s{kept}")
        for item in result["items"]:
            print(f"    {item}")
        if sorted(result["windows"]) != sorted(draws[seed]):
            print(f"FAIL  deck of seed {seed} drew other windows than its probe")
            failed += 1
        if result["status"] != "pass" or result["judged"] != 0 or result["exit"] != 0:
            failed += 1

    judged_by = {}
    markers = {}
    for seed in chosen:
        result = results.get(seed)
        if result is None or "error" in result:
            continue
        for window in set(result["windows"]):
            judged_by.setdefault(window, []).append(seed)
            markers[window] = markers.get(window, 0) + result["markers"].get(window, 0)

    lines = [f"# generated by: scripts/drc_coverage.py (make {args.target}); do not edit",
             f"# gds: {gds}",
             f"# sha256: {digest}",
             f"# windows: {grid.columns * grid.rows}",
             f"# seeds probed: {args.seeds}",
             f"# reachable: {len(reachable)}",
             f"# seeds chosen: {' '.join(map(str, chosen))}",
             "# seeds judged: " + " ".join(str(seed) for seed in chosen if "error" not in results.get(seed, {"error": 1}))]
    if args.base:
        base_digest = read_file(args.base)[0].get("sha256", "") if Path(args.base).is_file() else "missing"
        lines += [f"# base: {args.base}", f"# base sha256: {base_digest}"]
    lines.append(HEADER)
    for window in grid.windows():
        left, bottom, right, top = grid.box(window)
        text = describe(held[window], area)
        reach = "reachable" if window in reachable else f"not drawn by the {len(draws)} probed seeds"
        is_changed = "" if changed is None else ("yes" if window in changed else "no")
        if window not in reachable or (changed is not None and window not in changed):
            draws_text, count = "", ""
        else:
            draws_text = " ".join(map(str, judged_by.get(window, [])))
            count = str(markers.get(window, 0)) if window in judged_by else ""
        lines.append(f"{name(window)},{left:.3f} {bottom:.3f} {right:.3f} {top:.3f},{text},{items[window]},{reach},{is_changed},"
                     f"{draws_text},{count}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{grid.columns * grid.rows - len(reachable)} windows never drawn; written to {args.out}")
    if changed is not None:
        missed = sorted(changed - reachable)
        if missed:
            print(f"note: {len(missed)} changed windows are never drawn: {', '.join(map(name, missed))}")
    status = check(args.out, gds, changed_only=True) if args.changes else 0
    status = check(args.out, gds, args.base) or status
    if failed:
        print(f"FAIL  {failed} deck runs failed, found judged markers or were not run")
        return 1
    return status


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    running = commands.add_parser("run")
    running.add_argument("config")
    running.add_argument("gds")
    running.add_argument("def_path")
    running.add_argument("out")
    running.add_argument("--work", required=True)
    running.add_argument("--probes", required=True)
    running.add_argument("--decks", type=int, default=0)
    running.add_argument("--seeds", required=True)
    running.add_argument("--lef", nargs="+", required=True)
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--threads", type=int, default=3)
    running.add_argument("--timeout", type=int, default=3600)
    running.add_argument("--base")
    running.add_argument("--changes")
    running.add_argument("--target", default="drc-coverage")
    checking = commands.add_parser("check")
    checking.add_argument("file")
    checking.add_argument("gds")
    checking.add_argument("--base")
    checking.add_argument("--changed-only", action="store_true")
    args = parser.parse_args()
    if args.command == "check":
        return check(args.file, args.gds, args.base, args.changed_only)
    if bool(args.base) != bool(args.changes):
        parser.error("--base and --changes go together")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
