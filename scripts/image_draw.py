import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import pya

WIDTH = 900
MARGIN = 12
FONT = "DejaVu Sans"
# macros closer than this (um) are labelled as one group
GAP = 10

UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
                "#e377c2", "#bcbd22", "#17becf", "#393b79", "#637939", "#7f7f7f"]
MACRO_KINDS = {
    "fakeram_256x64": ("sample buffers", "#dde5ee", "#4a5d73"),
    "fakeram7_256x32": ("power memories", "#f1e6d2", "#7a5c28"),
    "fakeram7_128x64": ("reference memories", "#e0eddb", "#3f6a35"),
}
LAYER_COLOURS = ["#3b6fb6", "#2aa198", "#7fb800", "#f0a30a", "#d9480f", "#a4508b", "#555555"]
DOMAIN_COLOURS = {"CORE": "#c0392b", "D2": "#1f5fb4", "D4": "#1e8449", "HCLK": "#7d3c98"}
VIRIDIS = ["#440154", "#482878", "#3e4a89", "#31688e", "#26828e", "#1f9e89",
           "#35b779", "#6ece58", "#b5de2b", "#fde725"]


def fail(message):
    print(f"FAIL  image {picture}: {message}")
    sys.exit(1)


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], np.float64)


def qcolour(colour, alpha=255):
    red, green, blue = rgb(colour).astype(int)
    return pya.QColor(int(red), int(green), int(blue), alpha)


def pen(colour, width=1.0, alpha=255, style=None):
    result = pya.QPen(pya.QBrush(qcolour(colour, alpha)), width)
    if style is not None:
        result.setStyle(style)
    result.setCosmetic(True)
    return result


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


