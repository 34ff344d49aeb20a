import pya

# The routed layout from the GDS, with the platform's layer colors. Only the
# routing layers M2 to M9 are shown, so the picture shows wires and straps.
SHOWN = {20, 30, 40, 50, 60, 70, 80, 90}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(properties)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source
    layer = int(source.split("/")[0]) if source[0].isdigit() else -1
    datatype = int(source.split("/")[1].split("@")[0]) if layer >= 0 else -1
    node.visible = layer in SHOWN and datatype == 0
    iterator.next()
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(2, 2))
view.save_image(image, 1600, int(1600 * (box.height() + 4) / (box.width() + 4)))
