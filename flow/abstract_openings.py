#!/usr/bin/env python3
"""Open the block's abstract where the chip may use the layers.

The abstract as written obstructs every layer over the whole die. Below M6 it
is opened over the PLL keep-out, which holds no cell and no wire of the block
there, and on the pin layers around each signal pin, so that a wire of the
chip can reach the pin from outside the block. The keep-out is the placement
blockage of the final DEF, and the DEF must show no cell and no wire below M6
inside it.

usage: abstract_openings.py LEF_IN DEF LEF_OUT
"""

import re
import sys

LOWER = {"M1", "M2", "M3", "M4", "M5", "LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"}
LOWER_WIRES = {"M1", "M2", "M3", "M4", "M5"}
# room kept clear around a pin on its layer, in um
PIN_CLEARANCE = 0.1


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def subtract(rects, hole):
    out = []
    hx1, hy1, hx2, hy2 = hole
    for x1, y1, x2, y2 in rects:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            out.append((x1, y1, x2, y2))
            continue
        if hy1 > y1:
            out.append((x1, y1, x2, hy1))
        if hy2 < y2:
            out.append((x1, hy2, x2, y2))
        low, high = max(y1, hy1), min(y2, hy2)
        if hx1 > x1:
            out.append((x1, low, hx1, high))
        if hx2 < x2:
            out.append((hx2, low, x2, high))
    return out


def read_def(path):
    units = None
    die = None
    keepout = None
    inside = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "blockages":
                found = re.search(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    keepout = [float(value) / units for value in found.groups()]
            elif section in ("COMPONENTS", "NETS", "SPECIALNETS") and keepout:
                if section == "COMPONENTS":
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    points = [found.groups()] if found else []
                else:
                    layer = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", line)
                    if not layer or layer.group(1) not in LOWER_WIRES:
                        continue
                    points = re.findall(r"\( (-?\d+) (-?\d+)", line)
                for x, y in points:
                    x, y = float(x) / units, float(y) / units
                    if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                        inside.append(line.strip()[:100])
    if die is None or keepout is None:
        raise SystemExit(f"{path}: no die area or no placement blockage for the keep-out")
    if inside:
        raise SystemExit(f"{path}: {len(inside)} cells or wires below M6 in the keep-out, the first: {inside[0]}")
    return die, keepout


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    die, keepout = read_def(sys.argv[2])
    text = open(sys.argv[1]).read()

    pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            box = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if box and layer:
                pins.append((layer, [float(value) for value in box.groups()]))
    if not pins:
        raise SystemExit(f"{sys.argv[1]}: no signal pins")

    start = text.index("\n  OBS\n")
    end = text.index("\n  END", start + 1)
    opened = 0
    lines = ["", "  OBS"]
    for layer, body in re.findall(r"    LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n?)+)", text[start:end]):
        rects = [tuple(float(value) for value in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
        if layer in LOWER:
            rects = subtract(rects, keepout)
            for pin_layer, box in pins:
                if pin_layer == layer:
                    rects = subtract(rects, (box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE,
                                             box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE))
                    opened += 1
        lines.append(f"    LAYER {layer} ;")
        lines += ["     RECT  " + " ".join(number(value) for value in rect) + " ;" for rect in rects]
    if opened != len(pins):
        raise SystemExit(f"{sys.argv[1]}: {len(pins) - opened} signal pins lie on a layer without obstruction")
    with open(sys.argv[3], "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"abstract: keep-out {keepout} opened below M6, {opened} pins opened on their layers")


if __name__ == "__main__":
    main()
