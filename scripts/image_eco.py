# The HOLD ECO's region of the final GDS, with the new cells outlined.
# klayout -z -nc -rx -r scripts/image_eco.py -rd gds=... -rd cells=... -rd lyp=... -rd out=...
import sys

import pya

MARGIN_UM = 4.0
MARK_LAYER = (1000, 0)


def fail(message):
    print(f"FAIL  HOLD ECO picture: {message}")
    sys.exit(1)


boxes = []
try:
    with open(cells) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed line '{line.strip()}' in {cells}")
            if fields[0].startswith("HOLD_FILLER_"):
                continue
            boxes.append(pya.DBox(*map(float, fields[2:])))
except OSError as error:
    fail(str(error))
if not boxes:
    fail(f"no new cell in {cells}")

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(lyp)
layout = view.cellview(0).layout()
top = layout.top_cell()
if top is None:
    fail(f"no top cell in {gds}")

mark = layout.layer(*MARK_LAYER)
for box in boxes:
    top.shapes(mark).insert(box)
view.add_missing_layers()
# metal layers of the kit's GDS numbering drawn as outlines, the rest hidden
METALS = {20: 0x3b6fb6, 30: 0x2aa198, 40: 0x7fb800, 50: 0xf0a30a, 60: 0xa4508b, 70: 0x555555}
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    if layer.source_layer == MARK_LAYER[0] and layer.source_datatype == MARK_LAYER[1]:
        layer.fill_color = 0xe01010
        layer.frame_color = 0xe01010
        layer.dither_pattern = 0
        layer.width = 2
        layer.visible = True
    elif layer.source_layer in METALS and layer.source_datatype == 0:
        layer.fill_color = METALS[layer.source_layer]
        layer.frame_color = METALS[layer.source_layer]
        layer.dither_pattern = 1
        layer.width = 1
        layer.visible = True
    else:
        layer.visible = False
    view.set_layer_properties(properties, layer)
    properties.next()

region = boxes[0]
for box in boxes[1:]:
    region = region + box
region = region.enlarged(MARGIN_UM, MARGIN_UM)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(region)
width = 1400
height = max(200, int(width * region.height() / region.width()))
view.save_image(out, width, height)
print(f"HOLD ECO picture: {len(boxes)} cells in {region.width():.1f} x {region.height():.1f} um, {out}")
