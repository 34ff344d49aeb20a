# Generates runs/fcs_floorplan.png, the floorplan picture of the README, from
# the final DEF: make floorplan-picture.
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLORS
UNITS = {
    "u_regs": ("register block", 0xe6194b),
    "u_frame": ("frame control", 0xf58231),
    "u_linebuf": ("line buffer", 0xe8c000),
    "u_window": ("window", 0x3cb44b),
    "detector": ("detectors", 0x4363d8),
    "u_chroma": ("chroma measure", 0x42d4f4),
    "u_confidence": ("confidence", 0x911eb4),
    "u_replace": ("replacement", 0xf032e6),
    "u_blend": ("blend", 0x808000),
    "u_delay": ("delay line", 0xfabed4),
    "u_output": ("output", 0x9a6324),
    "clock": ("clock tree", 0x303030),
    "other": ("other", 0xc8c8c8),
}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
WIDTH_PIXELS = 900


def read_lefs(paths):
    """Size, class and output pins of every macro in the cell LEFs."""
    sizes = {}
    blocks = set()
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, blocks, outputs


def read_def(path):
    """Die, regions, placed components and net connections of a DEF."""
    scale = 1000.0
    die = None
    regions = []
    components = {}
    nets = []
    section = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.DBox(*numbers[:4])
                elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS" and words[0] == "-":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                for index in range(0, len(numbers) - 3, 4):
                    regions.append((words[1], db.DBox(*numbers[index:index + 4])))
            elif section == "COMPONENTS" and words[0] == "-":
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    components[words[1].replace("\\", "")] = (words[2], float(words[at + 1]) / scale,
                                                                float(words[at + 2]) / scale, words[at + 4])
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "open": True}
                    nets.append(net)
                if net is None:
                    continue
                if net["open"]:
                    head = line.split("+", 1)
                    net["pins"].extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(head[0]))
                    if len(head) > 1:
                        net["open"] = False
                if "USE CLOCK" in line:
                    net["clock"] = True
                if line.rstrip().endswith(";"):
                    net = None
    return die, regions, components, nets


def unit_of(name):
    """The top-level unit of a named instance, or None for a cell the flow made."""
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    if head.startswith("gen_direction"):
        return "detector"
    return head if head in UNITS else None


def attribute(components, nets, outputs):
    """Units of every cell: by name, then through the nets for the cells the flow made."""
    units = {name: unit_of(name) for name in components}
    drives = defaultdict(list)
    driven_by = defaultdict(list)
    for net in nets:
        drivers = [inst for inst, pin in net["pins"]
                   if inst in components and pin in outputs.get(components[inst][0], ())]
        sinks = [inst for inst, pin in net["pins"] if inst in components and inst not in drivers]
        if net["clock"]:
            for inst in drivers + sinks:
                if units[inst] is None:
                    units[inst] = "clock"
        for driver in drivers:
            drives[driver].extend(sinks)
            for sink in sinks:
                driven_by[sink].append(driver)

    # Cells the flow made take the unit that most of their loads belong to,
    # and failing that, the unit of most of their drivers.
    for neighbours in (drives, driven_by):
        changed = True
        while changed:
            changed = False
            for name, unit in list(units.items()):
                if unit is not None:
                    continue
                votes = Counter(units[other] for other in neighbours.get(name, ())
                                if units[other] not in (None, "clock", "other"))
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed = True
    return {name: unit or "other" for name, unit in units.items()}


def text(string, x, y, horizontal, vertical):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = horizontal
    label.valign = vertical
    return label


def draw(die, regions, components, sizes, blocks, units, image):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    for number, key in enumerate(UNITS, start=1):
        layers[key] = layout.layer(number, 0)
    macro_layer = layout.layer(50, 0)
    fence_layer = layout.layer(51, 0)
    outline_layer = layout.layer(52, 0)
    text_layer = layout.layer(53, 0)

    # CELLS AND MACROS
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        if master.startswith(PHYSICAL) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            continue
        top.shapes(layers[units[name]]).insert(box)
        counts[units[name]] += 1
    top.shapes(outline_layer).insert(die)
    for name, box in regions:
        top.shapes(fence_layer).insert(box)

    # LEGEND
    # Rows of units under the die, then the macros and fences in a row of
    # their own, each entry a swatch and its name.
    columns = 5
    step = die.width() / columns

    def swatch(layer, name, row, column):
        x = die.left + column * step
        y = die.bottom - 7.0 - row * 6.0
        top.shapes(layer).insert(db.DBox(x, y, x + 4.0, y + 3.0))
        top.shapes(text_layer).insert(text(name, x + 5.0, y + 1.5, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))

    shown = [key for key in UNITS if counts[key]]
    for index, key in enumerate(shown):
        swatch(layers[key], UNITS[key][0], *divmod(index, columns))
    rows = (len(shown) + columns - 1) // columns
    names = ", ".join(name.replace("slice_", "") for name, _ in regions)
    swatch(macro_layer, "SRAM macro", rows, 0)
    swatch(fence_layer, f"bit-slice fences, west to east: {names}", rows, 1)
    rows += 1
    extent = db.DBox(die.left - 2.0, die.bottom - 7.0 - (rows - 1) * 6.0 - 3.0, die.right + 2.0, die.top + 6.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[key], UNITS[key][1], 0, 1) for key in UNITS]
    styles += [(macro_layer, 0x9a9a9a, 0, 1), (fence_layer, 0x000000, 1, 2), (outline_layer, 0x000000, 1, 2),
               (text_layer, 0x000000, 1, 1)]
    for layer, color, dither, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(WIDTH_PIXELS * extent.height() / extent.width())
    # A resolution below 1 scales the text up, to about 14 pixels at 0.7.
    view.save_image_with_options(image, WIDTH_PIXELS, height, 0, 1, 0.7, extent, False)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    arguments = parser.parse_args()
    sizes, blocks, outputs = read_lefs(arguments.lef)
    die, regions, components, nets = read_def(arguments.def_file)
    if die is None or not components:
        raise SystemExit(f"{arguments.def_file}: no die area or no placed components")
    units = attribute(components, nets, outputs)
    counts = draw(die, regions, components, sizes, blocks, units, arguments.image)
    print(f"{arguments.image}: " + ", ".join(f"{UNITS[key][0]} {counts[key]}" for key in UNITS if counts[key]))


if __name__ == "__main__":
    main()
