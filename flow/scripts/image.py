"""Layout picture from the boxes that write_picture_boxes gives: image.py BOXES OUT.png"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, output = sys.argv[1], sys.argv[2]

# unit colours; macros, pins and the outline come after them
palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1,
           0xff9da7, 0x9c755f, 0x17becf, 0x86bcb6, 0xd37295, 0x8cd17d, 0x1f3b73,
           0xbcbd22, 0x7f3c8d, 0x11a579, 0xe68310, 0x3969ac, 0xa5aa99]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_of(kind):
    if kind not in layers:
        number = len(layers) + 1
        layers[kind] = (layout.layer(number, 0, kind), number)
    return layers[kind][0]


with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        # clock and repair buffers carry no unit
        if kind not in ("die", "macro", "pin") and not kind.startswith("u_"):
            kind = "logic"
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layer_of("die")).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                                                          db.DPoint(x1, y1), db.DPoint(x0, y1),
                                                          db.DPoint(x0, y0)], 0.2))
        else:
            top.shapes(layer_of(kind)).insert(shape)

# legend beside the die, one line a unit
die = top.dbbox(layer_of("die"))
units = sorted(kind for kind in layers if kind not in ("die", "macro", "pin", "logic"))
step = die.height() / 40
for line, kind in enumerate(["logic"] * ("logic" in layers) + units):
    position = db.DPoint(die.right + step, die.top - (line + 1) * step)
    top.shapes(layer_of(kind)).insert(db.DText(kind.replace("\\", ""), db.DTrans(position)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (index, number) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    if kind == "macro":
        colour, pattern = 0x505050, 5
    elif kind == "pin":
        colour, pattern = 0xd00000, 0
    elif kind == "die":
        colour, pattern = 0x000000, 0
    elif kind == "logic":
        colour, pattern = 0xc8c8c8, 0
    else:
        colour, pattern = palette[units.index(kind) % len(palette)], 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("default-text-size", str(step * 0.6))
view.max_hier()
view.zoom_fit()
view.save_image(output, 1300, 1200)
print("units:", ", ".join(f"{kind} #{palette[units.index(kind) % len(palette)]:06x}" for kind in units))
