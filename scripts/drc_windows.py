#!/usr/bin/env python3
"""Count the die windows that several draws of the sign-off's DRC deck covered.

Each draw leaves one GDS clip per window in its drc folder. A window is known
by the centre of its clipped shapes, rounded to 2 um (windows lie about 10 um
apart). For each run folder the script prints the draw's window count, its
judged violations and stock markers from the run's report, and at the end how
many distinct windows all the draws covered together.

With --cells FILE (lines of name, master and box in um, as the HOLD ECO
writes them), it also tells for each 10 um square of the die that holds a
listed cell which draws judged its cells, and fails if a square holds a cell
that no draw judged. --clips-only reads only the clips, for a draw whose deck
is still running.

usage: drc_windows.py [--cells FILE] [--clips-only] RUN_FOLDER...
       (run with a Python that has klayout)
"""

import argparse
import json
import statistics
import sys
from pathlib import Path

import klayout.db as db

# a layer whose shapes span more than this is not clipped to the window
CLIPPED_UM = 20.0
SQUARE_UM = 10.0


def clip_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > CLIPPED_UM or box.height() > CLIPPED_UM:
            continue
        boxes.append(box)
    if not boxes:
        raise ValueError(f"{path}: no clipped layer")
    centre = (round(statistics.median(b.center().x for b in boxes) / 2) * 2,
              round(statistics.median(b.center().y for b in boxes) / 2) * 2)
    union = boxes[0]
    for box in boxes[1:]:
        union = union + box
    return centre, (union.left, union.bottom, union.right, union.top)


def read_cells(path):
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"FAIL  {path}:{number}: unparsed line '{line}'")
        x1, y1, x2, y2 = map(float, fields[2:])
        cells.append((fields[0], x1, y1, x2, y2))
    if not cells:
        raise SystemExit(f"FAIL  {path}: no cells listed")
    return cells


def inside(cell, box):
    _, x1, y1, x2, y2 = cell
    return box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--cells")
    parser.add_argument("--clips-only", action="store_true")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    union = set()
    failed = 0
    judged_by = {}
    cells = read_cells(args.cells) if args.cells else []
    for folder in map(Path, args.folders):
        clips = sorted((folder / "drc").glob("window*.gds"))
        if not clips:
            print(f"FAIL  {folder}: no DRC windows")
            failed += 1
            continue
        boxes = [clip_box(path) for path in clips]
        windows = {centre for centre, _ in boxes}
        union |= windows
        if args.clips_only:
            print(f"{folder}: {len(clips)} windows ({len(windows)} distinct), deck not read")
        else:
            report_path = folder / "report.json"
            check = json.loads(report_path.read_text())["checks"].get("drc") if report_path.is_file() else None
            if check is None:
                print(f"FAIL  {folder}: no drc check in the report")
                failed += 1
                continue
            figures = check.get("figures", {})
            judged = figures.get("drc_violations", {}).get("value")
            stock = figures.get("drc_stock_markers", {}).get("value")
            print(f"{folder}: {check['status']}, {len(clips)} windows ({len(windows)} distinct), "
                  f"{judged} judged violations, {stock} stock markers")
            for item in check.get("items", []):
                if item["status"] != "pass":
                    print(f"    {item['status']} {item['name']}: {item['text']}")
        for cell in cells:
            if any(inside(cell, box) for _, box in boxes):
                judged_by.setdefault(cell[0], []).append(folder.name)
    print(f"{len(union)} distinct windows over {len(args.folders)} draws")

    if cells:
        squares = {}
        for cell in cells:
            key = (int(cell[1] // SQUARE_UM) * int(SQUARE_UM), int(cell[2] // SQUARE_UM) * int(SQUARE_UM))
            squares.setdefault(key, []).append(cell[0])
        unjudged = 0
        for (x, y), names in sorted(squares.items()):
            missed = [name for name in names if name not in judged_by]
            draws = sorted({draw for name in names for draw in judged_by.get(name, [])})
            if not missed:
                state = "judged by " + ", ".join(draws)
            else:
                unjudged += 1
                state = f"{len(missed)} cells not judged ({', '.join(missed[:3])})"
            print(f"square ({x:.0f}, {y:.0f}) um, {len(names)} new cells: {state}")
        if unjudged:
            print(f"FAIL  {unjudged} of {len(squares)} squares with new cells hold cells that no draw judged")
            failed += 1
        else:
            print(f"PASS  every one of the {len(squares)} squares with new cells was judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
