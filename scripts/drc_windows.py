#!/usr/bin/env python3
"""Count the die windows that several draws of the sign-off's DRC deck covered.

Each draw leaves one GDS clip per window in its drc folder. A window is known
by the centre of its clipped shapes, rounded to 2 um (windows lie about 10 um
apart). For each run folder the script prints the draw's window count, its
judged violations and stock markers from the run's report, and at the end how
many distinct windows all the draws covered together.

usage: drc_windows.py RUN_FOLDER...   (run with a Python that has klayout)
"""

import json
import statistics
import sys
from pathlib import Path

import klayout.db as db

# a layer whose shapes span more than this is not clipped to the window
CLIPPED_UM = 20.0


def centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > CLIPPED_UM or box.height() > CLIPPED_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise ValueError(f"{path}: no clipped layer")
    return round(statistics.median(xs) / 2) * 2, round(statistics.median(ys) / 2) * 2


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    failed = 0
    for folder in map(Path, sys.argv[1:]):
        clips = sorted((folder / "drc").glob("window*.gds"))
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if not clips or check is None:
            print(f"FAIL  {folder}: no DRC windows or no drc check in the report")
            failed += 1
            continue
        windows = {centre(path) for path in clips}
        union |= windows
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        print(f"{folder}: {check['status']}, {len(clips)} windows ({len(windows)} distinct), "
              f"{judged} judged violations, {stock} stock markers")
        for item in check.get("items", []):
            if item["status"] != "pass":
                print(f"    {item['status']} {item['name']}: {item['text']}")
    print(f"{len(union)} distinct windows over {len(sys.argv) - 1} draws")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
