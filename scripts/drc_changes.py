#!/usr/bin/env python3
"""List the DRC windows in which two layouts of one die differ.

The GDS files are compared shape by shape and instance by instance in the top
cell, and cell by cell below it. Each shape or instance found in one file
only marks the windows that its box touches. The DEF files are compared as
well, by cell placement and by the routed segments and vias of each net, and
every window with a GDS difference must hold a DEF difference (a placed,
removed or moved cell, or a wire routed anew). A GDS difference that no DEF
change explains fails the comparison.

usage: drc_changes.py BEFORE.gds BEFORE.def AFTER.gds AFTER.def OUT
       (run with a Python that has klayout)
"""

import collections
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).parent))
from drc_windows_grid import def_grid, name  # noqa: E402


def gds_items(path):
    """Shapes of every cell below the top, and the top cell's shapes and
    instances, counted, with the box of each in um."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    cells = {}
    sizes = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        shapes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
        cells[cell.name] = sorted(shapes)
        sizes[cell.name] = (cell.dbbox().width(), cell.dbbox().height())
    counts = collections.Counter()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            key = ("shape", info.layer, info.datatype, str(shape))
            counts[key] += 1
            box = shape.dbbox()
            boxes[key] = (box.left, box.bottom, box.right, box.top)
    for instance in top.each_inst():
        key = ("instance", instance.cell.name, str(instance.dcplx_trans),
               str(instance.da) if instance.is_regular_array() else "", instance.na, instance.nb)
        counts[key] += 1
        box = instance.dbbox()
        boxes[key] = (box.left, box.bottom, box.right, box.top)
    return cells, sizes, counts, boxes


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def def_items(path):
    """Placed cells by name, and each regular net's routed segments and vias."""
    components = {}
    nets = {}
    section = None
    current = None
    units = 1000
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    cell, master, _, x, y, orient = found.groups()
                    components[cell] = (master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    return components, nets, units


def route_pieces(lines, units):
    """The segments and vias of a net's routing, each as (layer, text, box in um)."""
    pieces = set()
    text = " ".join(lines)
    for chunk in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                position = end + 1
            elif token in (";", "+", "-"):
                break
            else:
                # a via or a RECT after the last point
                if token == "RECT":
                    end = tokens.index(")", position)
                    x1, y1, x2, y2 = (int(value) for value in tokens[position + 2:end])
                    pieces.add((layer, " ".join(tokens[position:end + 1]) + f"@{last}",
                                ((last[0] + x1) / units, (last[1] + y1) / units,
                                 (last[0] + x2) / units, (last[1] + y2) / units)))
                    position = end + 1
                    continue
                pieces.add((token, f"via@{last}", (last[0] / units, last[1] / units, last[0] / units, last[1] / units)))
                position += 1
        for start, end in zip(points, points[1:]):
            x1, x2 = sorted((start[0], end[0]))
            y1, y2 = sorted((start[1], end[1]))
            pieces.add((layer, f"{start}-{end}", (x1 / units, y1 / units, x2 / units, y2 / units)))
        if len(points) == 1:
            x, y = points[0]
            pieces.add((layer, f"{points[0]}", (x / units, y / units, x / units, y / units)))
    return pieces


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    before_gds, before_def, after_gds, after_def, out = sys.argv[1:]
    grid = def_grid(after_def)
    if (grid.columns, grid.rows) != (def_grid(before_def).columns, def_grid(before_def).rows):
        sys.exit("FAIL  the two layouts have different dies")

    # the GDS, by top-cell shape and instance, and by cell
    before_cells, sizes, before_counts, before_boxes = gds_items(before_gds)
    after_cells, after_sizes, after_counts, after_boxes = gds_items(after_gds)
    sizes.update(after_sizes)
    changed_cells = sorted(cell for cell in set(before_cells) | set(after_cells)
                           if before_cells.get(cell) != after_cells.get(cell))
    gds_windows = collections.defaultdict(collections.Counter)
    for differences, kind in ((before_counts - after_counts, "removed"), (after_counts - before_counts, "added")):
        for key, count in differences.items():
            box = before_boxes.get(key) or after_boxes[key]
            for window in grid.touched(*box):
                gds_windows[window][f"{key[0]}s_{kind}"] += count
    for cell in changed_cells:
        for key, box in after_boxes.items():
            if key[0] == "instance" and key[1] == cell:
                for window in grid.touched(*box):
                    gds_windows[window]["changed cell " + cell] += 1

    # the DEF, by cell and by routed piece of each net
    before_components, before_nets, units = def_items(before_def)
    after_components, after_nets, _ = def_items(after_def)
    def_windows = collections.defaultdict(collections.Counter)
    changed_components = [cell for cell in set(before_components) | set(after_components)
                          if before_components.get(cell) != after_components.get(cell)]
    for cell in changed_components:
        for placed, label in ((before_components.get(cell), "cell removed or moved from"),
                              (after_components.get(cell), "cell placed or moved to")):
            if placed is None:
                continue
            master, x, y, orient = placed
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for window in grid.touched(x, y, x + width, y + height):
                def_windows[window][label] += 1
    rerouted = [net for net in set(before_nets) | set(after_nets) if before_nets.get(net) != after_nets.get(net)]
    for net in rerouted:
        old = route_pieces(before_nets.get(net, []), units)
        new = route_pieces(after_nets.get(net, []), units)
        for layer, _, box in old ^ new:
            for window in grid.touched(*box):
                def_windows[window]["net " + net] += 1

    unexplained = sorted(set(gds_windows) - set(def_windows))
    lines = [f"# generated by scripts/drc_changes.py from {before_gds} and {after_gds}",
             f"# {len(changed_components)} cells placed, removed or moved, {len(rerouted)} nets routed anew, "
             f"{len(changed_cells)} cells of the GDS changed",
             "window,gds_differences,def_changes"]
    for window in sorted(set(gds_windows) | set(def_windows)):
        found = def_windows.get(window, {})
        gds_text = " ".join(f"{kind}:{count}" for kind, count in sorted(gds_windows.get(window, {}).items())) or "none"
        nets = sum(1 for kind in found if kind.startswith("net "))
        cells = {kind: count for kind, count in found.items() if not kind.startswith("net ")}
        def_text = " ".join([f"{kind.replace(' ', '_')}:{count}" for kind, count in sorted(cells.items())]
                            + ([f"nets:{nets}"] if nets else [])) or "none"
        lines.append(f"{name(window)},{gds_text},{def_text}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{len(changed_components)} cells placed, removed or moved; {len(rerouted)} nets routed anew; "
          f"{len(changed_cells)} GDS cells changed")
    print(f"{len(gds_windows)} windows with a GDS difference, {len(def_windows)} with a DEF change, written to {out}")
    if not gds_windows:
        print("FAIL  no GDS difference found; the comparison read nothing")
        return 1
    if unexplained:
        print(f"FAIL  {len(unexplained)} windows differ in the GDS with no DEF change: "
              + ", ".join(map(name, unexplained[:10])))
        return 1
    print("PASS  every window with a GDS difference holds a DEF change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