class Canvas:
    def __init__(self, die, map_width, extra_height, right=0):
        self.die = die
        self.scale = map_width / (die[2] - die[0])
        self.map_width = map_width
        self.map_height = int(round((die[3] - die[1]) * self.scale))
        self.left = MARGIN
        self.top = MARGIN + 22
        width = self.left + map_width + right + MARGIN
        height = self.top + self.map_height + extra_height + MARGIN
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(0xffffffff)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale,
                          (box[3] - box[1]) * self.scale)

    def pixels(self, x, y):
        column = np.clip(((x - self.die[0]) * self.scale).astype(int), 0, self.map_width - 1)
        row = np.clip(((self.die[3] - y) * self.scale).astype(int), 0, self.map_height - 1)
        return row, column

    def raster(self, colours):
        data = np.ascontiguousarray(np.clip(colours, 0, 255).astype(np.uint8))
        header = f"P6 {data.shape[1]} {data.shape[0]} 255\n".encode()
        self.background = pya.QImage.fromData(header + data.tobytes())
        self.painter.drawImage(pya.QPoint(self.left, self.top), self.background)

    def text(self, x, y, text, size=11, colour="#222222", bold=False, angle=0, centre=False, backing=None):
        self.painter.setFont(font(size, bold))
        metrics = pya.QFontMetrics(font(size, bold))
        width = metrics.horizontalAdvance(text)
        self.painter.save()
        self.painter.translate(x, y)
        self.painter.rotate(angle)
        left = -width / 2 if centre else 0
        base = metrics.ascent() / 2 - 1 if centre else 0
        if backing is not None:
            self.painter.setPen(pya.QPen(pya.Qt.NoPen))
            self.painter.setBrush(pya.QBrush(qcolour(backing, 215)))
            self.painter.drawRoundedRect(pya.QRectF(left - 3, base - metrics.ascent() - 1, width + 6,
                                                    metrics.height() + 2), 2, 2)
        self.painter.setPen(pen(colour))
        self.painter.drawText(pya.QPointF(left, base), text)
        self.painter.restore()
        return width

    def title(self, text):
        self.text(self.left, MARGIN + 12, text, size=14, bold=True)

    def outline(self, colour="#222222", box=None):
        self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        self.painter.setPen(pen(colour, 1.2))
        self.painter.drawRect(self.rect(self.die if box is None else box))

    def keepouts(self, boxes, label=True):
        for box in boxes:
            self.painter.setPen(pya.QPen(pya.Qt.NoPen))
            self.painter.setBrush(pya.QBrush(qcolour("#b03a2e", 110), pya.Qt.BDiagPattern))
            self.painter.drawRect(self.rect(box))
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            self.painter.setPen(pen("#b03a2e", 1.6, style=pya.Qt.DashLine))
            self.painter.drawRect(self.rect(box))
            if label:
                self.text(self.x((box[0] + box[2]) / 2), self.y((box[1] + box[3]) / 2), "PLL keep-out",
                          size=12, colour="#8b2a20", bold=True, centre=True, backing="#ffffff")

    def macros(self, layout, fill=True, labels=True, alpha=255):
        for box, master in zip(layout["macro_box"], layout["macro_master"]):
            kind = MACRO_KINDS.get(str(master), (str(master), "#e6e6e6", "#555555"))
            self.painter.setBrush(pya.QBrush(qcolour(kind[1], alpha)) if fill else pya.QBrush(pya.Qt.NoBrush))
            self.painter.setPen(pen(kind[2], 1.0))
            self.painter.drawRect(self.rect(box))
        if labels:
            for kind, box, index in macro_groups(layout):
                label = MACRO_KINDS.get(kind, (kind,))[0] + (f", stream {index}" if index else "")
                colour = MACRO_KINDS.get(kind, (kind, "", "#333333"))[2]
                tall = (box[3] - box[1]) > 1.5 * (box[2] - box[0])
                self.text(self.x((box[0] + box[2]) / 2), self.y((box[1] + box[3]) / 2), label, size=11,
                          colour=colour, bold=True, angle=-90 if tall else 0, centre=True, backing="#ffffff")

    def swatch(self, x, y, colour, edge=None, kind="box"):
        self.painter.setPen(pen(edge or "#444444", 0.8) if edge else pya.QPen(pya.Qt.NoPen))
        if kind == "hatch":
            self.painter.setBrush(pya.QBrush(qcolour("#b03a2e", 150), pya.Qt.BDiagPattern))
            self.painter.drawRect(pya.QRectF(x, y - 10, 14, 10))
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            self.painter.setPen(pen("#b03a2e", 1.4, style=pya.Qt.DashLine))
            self.painter.drawRect(pya.QRectF(x, y - 10, 14, 10))
        elif kind == "line":
            self.painter.setPen(pen(colour, 2.0))
            self.painter.drawLine(pya.QLineF(x, y - 5, x + 14, y - 5))
        elif kind == "dot":
            self.painter.setBrush(pya.QBrush(qcolour(colour)))
            self.painter.drawEllipse(pya.QRectF(x + 4, y - 8, 5, 5))
        else:
            self.painter.setBrush(pya.QBrush(qcolour(colour)))
            self.painter.drawRect(pya.QRectF(x, y - 10, 14, 10))

    def legend(self, entries, columns, top=None, size=11, width=None):
        top = self.top + self.map_height + 20 if top is None else top
        column_width = (width or self.map_width) / columns
        for number, entry in enumerate(entries):
            x = self.left + (number % columns) * column_width
            y = top + (number // columns) * 18
            self.swatch(x, y, *entry[1:])
            self.text(x + 20, y, entry[0], size=size)

    def save(self, path):
        self.painter.end()
        plain = path + ".ppm"
        if not self.image.save(plain, "PPM"):
            fail(f"cannot write {plain}")
        with open(plain, "rb") as handle:
            data = handle.read()
        os.remove(plain)
        magic, width, height, depth, pixels = data.split(maxsplit=4)
        pixels = np.frombuffer(pixels, np.uint8).reshape(int(height), int(width), 3)
        write_png(path, pixels, {"Software": "scripts/image_draw.py (make images)", "Source": ", ".join(sources)})
        print(f"wrote {path} ({int(width)} x {int(height)} px, {os.path.getsize(path):,} bytes)")


def write_png(path, pixels, notes):
    """An indexed PNG of the 256 most frequent colours, the rest mapped to the nearest of them."""
    height, width, _ = pixels.shape
    packed = (pixels[..., 0].astype(np.int64) << 16) | (pixels[..., 1].astype(np.int64) << 8) | pixels[..., 2]
    colours, inverse, counts = np.unique(packed.ravel(), return_inverse=True, return_counts=True)
    order = np.argsort(-counts, kind="stable")
    palette = colours[order[:256]]
    split = np.stack([(palette >> 16) & 255, (palette >> 8) & 255, palette & 255], axis=1).astype(np.int64)
    others = np.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1).astype(np.int64)
    nearest = np.empty(len(colours), np.int64)
    for start in range(0, len(colours), 4096):
        chunk = others[start:start + 4096]
        nearest[start:start + 4096] = ((chunk[:, None, :] - split[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    index = nearest[inverse].reshape(height, width).astype(np.uint8)
    raw = np.concatenate([np.zeros((height, 1), np.uint8), index], axis=1).tobytes()

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", split.astype(np.uint8).tobytes()))
        for key, value in notes.items():
            handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_groups(layout):
    """Macros of one kind and one generate loop, split where they lie apart."""
    groups = {}
    for box, name, master in zip(layout["macro_box"], layout["macro_name"], layout["macro_master"]):
        key = re.sub(r"\\?\[\d+\\?\][^\[]*$", "", str(name))
        groups.setdefault((str(master), key), []).append(list(box))
    result = []
    for (master, key), boxes in sorted(groups.items()):
        clusters = []
        for box in boxes:
            touching = [cluster for cluster in clusters if any(
                box[0] <= other[2] + GAP and other[0] <= box[2] + GAP and box[1] <= other[3] + GAP
                and other[1] <= box[3] + GAP
                for other in cluster)]
            merged = [box] + [other for cluster in touching for other in cluster]
            clusters = [cluster for cluster in clusters if cluster not in touching] + [merged]
        index = re.findall(r"\[(\d+)\\?\]", key)
        for cluster in clusters:
            cluster = np.array(cluster)
            result.append((master, [cluster[:, 0].min(), cluster[:, 1].min(), cluster[:, 2].max(), cluster[:, 3].max()],
                           index[-1] if index else ""))
    return result


def load_layout():
    if not os.path.isfile(layout_file):
        fail(f"no layout extract {layout_file}")
    layout = dict(np.load(layout_file))
    sources.append(str(layout["source"]))
    if len(layout["macro_box"]) == 0:
        fail("no macros in the layout")
    if len(layout["cell_box"]) == 0:
        fail("no standard cells in the layout")
    return layout


def cell_density(canvas, layout, groups, count):
    """Cell area a pixel, split by group."""
    boxes = layout["cell_box"]
    inside = (boxes[:, 2] > canvas.die[0]) & (boxes[:, 0] < canvas.die[2]) & \
        (boxes[:, 3] > canvas.die[1]) & (boxes[:, 1] < canvas.die[3])
    boxes = boxes[inside]
    groups = groups[inside]
    top, left = canvas.pixels(boxes[:, 0], boxes[:, 3])
    bottom, right = canvas.pixels(boxes[:, 2], boxes[:, 1])
    # each cell's area is spread evenly over the pixels it touches
    share = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]) / ((bottom - top + 1) * (right - left + 1))
    corners = np.zeros((count, canvas.map_height + 1, canvas.map_width + 1))
    np.add.at(corners, (groups, top, left), share)
    np.add.at(corners, (groups, top, right + 1), -share)
    np.add.at(corners, (groups, bottom + 1, left), -share)
    np.add.at(corners, (groups, bottom + 1, right + 1), share)
    density = corners.cumsum(axis=1).cumsum(axis=2)[:, :-1, :-1]
    # a row is narrower than a pixel in the whole-die views, so the area is
    # spread over the neighbours too
    padded = np.pad(density, ((0, 0), (1, 1), (1, 1)), mode="edge")
    density = (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]) / 4
    density = (density[:, :, :-2] + 2 * density[:, :, 1:-1] + density[:, :, 2:]) / 4
    return density * canvas.scale ** 2


