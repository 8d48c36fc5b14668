"""Draws the placement of tsu as a PNG from the boxes that layout_boxes.tcl writes.

Flops keep their unit's name after flat synthesis, so they take the unit's colour; other cells are grey.

Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd width=1200]
"""
import pya

boxes_path = globals().get("boxes")
png_path = globals().get("png")
width = int(globals().get("width", "1200"))
if not boxes_path or not png_path:
    raise SystemExit("layout_picture.py: give -rd boxes=FILE -rd png=FILE")

# COLOURS BY UNIT
colours = {
    "macro": 0x7f7f7f,
    "lane0": 0x1f77b4,
    "lane1": 0xff7f0e,
    "lane2": 0x2ca02c,
    "lane3": 0xd62728,
    "lane4": 0x8c564b,
    "distributor": 0x9467bd,
    "egress": 0xe377c2,
    "axi_master": 0x17becf,
    "regs": 0xbcbd22,
    "other": 0xd9d9d9,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsu")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}
outline = layout.layer(100, 0)

count = 0
with open(boxes_path) as boxes:
    for line in boxes:
        group, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(outline).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                  pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
            continue
        top.shapes(layers[group]).insert(box)
        count += 1
if count == 0:
    raise SystemExit(f"layout_picture.py: no instance in {boxes_path}")

# RENDER
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "tsu"
view.clear_layers()
for name, colour in [*colours.items(), ("outline", 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{100 if name == 'outline' else list(colours).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name != "macro" else 5
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"layout_picture.py: {count} instances drawn into {png_path}, {width}x{height}")
