# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# colours by kind: die, logic, flops, macros, pins
styles = {
    "die": (0x000000, 1),
    "cell": (0x5b8fd6, 0),
    "flop": (0x2e9e5b, 0),
    "macro": (0x9a9a9a, 0),
    "pin": (0xd63c2e, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
pin_grow = 1000
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(pin_grow, pin_grow)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                     db.Point(box.right, box.bottom), box.p1], 300))
        else:
            top.shapes(layers[kind]).insert(box)

# draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for kind, (colour, pattern) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("cell-box-visible", "false")
view.max_hier()
outline = top.bbox()
height = max(1, round(width * outline.height() / outline.width()))
view.save_image_with_options(picture, width, height, 0, 0, 0, outline.to_dtype(layout.dbu), False)
print(f"flow: wrote {picture}")