def placement():
    layout = load_layout()
    canvas = Canvas(layout["die"], WIDTH - 2 * MARGIN, 90)
    canvas.title(f"nls_top placement by unit, {layout_name}")
    units = [str(unit) for unit in layout["units"]]
    clock = len(units)
    other = len(units) + 1
    groups = np.where(layout["cell_clock"] >= 0, clock, np.where(layout["cell_unit"] >= 0, layout["cell_unit"], other))
    colours = np.array([rgb(colour) for colour in UNIT_COLOURS[:len(units)]] + [rgb("#111111"), rgb("#b0b0b0")])
    density = cell_density(canvas, layout, groups, len(colours))
    total = density.sum(axis=0)
    mixed = np.einsum("ghw,gc->hwc", density, colours) / np.maximum(total, 1e-9)[..., None]
    coverage = np.clip(total / 0.5, 0, 1)[..., None]
    canvas.raster(255 * (1 - coverage) + mixed * coverage)
    canvas.macros(layout)
    canvas.keepouts(layout["keepouts"])
    canvas.outline()
    counts = np.bincount(groups, minlength=len(colours))
    entries = [(f"{unit} ({counts[number]:,})", UNIT_COLOURS[number]) for number, unit in enumerate(units)]
    entries.append((f"clock tree ({counts[clock]:,})", "#111111"))
    entries.append((f"no unit found ({counts[other]:,})", "#b0b0b0"))
    masters = [str(master) for master in layout["macro_master"]]
    for kind in sorted(set(masters)):
        name, fill, edge = MACRO_KINDS.get(kind, (kind, "#e6e6e6", "#555555"))
        entries.append((f"{name} ({masters.count(kind)})", fill, edge))
    entries.append(("PLL keep-out", "", "", "hatch"))
    canvas.legend(entries, 4)
    canvas.save(out)


