import pya

# Routed wire density of the signal layers, per tile, from the GDS. Each tile
# shows the fuller of its horizontal (M2, M4, M6) and vertical (M3, M5, M7)
# layer groups, as the share of the tile that their metal covers, over the
# layers' usable share at minimum width and pitch.
LAYERS = {"M2": (20, 0.039), "M3": (30, 0.036), "M4": (40, 0.048),
          "M5": (50, 0.048), "M6": (60, 0.064), "M7": (70, 0.064)}
GROUPS = {"horizontal": ("M2", "M4", "M6"), "vertical": ("M3", "M5", "M7")}
WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
TILE = 2.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()
columns = int(box.width() / TILE) + 1
rows = int(box.height() / TILE) + 1

# Metal covered per tile, from the top cell's own shapes: the cells' metal is
# not routing. Each shape's box is shared out over the tiles that it covers.
covered = {}
for name, (number, pitch) in LAYERS.items():
    index = layout.find_layer(number, 0)
    if index is None:
        raise RuntimeError(f"no {name} layer in {gds}")
    cells = [[0.0] * columns for _ in range(rows)]
    for shape in top.shapes(index).each():
        bound = shape.dbbox()
        first_column = max(int((bound.left - box.left) / TILE), 0)
        last_column = min(int((bound.right - box.left) / TILE), columns - 1)
        first_row = max(int((bound.bottom - box.bottom) / TILE), 0)
        last_row = min(int((bound.top - box.bottom) / TILE), rows - 1)
        for row in range(first_row, last_row + 1):
            low = box.bottom + row * TILE
            height = min(bound.top, low + TILE) - max(bound.bottom, low)
            if height <= 0:
                continue
            for column in range(first_column, last_column + 1):
                left = box.left + column * TILE
                width = min(bound.right, left + TILE) - max(bound.left, left)
                if width > 0:
                    cells[row][column] += width * height
    covered[name] = cells

share = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        for names in GROUPS.values():
            used = sum(covered[name][row][column] / (TILE * TILE * WIDTH[name] / LAYERS[name][1])
                       for name in names) / len(names)
            share[row][column] = max(share[row][column], used)

# PICTURE
picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("density")
bands = [(0.0, 0xffffff), (0.2, 0xc6dbef), (0.4, 0x6baed6), (0.6, 0xfdae6b), (0.8, 0xe6550d), (0.9, 0xa50f15)]
layers = [picture.layer(i + 1, 0) for i in range(len(bands))]
for row in range(rows):
    for column in range(columns):
        level = 0
        for i, (low, color) in enumerate(bands):
            if share[row][column] >= low:
                level = i
        x = box.left + column * TILE
        y = box.bottom + row * TILE
        cell.shapes(layers[level]).insert(pya.DBox(x, y, x + TILE, y + TILE))
outline = picture.layer(100, 0)
cell.shapes(outline).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for layer, (low, color) in zip(layers, bands):
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"100/0@{index + 1}"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(box.enlarged(2, 2))
view.save_image(image, 1600, int(1600 * (box.height() + 4) / (box.width() + 4)))

with open(summary, "w") as handle:
    values = sorted(value for line in share for value in line)
    handle.write(f"tiles {len(values)} of {TILE} um, routed density: median {values[len(values) // 2]:.2f}, "
                 f"90th percentile {values[int(0.9 * len(values))]:.2f}, max {values[-1]:.2f}\n")
