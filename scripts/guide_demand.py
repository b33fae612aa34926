import argparse
import re
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="technology LEF, for the preferred direction of each layer")
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
parser.add_argument("--out", required=True)
args = parser.parse_args()
layers = args.layers.split(",")


def fail(message):
    print(f"FAIL  guide demand: {message}")
    sys.exit(1)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


# layer directions
direction = {}
layer = None
for line in read_lines(args.lef, "LEF"):
    start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
    if start:
        layer = start.group(1)
    elif layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
        layer = None
    elif layer:
        found = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", line)
        if found:
            direction[layer] = found.group(1).lower()
for name in layers:
    if name not in direction:
        fail(f"no DIRECTION for layer {name} in {args.lef}")

# die and tracks
units = None
die = None
tracks = {}
for number, line in enumerate(read_lines(args.def_file, "DEF"), 1):
    if line.startswith("COMPONENTS"):
        break
    if line.startswith("UNITS"):
        found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if not found:
            fail(f"{args.def_file}:{number}: unparsed UNITS line: {line}")
        units = int(found.group(1))
    elif line.startswith("DIEAREA"):
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if len(points) < 2:
            fail(f"{args.def_file}:{number}: unparsed DIEAREA line: {line}")
        points = np.array(points, np.int64)
        die = np.concatenate([points.min(axis=0), points.max(axis=0)])
    elif line.startswith("TRACKS"):
        found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                         r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);", line)
        if not found:
            fail(f"{args.def_file}:{number}: unparsed TRACKS line: {line}")
        axis, start, count, step = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
        for name in found.group(5).split():
            tracks.setdefault((name, axis), []).append(start + step * np.arange(count, dtype=np.int64))
if units is None:
    fail(f"no UNITS in {args.def_file}")
if die is None:
    fail(f"no DIEAREA in {args.def_file}")

# Horizontal wires run on the Y tracks, vertical wires on the X tracks. The
# DEF can repeat a TRACKS line, so each position is counted once.
positions = {}
for name in layers:
    axis = "Y" if direction[name] == "horizontal" else "X"
    if (name, axis) not in tracks:
        fail(f"no TRACKS {axis} for the {direction[name]} layer {name} in {args.def_file}")
    positions[name] = np.unique(np.concatenate(tracks[(name, axis)]))

# guides
net_names = []
boxes = []
box_net = []
box_layer = []
box_line = []
state = "name"
lines = read_lines(args.guides, "route guides")
for number, line in enumerate(lines, 1):
    fields = line.split()
    if state == "name":
        if len(fields) != 1 or fields[0] in ("(", ")"):
            fail(f"{args.guides}:{number}: expected a net name, read: {line!r}")
        net_names.append(fields[0])
        state = "open"
    elif state == "open":
        if fields != ["("]:
            fail(f"{args.guides}:{number}: expected '(' after net {net_names[-1]}, read: {line!r}")
        state = "box"
    elif fields == [")"]:
        state = "name"
    else:
        try:
            if len(fields) != 5:
                raise ValueError
            box = [int(value) for value in fields[:4]]
        except ValueError:
            fail(f"{args.guides}:{number}: unparsed guide line of net {net_names[-1]}: {line!r}")
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"{args.guides}:{number}: empty guide box: {line!r}")
        if fields[4] in layers:
            box_layer.append(layers.index(fields[4]))
        elif any(key[0] == fields[4] for key in tracks):
            box_layer.append(-1)
        else:
            fail(f"{args.guides}:{number}: layer {fields[4]} has no tracks in {args.def_file}")
        boxes.append(box)
        box_net.append(len(net_names) - 1)
        box_line.append(number)
if state != "name":
    fail(f"{args.guides}: ends inside the guides of net {net_names[-1]}")
box_layer = np.array(box_layer, np.int64)
if not (box_layer >= 0).any():
    fail(f"no guides on {args.layers} in {args.guides}")
boxes = np.array(boxes, np.int64)
box_net = np.array(box_net, np.int64)

