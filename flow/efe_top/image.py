import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# drawn in this order: cells grey, partitions orange, M7 straps as blue outlines, trunk buffers and
# wires black; the M9 straps and pads are left out, since they cover the partitions
styles = {
    "die": (1, 0x000000, 1),
    "macro": (2, 0xd89a3c, 0),
    "M7": (3, 0x4c6ef5, 1),
    "cell": (4, 0x9aa0b4, 0),
    "route": (6, 0x000000, 0),
    "trunk": (7, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for kind, (number, colour, pattern) in styles.items()}
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        if kind not in layers:
            continue
        box = db.Box(*map(int, numbers))
        # trunk wires are a few tens of nm wide: drawn 2 um wide to be seen
        if kind == "route":
            box = box.enlarged(1000, 1000)
        top.shapes(layers[kind]).insert(box)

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
view.save_image(image, 2000, 850)
print("wrote", image)