def routed():
    layout = load_layout()
    boxes = layout["wire_box"]
    if len(boxes) == 0:
        fail("no routed wires in the layout")
    levels = list(layout["layer_levels"])
    names = [str(name) for name in layout["layer_names"]]
    canvas = Canvas(layout["die"], WIDTH - 2 * MARGIN, 76)
    canvas.title(f"nls_top routing by layer, {layout_name}")

    # each segment is sampled along its length every half pixel
    length = np.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]).astype(np.float64)
    samples = np.maximum(1, np.ceil(length * canvas.scale * 2)).astype(np.int64)
    owner = np.repeat(np.arange(len(boxes)), samples)
    step = np.arange(len(owner)) - np.repeat(np.cumsum(samples) - samples, samples)
    fraction = (step + 0.5) / samples[owner]
    x = boxes[owner, 0] + fraction * (boxes[owner, 2] - boxes[owner, 0])
    y = boxes[owner, 1] + fraction * (boxes[owner, 3] - boxes[owner, 1])
    row, column = canvas.pixels(x, y)
    layer = np.searchsorted(levels, layout["wire_layer"])[owner]
    density = np.zeros((len(levels), canvas.map_height, canvas.map_width))
    np.add.at(density, (layer, row, column), (length / samples)[owner])

    # each pixel takes the colour of the layer with the most wire in it
    colours = np.array([rgb(LAYER_COLOURS[number % len(LAYER_COLOURS)]) for number in range(len(levels))])
    total = density.sum(axis=0)
    top = colours[density.argmax(axis=0)]
    coverage = (1 - np.exp(-total * canvas.scale / 3.0))[..., None]
    background = np.full((canvas.map_height, canvas.map_width, 3), 255.0)
    for box, master in zip(layout["macro_box"], layout["macro_master"]):
        top_row, left = canvas.pixels(np.array([box[0]]), np.array([box[3]]))
        bottom_row, right = canvas.pixels(np.array([box[2]]), np.array([box[1]]))
        background[top_row[0]:bottom_row[0] + 1, left[0]:right[0] + 1] = \
            rgb(MACRO_KINDS.get(str(master), ("", "#e6e6e6"))[1])
    canvas.raster(background * (1 - coverage) + top * coverage)
    canvas.macros(layout, fill=False, labels=False)
    canvas.keepouts(layout["keepouts"], label=False)
    canvas.outline()
    share = density.reshape(len(levels), -1).sum(axis=1)
    entries = [(f"{name} ({share[number] / 1e3:,.0f} mm)", LAYER_COLOURS[number % len(LAYER_COLOURS)])
               for number, name in enumerate(names)]
    for kind in sorted({str(master) for master in layout["macro_master"]}):
        name, fill, edge = MACRO_KINDS.get(kind, (kind, "#e6e6e6", "#555555"))
        entries.append((name, fill, edge))
    entries.append(("PLL keep-out", "", "", "hatch"))
    canvas.legend(entries, 5)
    canvas.save(out)


