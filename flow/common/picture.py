import os

import pya

stem = os.environ["PICTURE_STEM"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = {
    "die": (0x000000, 1),
    "core": (0x909090, 1),
    "M6": (0xf0d8b0, 0),
    "M5": (0xb0c8f0, 0),
    "cell": (0x707070, 0),
    "tap": (0x30a030, 0),
    "macro": (0x3060c0, 0),
    "pin": (0xe02020, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
for line in open(stem + ".shapes"):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = top.dbbox()
width = 800
height = max(200, int(width * box.height() / box.width()))
view.save_image(stem + ".png", width, height)
