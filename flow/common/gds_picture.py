import os

import pya

width = int(os.environ.get("PICTURE_WIDTH", "900"))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.max_hier()

# routing layers only, since the M1 rails and the cell interiors are too fine
# to read at this size
styles = {
    20: 0xd0a060,
    30: 0x40a040,
    40: 0x3070d0,
    50: 0xc03090,
    60: 0x806040,
}
view.clear_layers()
for layer, color in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.environ["PICTURE_PNG"], width, height)