def clock():
    layout = load_layout()
    domains = [str(name) for name in layout["domains"]]
    if domain not in domains:
        fail(f"no clock domain {domain} in the layout extract")
    number = domains.index(domain)
    colour = DOMAIN_COLOURS.get(domain, "#c0392b")
    wires = layout["wire_box"][layout["wire_domain"] == number]
    tree = layout["cell_box"][layout["cell_clock"] == number]
    sinks = layout["sink_xy"][layout["sink_domain"] == number]
    if len(wires) == 0:
        fail(f"no routed clock nets in domain {domain}")
    if len(sinks) == 0:
        fail(f"no clock pins in domain {domain}")

    # a domain that covers a small part of the die is shown enlarged, with the
    # die beside the legend for orientation
    die = layout["die"]
    points = np.concatenate([wires[:, :2], wires[:, 2:], sinks, layout["root_box"][number].reshape(2, 2)])
    low = points.min(axis=0) - 4
    high = points.max(axis=0) + 4
    small = np.prod(high - low) < 0.06 * (die[2] - die[0]) * (die[3] - die[1])
    window = die
    if small:
        centre = (low + high) / 2
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        height = max(high[1] - low[1], (high[0] - low[0]) / aspect)
        window = np.array([centre[0] - height * aspect / 2, centre[1] - height / 2,
                           centre[0] + height * aspect / 2, centre[1] + height / 2])

    canvas = Canvas(window, WIDTH - 2 * MARGIN, 112 if small else 58)
    title = f"{domain} clock tree, {layout_name}"
    if small:
        title += f", enlarged {(die[2] - die[0]) / (window[2] - window[0]):.1f} times"
    canvas.title(title)
    density = cell_density(canvas, layout, np.zeros(len(layout["cell_box"]), int), 1)[0]
    faint = np.clip(density / 0.55, 0, 1)[..., None] * 0.16
    canvas.raster(255 * (1 - faint) + rgb("#404040") * faint)
    canvas.painter.setClipRect(canvas.rect(window))
    canvas.macros(layout, fill=True, labels=False, alpha=90)
    canvas.keepouts(layout["keepouts"], label=False)
    canvas.outline("#777777", die)
    painter = canvas.painter
    levels = layout["wire_layer"][layout["wire_domain"] == number]
    root = layout["root_box"][number]
    label = str(layout["domain_roots"][number])

    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(qcolour(colour, 70)))
    for x, y in sinks:
        painter.drawEllipse(pya.QRectF(canvas.x(x) - 1.1, canvas.y(y) - 1.1, 2.2, 2.2))
    # upper layers carry the trunk, so they are drawn wider
    for box, level in sorted(zip(wires, levels), key=lambda item: item[1]):
        painter.setPen(pen(colour, 2.2) if level >= 5 else pen(colour, 1.4) if level == 4 else pen(colour, 1.0, 170))
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if box[2] - box[0] >= box[3] - box[1]:
            painter.drawLine(pya.QLineF(canvas.x(box[0]), canvas.y(y), canvas.x(box[2]), canvas.y(y)))
        else:
            painter.drawLine(pya.QLineF(canvas.x(x), canvas.y(box[1]), canvas.x(x), canvas.y(box[3])))
    painter.setPen(pen("#111111", 0.8))
    painter.setBrush(pya.QBrush(qcolour(colour)))
    for box in tree:
        x = canvas.x((box[0] + box[2]) / 2)
        y = canvas.y((box[1] + box[3]) / 2)
        painter.drawRect(pya.QRectF(x - 2.5, y - 2.5, 5, 5))
    painter.setClipping(False)
    x = canvas.x((root[0] + root[2]) / 2)
    y = canvas.y((root[1] + root[3]) / 2)
    painter.setPen(pen("#111111", 1.2))
    painter.setBrush(pya.QBrush(qcolour("#ffd400")))
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(x, y - 8), pya.QPointF(x + 8, y),
                                       pya.QPointF(x, y + 8), pya.QPointF(x - 8, y)]))
    anchor_x = min(max(x + 10, canvas.left + 4), canvas.left + canvas.map_width - 9 * len(label))
    anchor_y = min(max(y + 20, canvas.top + 14), canvas.top + canvas.map_height - 6)
    canvas.text(anchor_x, anchor_y, label, size=11, bold=True, backing="#ffffff")
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen("#777777", 1.0))
    painter.drawRect(canvas.rect(window))

    if small:
        locator = 150 / (die[2] - die[0])
        left = canvas.left + canvas.map_width - 150
        top = canvas.top + canvas.map_height + 12

        def place(box):
            return pya.QRectF(left + (box[0] - die[0]) * locator, top + (die[3] - box[3]) * locator,
                              (box[2] - box[0]) * locator, (box[3] - box[1]) * locator)

        painter.setPen(pen("#999999", 0.8))
        painter.setBrush(pya.QBrush(qcolour("#eeeeee")))
        for box in layout["macro_box"]:
            painter.drawRect(place(box))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.setPen(pen("#444444", 1.0))
        painter.drawRect(place(die))
        painter.setPen(pen("#d40000", 1.6))
        painter.drawRect(place(window))
        note = "shown area of the die"
        canvas.text(left - 8 - pya.QFontMetrics(font(10)).horizontalAdvance(note), top + 12, note, size=10,
                    colour="#d40000")

    entries = [(f"clock nets ({layout['domain_nets'][number]:,}), wider on M4 to M7", colour, None, "line"),
               (f"tree cells ({len(tree):,})", colour, "#111111"),
               (f"clock pins ({len(sinks):,})", colour, None, "dot"),
               (f"root: {label}", "#ffd400", "#111111")]
    canvas.legend(entries, 2, width=canvas.map_width - 170 if small else None)
    canvas.save(out)


