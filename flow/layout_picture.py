# Picture of the routed layout for the README: M1 to M7 and the macro outlines, without the M8 and
# M9 supply mesh, which would cover everything. Run with KLayout's Python module.

import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
shown = {(2, 0), (19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    properties.next()
view.zoom_fit()
view.save_image(picture, 960, 800)
print(f"[picture] {picture} written from {gds}")
