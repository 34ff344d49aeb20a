import pya

COLORS = {
    "macro": 0x808080,
    "u_regs": 0xe6194b,
    "u_frame": 0xf58231,
    "u_linebuf": 0xffe119,
    "u_window": 0x3cb44b,
    "u_detector": 0x4363d8,
    "u_chroma": 0x42d4f4,
    "u_confidence": 0x911eb4,
    "u_replace": 0xf032e6,
    "u_blend": 0xbfef45,
    "u_delay": 0xfabed4,
    "u_output": 0x9a6324,
    "other": 0x505050,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fcs")
layers = {}
regions = []
die = None
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
            continue
        if kind == "region":
            regions.append(box)
            continue
        if kind not in COLORS:
            kind = "other"
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(die)
fences = layout.layer(101, 0, "regions")
for box in regions:
    top.shapes(fences).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, layer in list(layers.items()) + [("outline", outline), ("regions", fences)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    if kind in ("outline", "regions"):
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2 if kind == "outline" else 1
    else:
        node.fill_color = COLORS[kind]
        node.frame_color = COLORS[kind]
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.enlarged(2, 2))
view.save_image(image, 1600, int(1600 * (die.height() + 4) / (die.width() + 4)))