def drop_map():
    if not os.path.isfile(voltages):
        fail(f"no voltage file {voltages}")
    sources.append(voltages)
    with open(voltages, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"no points in {voltages}")
    try:
        x = np.array([float(row["X location"]) for row in rows])
        y = np.array([float(row["Y location"]) for row in rows])
        volts = np.array([float(row["Voltage"]) for row in rows])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"unreadable point in {voltages}: {error}")
    ground = rail.upper() in ("VSS", "GND")
    drop = 1000 * (volts if ground else float(supply) - volts)
    layout = load_layout()

    canvas = Canvas(layout["die"], WIDTH - 2 * MARGIN - 96, 40, right=96)
    canvas.title(f"{rail} static drop, {run}")
    # the worst drop in each 3 x 3 pixel tile
    tile = 3
    row, column = canvas.pixels(x, y)
    rows_t = (canvas.map_height + tile - 1) // tile
    columns_t = (canvas.map_width + tile - 1) // tile
    worst_tile = np.full((rows_t, columns_t), -np.inf)
    np.maximum.at(worst_tile, (row // tile, column // tile), drop)
    grid = np.repeat(np.repeat(worst_tile, tile, axis=0), tile, axis=1)[:canvas.map_height, :canvas.map_width]
    # the analysis gives a macro one point, so the whole macro takes its colour
    for box in layout["macro_box"]:
        within = (x > box[0]) & (x < box[2]) & (y > box[1]) & (y < box[3])
        if within.any():
            top_row, left = canvas.pixels(np.array([box[0]]), np.array([box[3]]))
            bottom_row, right = canvas.pixels(np.array([box[2]]), np.array([box[1]]))
            grid[top_row[0]:bottom_row[0] + 1, left[0]:right[0] + 1] = drop[within].max()
    top = max(drop.max(), 1e-3)
    scale = nice_ceiling(top)
    steps = 20
    band_colours = stepped_colours(steps)
    band = np.clip((np.nan_to_num(grid, neginf=0) / scale * steps).astype(int), 0, steps - 1)
    colours = band_colours[band]
    colours[~np.isfinite(grid)] = rgb("#f2f2f2")
    canvas.raster(colours)
    canvas.macros(layout, fill=False, labels=False)
    canvas.keepouts(layout["keepouts"], label=False)
    canvas.outline()

    worst = int(np.argmax(drop))
    mark_worst(canvas, x[worst], y[worst], f"worst {drop[worst]:.2f} mV at ({x[worst]:.1f}, {y[worst]:.1f}) um")
    colour_bar(canvas, band_colours, scale, "mV", drop[worst])

    canvas.text(canvas.left, canvas.top + canvas.map_height + 22,
                f"{len(drop):,} {rail} points of cells and macros, mean drop {drop.mean():.2f} mV. "
                f"A macro is one point and takes its colour whole. Grey: no point.", size=11)
    canvas.save(out)


def stepped_colours(steps):
    """A stepped scale, so that a colour reads as one band of the value."""
    stops = np.array([rgb(colour) for colour in VIRIDIS])
    position = np.linspace(0, len(stops) - 1, steps)
    lower = np.floor(position).astype(int).clip(0, len(stops) - 2)
    return stops[lower] * (1 - (position - lower))[:, None] + stops[lower + 1] * (position - lower)[:, None]


def mark_worst(canvas, x, y, label):
    wx, wy = canvas.x(x), canvas.y(y)
    painter = canvas.painter
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen("#ffffff", 3.5))
    painter.drawEllipse(pya.QRectF(wx - 9, wy - 9, 18, 18))
    painter.setPen(pen("#d40000", 2.0))
    painter.drawEllipse(pya.QRectF(wx - 9, wy - 9, 18, 18))
    painter.drawLine(pya.QLineF(wx - 14, wy, wx - 4, wy))
    painter.drawLine(pya.QLineF(wx + 4, wy, wx + 14, wy))
    metrics = pya.QFontMetrics(font(11, True))
    label_x = wx + 16 if wx + 16 + metrics.horizontalAdvance(label) < canvas.left + canvas.map_width else \
        wx - 16 - metrics.horizontalAdvance(label)
    label_y = wy - 12 if wy - 12 > canvas.top + 14 else wy + 22
    canvas.text(label_x, label_y, label, size=11, colour="#a00000", bold=True, backing="#ffffff")


def colour_bar(canvas, band_colours, scale, unit, worst):
    painter = canvas.painter
    steps = len(band_colours)
    bar_left = canvas.left + canvas.map_width + 24
    bar_top = canvas.top + 10
    bar_height = canvas.map_height - 20
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    for step, colour in enumerate(band_colours):
        painter.setBrush(pya.QBrush(qcolour("#%02x%02x%02x" % tuple(int(round(c)) for c in colour))))
        painter.drawRect(pya.QRectF(bar_left, bar_top + (1 - (step + 1) / steps) * bar_height, 18, bar_height / steps))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen("#333333", 0.8))
    painter.drawRect(pya.QRectF(bar_left, bar_top, 18, bar_height))
    for value in tick_values(scale):
        tick_y = bar_top + (1 - value / scale) * bar_height
        painter.setPen(pen("#333333", 0.8))
        painter.drawLine(pya.QLineF(bar_left + 18, tick_y, bar_left + 23, tick_y))
        canvas.text(bar_left + 26, tick_y + 4, f"{value:g}", size=10)
    canvas.text(bar_left - 4, bar_top - 4, unit, size=11, bold=True)
    worst_y = bar_top + (1 - worst / scale) * bar_height
    painter.setPen(pen("#d40000", 2.0))
    painter.drawLine(pya.QLineF(bar_left - 5, worst_y, bar_left + 23, worst_y))


