import os

import pya

stem = os.environ["PICTURE_STEM"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# The level's own cells are drawn strong and a hardened block's inside pale,
# so that the top's strip and channels stand out against its slices. Power,
# routing and taps are left out, since at this size they hide the floorplan.
styles = {
    "block_cell": (0xd4d4d4, 0xd4d4d4, 0),
    "block_macro": (0x7a9ad8, 0x4a6aa8, 0),
    "cell": (0xd9822b, 0xd9822b, 0),
    "macro": (0x2f5fb3, 0x143770, 0),
    "outline": (0x202020, 0x202020, 1),
    "die": (0x000000, 0x000000, 1),
    "pin": (0xd01010, 0xd01010, 0),
    "label": (0x202020, 0x202020, 0),
}
frame_width = {"outline": 2, "die": 2, "macro": 1, "block_macro": 1}
# pins are drawn at least this many pixels wide and deep
pin_pixels = 3


def read_shapes(path, prefix=""):
    design = None
    shapes = []
    instances = []
    for line in open(path):
        kind, *fields = line.split()
        if kind == "design":
            design = fields[0]
        elif kind == "instance":
            master, orient, x, y, name = fields
            instances.append((master, orient, int(x), int(y), name))
        elif prefix + kind in styles:
            shapes.append((prefix + kind, pya.Box(*map(int, fields))))
    return design, shapes, instances


orients = {
    "R0": pya.Trans.R0, "R90": pya.Trans.R90, "R180": pya.Trans.R180, "R270": pya.Trans.R270,
    "MX": pya.Trans.M0, "MY": pya.Trans.M90, "MXR90": pya.Trans.M45, "MYR90": pya.Trans.M135,
}

layout = pya.Layout()
layout.dbu = 0.001
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
top = layout.create_cell("picture")
design, shapes, instances = read_shapes(stem + ".shapes")
die = [box for kind, box in shapes if kind == "die"][0]
dbu_per_pixel = die.width() / width
for kind, box in shapes:
    if kind == "pin":
        grow = pin_pixels * dbu_per_pixel
        box = box.enlarged(int(max(0, grow - box.width()) / 2), int(max(0, grow - box.height()) / 2))
    top.shapes(layers[kind]).insert(box)

block_path = os.environ.get("PICTURE_BLOCK_SHAPES")
if block_path:
    block_design, block_shapes, _ = read_shapes(block_path, "block_")
    block = layout.create_cell(block_design)
    for kind, box in block_shapes:
        block.shapes(layers[kind]).insert(box)
    for master, orient, x, y, name in instances:
        if master == block_design:
            transform = pya.Trans(orients[orient], x, y)
            top.insert(pya.CellInstArray(block.cell_index(), transform))
            middle = block.bbox().transformed(transform).center()
            label = pya.Text(name, pya.Trans(middle.x, middle.y))
            label.halign = pya.Text.HAlignCenter
            label.valign = pya.Text.VAlignCenter
            top.shapes(layers["label"]).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (color, frame, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = frame_width.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() / width * 2))
view.save_image(stem + ".png", width, height)
