import os
import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x808080, False),
    "core": (0x404040, False),
    "cell": (0x5a6e7f, True),
    "tap": (0x303030, True),
    "array": (0xe8a33d, True),
    "tree": (0xd9534f, True),
    "ghost": (0x5cb85c, True),
    "cand": (0x4a90d9, True),
    "distance": (0x9b59b6, True),
    "subtract": (0xf0e442, True),
    "clock_gate": (0xffffff, True),
    "strap": (0xb0b0b0, False),
    "pin": (0xffffff, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tile")
layers = {}
for index, kind in enumerate(STYLE):
    layers[kind] = layout.layer(index + 1, 0)

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, kind in enumerate(STYLE):
    color, filled = STYLE[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "800")), int(os.environ.get("IMAGE_HEIGHT", "1150")))
