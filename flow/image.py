"""Placement picture"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Colour and layer for each kind, drawn in this order
kinds = {
    "die": (0, 0x202020, False),
    "tap": (1, 0xd0d0d0, True),
    "cell": (2, 0x7fa7d0, True),
    "flop": (3, 0xe0a030, True),
    "gate": (4, 0xc02020, True),
    "macro": (5, 0x508050, True),
    "pin": (6, 0xc000c0, True),
}

# Put each box on its kind's layer, in database units
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        left, bottom, right, top_edge = (int(value) for value in corners)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(left, bottom), db.Point(right, bottom),
                                                     db.Point(right, top_edge), db.Point(left, top_edge),
                                                     db.Point(left, bottom)], 400))
        else:
            top.shapes(layers[kind]).insert(db.Box(left, bottom, right, top_edge))

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for kind, (number, colour, filled) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1040)
print(f"image: wrote {image_file}")
