import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# placement density from white (empty) to dark blue (full), macros in orange, M6 straps as a light red
# hatch, M5 straps in green, pins in black
shades = ["#f8f9fb", "#e3e8f3", "#cdd6ec", "#b4c2e3", "#9aaed9", "#7f98cc", "#6482bf", "#4a6bb0", "#33569e", "#1f428a"]
styles = {f"density{level}": (10 + level, int(shade[1:], 16), 0) for level, shade in enumerate(shades)}
styles.update({
    "M6": (4, 0xe03131, 9),
    "M5": (3, 0x2b8a3e, 0),
    "macro": (2, 0xe8a33d, 0),
    "pin": (5, 0x000000, 0),
    "die": (6, 0x000000, 1),
})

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
