"""Picture of a streamed layout: layout_picture.py GDS OUT.png [WIDTH]"""
import sys

import klayout.lay as lay

gds, output = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props("/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()

# M3 and up: the rails and the cell outlines and fill hide the wires
metals = {30, 40, 50, 60, 70, 80, 90}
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
