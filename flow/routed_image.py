import pya

# The routed layout from the GDS: signal layers M2 to M7 in solid colors, upper
# layers over lower ones, with the cells' own shapes and the supply straps
# above M7 left out.
COLORS = {20: 0x9ecae1, 30: 0x3182bd, 40: 0xa1d99b, 50: 0x31a354, 60: 0xfdae6b, 70: 0xe6550d}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.active_cellview().layout()
view.clear_layers()
for number, color in COLORS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = f"235/0@{index + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.set_config("cell-box-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(2, 2))
view.save_image(image, 1600, int(1600 * (box.height() + 4) / (box.width() + 4)))
