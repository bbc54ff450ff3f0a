import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# cells in grey, macros in orange, M5 straps in green, M6 straps in red, pins in black
styles = {
    "cell": (1, 0x9aa0b4, 0),
    "macro": (2, 0xd89a3c, 0),
    "M5": (3, 0x2f9e44, 0),
    "M6": (4, 0xc92a2a, 0),
    "pin": (5, 0x000000, 0),
    "die": (6, 0x000000, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for kind, (number, colour, pattern) in styles.items()}
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, numbers)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
colours = {number: (colour, pattern) for number, colour, pattern in styles.values()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour, pattern = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1100)
print("wrote", image)
