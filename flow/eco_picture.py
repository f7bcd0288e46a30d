# Picture of an ECO level's routed layout with its new cells marked: M1 to M7 and the macro
# outlines as in flow/layout_picture.py, and each added cell's outline on a marker layer. Run with
# KLayout's Python module.

import json
import sys

import klayout.db as db
import klayout.lay as lay

gds, boxes_path, picture = sys.argv[1:4]
shown = {(2, 0), (19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
marker = (1000, 0)

view = lay.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
layer = layout.layer(*marker)
with open(boxes_path) as source:
    cells = json.load(source)
# The new cells are a few microns wide, so each is drawn with a margin to stay visible at full size.
for x_min, y_min, x_max, y_max in cells["boxes"]:
    top.shapes(layer).insert(db.DBox(x_min - 0.6, y_min - 0.6, x_max + 0.6, y_max + 0.6))
view.add_missing_layers()
view.max_hier()

properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    source = (node.source_layer, node.source_datatype)
    node.visible = source in shown or source == marker
    if source == marker:
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
    properties.next()
view.zoom_fit()
view.save_image(picture, 960, 800)
print(f"[picture] {picture} written from {gds} with {len(cells['boxes'])} new cells marked")
