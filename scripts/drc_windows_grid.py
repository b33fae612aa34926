"""The DRC deck's window grid and the window of each clip that a draw writes.

The deck cuts the die into ceil(width / 10 um) by ceil(height / 10 um) equal
windows, 34 by 22 on nls. A clip holds every shape that touches its window
and a halo of about 0.6 um, so the box of its vias is centred on the window.
"""

import math
import re
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


class Grid:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def box(self, window):
        column, row = window
        return (column * self.pitch_x, row * self.pitch_y, (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)

    def windows(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def touched(self, x1, y1, x2, y2, halo=0.0):
        """Windows whose box, grown by halo, overlaps the box x1 y1 x2 y2."""
        first_column = max(0, math.floor((x1 - halo) / self.pitch_x))
        last_column = min(self.columns - 1, math.floor((x2 + halo) / self.pitch_x))
        first_row = max(0, math.floor((y1 - halo) / self.pitch_y))
        last_row = min(self.rows - 1, math.floor((y2 + halo) / self.pitch_y))
        found = []
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                left, bottom, right, top = self.box((column, row))
                if x1 < right + halo and x2 > left - halo and y1 < top + halo and y2 > bottom - halo:
                    found.append((column, row))
        return found

    def clip_window(self, path):
        """The window of one clip, from the centre of its vias."""
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            raise ValueError(f"{path}: no via in the clip")
        x = box.center().x / self.pitch_x
        y = box.center().y / self.pitch_y
        # a centre near a window's edge would make the window a guess
        if not (0.25 < x % 1 < 0.75 and 0.25 < y % 1 < 0.75):
            raise ValueError(f"{path}: via centre ({box.center().x:.2f}, {box.center().y:.2f}) um lies near a window edge")
        return int(x), int(y)


def def_grid(def_path):
    units = 1000
    with open(def_path) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x1, y1, x2, y2 = map(int, found.groups())
                return Grid((x2 - x1) / units, (y2 - y1) / units)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no DIEAREA")


def name(window):
    return f"{window[0]}_{window[1]}"


def parse_name(text):
    column, row = text.split("_")
    return int(column), int(row)


def clips(folder):
    return sorted(Path(folder).glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
