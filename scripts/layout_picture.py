"""Picture of a streamed layout: layout_picture.py GDS OUT.png [WIDTH] [TOP_METAL]"""
import sys

import klayout.lay as lay

gds, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
top_metal = int(sys.argv[4]) if len(sys.argv) > 4 else 9

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()

# M3 and up: the rails and the cell outlines and fill hide the wires. A
# dense M8 and M9 mesh hides the rest, so the picture can stop below it.
metals = {10 * layer for layer in range(3, top_metal + 1)}
shown = view.begin_layers()
while not shown.at_end():
    props = shown.current()
    props.visible = props.source_layer in metals and props.source_datatype == 0
    view.set_layer_properties(shown, props)
    shown.next()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