def congestion_map():
    if not os.path.isfile(demand):
        fail(f"no demand file {demand}")
    sources.append(demand)
    with open(demand, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"no gcells in {demand}")
    names = ["x1_um", "y1_um", "x2_um", "y2_um", "horizontal_demand", "horizontal_capacity",
             "vertical_demand", "vertical_capacity", "usage_pct"]
    try:
        table = np.array([[float(row[name]) for name in names] for row in rows])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"unreadable gcell in {demand}: {error}")
    boxes = table[:, :4]
    usage = table[:, 8]
    layout = load_layout()

    canvas = Canvas(layout["die"], WIDTH - 2 * MARGIN - 96, 40, right=96)
    canvas.title(f"nls_top routing congestion after global route, {layout_name}")
    # Each pixel takes the worst gcell that touches it, and each 3 x 3 pixel
    # tile its worst pixel. A gcell is about a pixel wide on the whole die, so
    # a lone hot gcell would otherwise be lost.
    top_row, left = canvas.pixels(boxes[:, 0], boxes[:, 3])
    bottom_row, right = canvas.pixels(boxes[:, 2] - 1e-6, boxes[:, 1] + 1e-6)
    grid = np.full((canvas.map_height, canvas.map_width), -np.inf)
    for row_offset in range(int((bottom_row - top_row).max()) + 1):
        for column_offset in range(int((right - left).max()) + 1):
            inside = (top_row + row_offset <= bottom_row) & (left + column_offset <= right)
            np.maximum.at(grid, (top_row[inside] + row_offset, left[inside] + column_offset), usage[inside])
    tile = 3
    rows_t = (canvas.map_height + tile - 1) // tile
    columns_t = (canvas.map_width + tile - 1) // tile
    padded = np.full((rows_t * tile, columns_t * tile), -np.inf)
    padded[:canvas.map_height, :canvas.map_width] = grid
    worst_tile = padded.reshape(rows_t, tile, columns_t, tile).max(axis=(1, 3))
    grid = np.repeat(np.repeat(worst_tile, tile, axis=0), tile, axis=1)[:canvas.map_height, :canvas.map_width]
    # bands of 5%, with 100% always on the scale
    scale = max(100, 10 * math.ceil(usage.max() / 10))
    band_colours = stepped_colours(int(scale / 5))
    band = np.clip((np.nan_to_num(grid, neginf=0) / 5).astype(int), 0, len(band_colours) - 1)
    colours = band_colours[band]
    colours[~np.isfinite(grid)] = rgb("#f2f2f2")
    canvas.raster(colours)
    canvas.macros(layout, fill=False, labels=False)
    canvas.keepouts(layout["keepouts"], label=False)
    canvas.outline()

    worst = int(np.argmax(usage))
    horizontal = table[worst, 4] / max(table[worst, 5], 1) >= table[worst, 6] / max(table[worst, 7], 1)
    nets, tracks = table[worst, 4:6] if horizontal else table[worst, 6:8]
    x = (boxes[worst, 0] + boxes[worst, 2]) / 2
    y = (boxes[worst, 1] + boxes[worst, 3]) / 2
    mark_worst(canvas, x, y, f"worst {usage[worst]:.0f}% at ({x:.1f}, {y:.1f}) um, "
                             f"{nets:.0f} {'horizontal' if horizontal else 'vertical'} nets on {tracks:.0f} tracks")
    colour_bar(canvas, band_colours, scale, "%", usage[worst])

    canvas.text(canvas.left, canvas.top + canvas.map_height + 22,
                f"Nets per gcell over tracks per gcell, from the global route guides, the larger of the two "
                f"directions. {len(usage):,} gcells, mean {usage.mean():.1f}%.", size=11)
    canvas.save(out)


def nice_ceiling(value):
    power = 10 ** math.floor(math.log10(value))
    for factor in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if factor * power >= value:
            return factor * power
    return 10 * power


def tick_values(scale):
    power = 10 ** math.floor(math.log10(scale))
    for step in (power / 5, power / 4, power / 2, power, 2 * power):
        if scale / step <= 8:
            return [step * index for index in range(int(scale / step + 1e-9) + 1)]
    return [0, scale]


try:
    picture
except NameError:
    picture = "unknown"
    fail("no picture given (-rd picture=placement|routed|clock|drop|congestion)")
layout_file = globals().get("layout_file", "")
layout_name = globals().get("layout_name", "")
sources = []
out = globals().get("out", "")
if not out:
    fail("no output file given (-rd out=FILE)")
if picture == "placement":
    placement()
elif picture == "routed":
    routed()
elif picture == "clock":
    domain = globals().get("domain", "")
    clock()
elif picture == "drop":
    voltages = globals().get("voltages", "")
    rail = globals().get("rail", "VDD")
    supply = globals().get("supply", "0")
    run = globals().get("run", "")
    drop_map()
elif picture == "congestion":
    demand = globals().get("demand", "")
    congestion_map()
else:
    fail(f"unknown picture {picture}")
