# klayout -b -r scripts/clock_tree_picture.py -rd shapes=SHAPES -rd image=PNG
import pya

colours = {
    "die": 0x808080, "macro": 0x4060a0, "leaf": 0x40a040,
    "tap": 0xe0c000, "branch": 0x00c0e0, "trunk": 0xe000e0, "root": 0xff4040,
    "wire_tap": 0xe0c000, "wire_branch": 0x00c0e0, "wire_trunk": 0xe000e0, "wire_root": 0xff4040,
}
order = ["die", "macro", "leaf", "wire_tap", "wire_branch", "wire_trunk", "wire_root", "tap", "branch", "trunk", "root"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
for line in open(shapes):
    kind, *values = line.split()
    x1, y1, x2, y2 = map(int, values)
    if kind.startswith("wire_"):
        width = 6000 if kind in ("wire_root", "wire_trunk") else 2500
        path = pya.Path([pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2)], width)
        top.shapes(layers[kind]).insert(path)
    elif kind == "die":
        top.shapes(layers[kind]).insert(pya.Path([pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2),
                                                  pya.Point(x1, y2), pya.Point(x1, y1)], 4000))
    else:
        grow = {"leaf": 2000, "tap": 5000, "branch": 8000, "trunk": 10000, "root": 10000}.get(kind, 0)
        top.shapes(layers[kind]).insert(pya.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("tree")
for kind in order:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (order.index(kind) + 1, index + 1)
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind in ("macro", "die") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 640)