# gcell grid
# Most guides cover one gcell, so their most common side is the gcell size.
# The grid starts at the die's lower left corner, and the last gcell of a row
# or column also takes the remainder of the die, as the router's does, so it
# can be up to twice as wide.
size = int(np.bincount(np.concatenate([boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]])).argmax())
edges = []
for low, high in ((die[0], die[2]), (die[1], die[3])):
    count = max(1, (high - low) // size)
    edges.append(np.append(low + size * np.arange(count, dtype=np.int64), high))
x_edges, y_edges = edges
columns = len(x_edges) - 1
rows = len(y_edges) - 1


def grid_index(values, grid):
    index = np.searchsorted(grid, values)
    index = np.minimum(index, len(grid) - 1)
    stray = grid[index] != values
    if stray.any():
        at = int(np.argmax(stray))
        fail(f"{args.guides}:{box_line[at]}: guide of net {net_names[box_net[at]]} is not on the gcell grid "
             f"of {size} units: {lines[box_line[at] - 1]!r}")
    return index


left = grid_index(boxes[:, 0], x_edges)
right = grid_index(boxes[:, 2], x_edges)
bottom = grid_index(boxes[:, 1], y_edges)
top = grid_index(boxes[:, 3], y_edges)
chosen = box_layer >= 0
boxes, box_net, box_layer = boxes[chosen], box_net[chosen], box_layer[chosen]
left, right, bottom, top = left[chosen], right[chosen], bottom[chosen], top[chosen]

# demand
# A net counts once in a gcell and direction, however many of its guides of
# that direction cover it.
gcells = columns * rows
horizontal_layer = np.array([direction[name] == "horizontal" for name in layers])
demand = {}
for name, selected in (("horizontal", horizontal_layer[box_layer]), ("vertical", ~horizontal_layer[box_layer])):
    widths = (right - left)[selected]
    heights = (top - bottom)[selected]
    cover = widths * heights
    owner = np.repeat(np.arange(len(cover)), cover)
    offset = np.arange(len(owner)) - np.repeat(np.cumsum(cover) - cover, cover)
    column = left[selected][owner] + offset % widths[owner]
    row = bottom[selected][owner] + offset // widths[owner]
    keys = np.unique(box_net[selected][owner] * gcells + row * columns + column)
    demand[name] = np.bincount(keys % gcells, minlength=gcells).reshape(rows, columns)

# capacity
capacity = {"horizontal": np.zeros(rows, np.int64), "vertical": np.zeros(columns, np.int64)}
for name in layers:
    if direction[name] == "horizontal":
        capacity["horizontal"] += np.diff(np.searchsorted(positions[name], y_edges))
    else:
        capacity["vertical"] += np.diff(np.searchsorted(positions[name], x_edges))
horizontal_capacity = np.broadcast_to(capacity["horizontal"][:, None], (rows, columns))
vertical_capacity = np.broadcast_to(capacity["vertical"][None, :], (rows, columns))
for name, full in (("horizontal", horizontal_capacity), ("vertical", vertical_capacity)):
    short = (full == 0) & (demand[name] > 0)
    if short.any():
        row, column = np.argwhere(short)[0]
        fail(f"{name} demand in the gcell at ({x_edges[column] / units}, {y_edges[row] / units}) um, "
             f"which no {name} track of {args.layers} crosses")

usage = 100 * np.maximum(demand["horizontal"] / np.maximum(horizontal_capacity, 1),
                         demand["vertical"] / np.maximum(vertical_capacity, 1))

# output
row, column = np.divmod(np.arange(gcells), columns)
table = np.column_stack([x_edges[column] / units, y_edges[row] / units,
                         x_edges[column + 1] / units, y_edges[row + 1] / units,
                         demand["horizontal"].ravel(), horizontal_capacity.ravel(),
                         demand["vertical"].ravel(), vertical_capacity.ravel(), usage.ravel()])
try:
    np.savetxt(args.out, table, delimiter=",", fmt=["%.3f"] * 4 + ["%d"] * 4 + ["%.1f"],
               header="x1_um,y1_um,x2_um,y2_um,horizontal_demand,horizontal_capacity,"
                      "vertical_demand,vertical_capacity,usage_pct", comments="")
except OSError as error:
    fail(f"cannot write {args.out}: {error}")

print(f"guides: {len(net_names):,} nets, {len(boxes):,} boxes on {args.layers}")
print(f"gcells: {columns} x {rows} of {size / units:g} um, tracks a gcell "
      f"{int(np.median(capacity['horizontal']))} horizontal and {int(np.median(capacity['vertical']))} vertical")
print(f"usage: mean {usage.mean():.1f}%, {int((usage > 100).sum())} gcells above 100%")
for rank, index in enumerate(np.argsort(-usage.ravel(), kind="stable")[:5], 1):
    print(f"hottest {rank}: {usage.flat[index]:.1f}% at ({table[index, 0]:.2f}, {table[index, 1]:.2f}) "
          f"({table[index, 2]:.2f}, {table[index, 3]:.2f}) um, horizontal {int(table[index, 4])} of "
          f"{int(table[index, 5])}, vertical {int(table[index, 6])} of {int(table[index, 7])}")
print(f"wrote {args.out}")
