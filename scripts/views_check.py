import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# PIN PLAN
# The die is fixed at the RTL freeze, and every pin centre lies 0.042 um
# inside its edge.
DIE = (223.992, 114.480)
INSET = 0.042
PIN_SIZE = {"M4": (0.084, 0.024), "M5": (0.024, 0.084)}
TOLERANCE = 0.001
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


def expand(order):
    """Port names of a plan row's order, NAME[A:B] standing for bits A to B."""
    names = []
    for item in order.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names.extend(f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step))
        else:
            names.append(item)
    return names


def read_plan(path):
    """Planned pins by name: edge, layer and centre (um)."""
    width, height = DIE
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("group,"):
                continue
            fields = line.split(",")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 6")
            group, edge, layer, first, pitch, order = fields
            if edge not in ("west", "east", "south", "north") or layer not in PIN_SIZE:
                raise ValueError(f"{path}:{number}: edge {edge} or layer {layer} unknown")
            for index, name in enumerate(expand(order)):
                along = float(first) + index * float(pitch)
                centre = {"west": (INSET, along), "east": (width - INSET, along),
                          "south": (along, INSET), "north": (along, height - INSET)}[edge]
                if name in plan:
                    raise ValueError(f"{path}:{number}: {name} planned twice")
                plan[name] = {"group": group, "edge": edge, "layer": layer, "centre": centre}
    if not plan:
        raise ValueError(f"{path}: no pin planned")
    return plan


def read_lef(path):
    """The first macro of a LEF: name, class, origin, size, pins and obstructions."""
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    macro = {"pins": {}, "obstructions": {}}
    position = 0

    def take(count=1):
        nonlocal position
        words = tokens[position:position + count]
        position += count
        return words

    while position < len(tokens) and tokens[position] != "MACRO":
        position += 1
    if position == len(tokens):
        raise ValueError(f"{path}: no MACRO")
    macro["name"] = take(2)[1]
    while position < len(tokens):
        word = take()[0]
        if word == "CLASS":
            macro["class"] = take()[0]
        elif word == "FOREIGN":
            macro["foreign"] = take(3)
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[position]), float(tokens[position + 1]))
            take(2)
        elif word == "SIZE":
            width, _, height = take(3)
            macro["size"] = (float(width), float(height))
        elif word == "PIN":
            name = take()[0]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            while True:
                word = take()[0]
                if word == "END" and tokens[position] == name:
                    take()
                    break
                if word == "DIRECTION":
                    pin["direction"] = take()[0]
                elif word == "USE":
                    pin["use"] = take()[0]
                elif word == "LAYER":
                    layer = take()[0]
                elif word == "RECT":
                    pin["shapes"].append((layer, tuple(float(value) for value in take(4))))
                elif word == "POLYGON":
                    raise ValueError(f"{path}: pin {name} has a polygon, which this reader does not take")
            macro["pins"][name] = pin
        elif word == "OBS":
            layer = None
            while True:
                word = take()[0]
                if word == "END":
                    break
                if word == "LAYER":
                    layer = take()[0]
                elif word == "RECT":
                    macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in take(4)))
        elif word == "END" and tokens[position] == macro["name"]:
            break
    return macro


def kit_layers(tech_path, properties_path):
    """Layer numbers by name from the kit's LEF/DEF layer map, and every layer the kit draws."""
    by_name = {}
    tree = ElementTree.parse(tech_path)
    for element in tree.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", element.text or ""):
            by_name[name] = (int(layer), int(datatype))
    known = set(by_name.values())
    for element in ElementTree.parse(properties_path).iter("source"):
        match = re.match(r"(\d+)/(\d+)", element.text or "")
        if match:
            known.add((int(match.group(1)), int(match.group(2))))
    return by_name, known


def covered(region, box, dbu):
    """Whether a region covers a LEF box (um) completely."""
    rest = db.Region(db.DBox(*box).to_itype(dbu)) - region
    return rest.is_empty()


def check_lef(macro, plan):
    width, height = macro["size"]
    if macro.get("class") != "BLOCK":
        fail(f"macro class {macro.get('class')}, not BLOCK")
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0):
        fail(f"macro origin {macro['origin']}, not 0 0")

    # PIN PLAN
    if (abs(width - DIE[0]) > TOLERANCE) or (abs(height - DIE[1]) > TOLERANCE):
        fail(f"macro SIZE {width} BY {height}, not the fixed die {DIE[0]} BY {DIE[1]}")
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name in sorted(set(plan) - set(signals)):
        misplaced.append(f"pin {name} of the plan is no pin of the LEF")
    for name, pin in sorted(signals.items()):
        if name not in plan:
            misplaced.append(f"pin {name} has no place in the plan")
            continue
        planned = plan[name]
        size = PIN_SIZE[planned["layer"]]
        if len(pin["shapes"]) != 1:
            misplaced.append(f"pin {name} has {len(pin['shapes'])} shapes, not 1")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if layer != planned["layer"] or abs(centre[0] - planned["centre"][0]) > TOLERANCE or \
           abs(centre[1] - planned["centre"][1]) > TOLERANCE or \
           abs(x1 - x0 - size[0]) > TOLERANCE or abs(y1 - y0 - size[1]) > TOLERANCE:
            misplaced.append(f"pin {name} on {layer} centred at ({centre[0]:.3f}, {centre[1]:.3f}), {x1 - x0:.3f} x {y1 - y0:.3f} um, "
                             f"planned on {planned['layer']} at ({planned['centre'][0]:.3f}, {planned['centre'][1]:.3f})")
    for text in misplaced[:20]:
        fail(text)
    if len(misplaced) > 20:
        fail(f"{len(misplaced) - 20} more pins off the plan, {len(misplaced)} in all")
    if not misplaced:
        counts = {}
        for planned in plan.values():
            counts[planned["edge"]] = counts.get(planned["edge"], 0) + 1
        summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "north", "south"))
        passed(f"{len(plan)} signal pins at their planned places and layers: {summary}")

    # OBSTRUCTIONS
    outline = (0.0, 0.0, width, height)
    dbu = 0.001
    open_layers = []
    for layer in OBSTRUCTED:
        region = db.Region()
        for box in macro["obstructions"].get(layer, []):
            region.insert(db.DBox(*box).to_itype(dbu))
        if not covered(region, outline, dbu):
            open_layers.append(layer)
            fail(f"obstructions on {layer} do not cover the outline")
    if not open_layers:
        passed(f"obstructions cover the outline on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}")
    others = sorted(set(macro["obstructions"]) - set(OBSTRUCTED))
    print(f"note obstructions also on {', '.join(others) if others else 'no other layer'}")

    # SUPPLY PINS
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    if uses != ["GROUND", "POWER"]:
        fail(f"supply pins {sorted(supplies)} with uses {uses}, not one POWER and one GROUND")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            fail(f"supply pin {name} on {layers}, not {SUPPLY_LAYER} alone")
        else:
            passed(f"supply pin {name} ({pin['use'].lower()}): {len(pin['shapes'])} straps on {SUPPLY_LAYER}")


def check_gds(macro, gds_path, by_name, known):
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        fail(f"top cells {[cell.name for cell in tops]}, not {macro['name']} alone")
        if not tops:
            return
    top = layout.cell(macro["name"]) or tops[0]
    if top.name == macro["name"]:
        passed(f"top cell {top.name}")

    # OUTLINE
    width, height = macro["size"]
    box = top.dbbox()
    expected = db.DBox(0, 0, width, height)
    if abs(box.left - expected.left) > dbu or abs(box.bottom - expected.bottom) > dbu or \
       abs(box.right - expected.right) > dbu or abs(box.top - expected.top) > dbu:
        fail(f"bounding box {box}, LEF SIZE {width} BY {height}")
    else:
        passed(f"bounding box {box.width():.3f} x {box.height():.3f} um equals the LEF SIZE")

    # LAYERS
    names = {number: name for name, number in by_name.items()}
    drawn = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.begin_shapes_rec(index).at_end():
            continue
        drawn[(info.layer, info.datatype)] = index
    unknown = sorted(number for number in drawn if number not in known)
    for layer, datatype in unknown:
        shapes = top.begin_shapes_rec(drawn[(layer, datatype)])
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        fail(f"layer {layer}/{datatype} ({count} shapes) is no layer of the kit")
    metals_drawn = {names[number] for number in drawn if number in names and re.fullmatch(r"M\d+", names[number])}
    metals_lef = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    metals_lef |= {layer for layer in macro["obstructions"] if re.fullmatch(r"M\d+", layer)}
    metals_lef = {layer for layer in metals_lef if re.fullmatch(r"M\d+", layer)}
    if metals_drawn != metals_lef:
        fail(f"metals drawn {sorted(metals_drawn)}, metals in the LEF {sorted(metals_lef)}")
    else:
        passed(f"metals drawn equal the LEF's: {', '.join(sorted(metals_lef, key=lambda name: int(name[1:])))}")
    if not unknown:
        passed(f"all {len(drawn)} layers drawn are layers of the kit")

    # PIN NAMES AND SHAPES
    # Labels and pin shapes are read from the top cell only, since the cells
    # below carry their own.
    labels = {}
    for name, number in by_name.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(*number)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name[:-len(".LABEL")], db.DPoint(shape.dtext.x, shape.dtext.y)))
    pins = set(macro["pins"])
    for name in sorted(pins - set(labels)):
        fail(f"LEF pin {name} has no label in the GDS")
    for name in sorted(set(labels) - pins):
        fail(f"GDS label {name} is no pin of the LEF")
    misplaced = 0
    uncovered = 0
    for name in sorted(pins & set(labels)):
        pin = macro["pins"][name]
        for layer, position in labels[name]:
            inside = [shape for shape_layer, shape in pin["shapes"] if shape_layer == layer and
                      shape[0] <= position.x <= shape[2] and shape[1] <= position.y <= shape[3]]
            if not inside:
                misplaced += 1
                if misplaced <= 10:
                    fail(f"label {name} on {layer} at ({position.x:.3f}, {position.y:.3f}) lies on no LEF shape of the pin")
        for layer, shape in pin["shapes"]:
            number = by_name.get(f"{layer}.PIN")
            index = layout.find_layer(*number) if number else None
            region = db.Region(top.shapes(index)) if index is not None else db.Region()
            if not covered(region, shape, dbu):
                uncovered += 1
                if uncovered <= 10:
                    fail(f"LEF shape of {name} on {layer} {shape} has no pin shape under it in the GDS")
    if misplaced > 10 or uncovered > 10:
        fail(f"{misplaced} misplaced labels and {uncovered} uncovered pin shapes in all")
    if pins == set(labels) and not misplaced and not uncovered:
        passed(f"{len(pins)} labels equal the LEF pins, each on its LEF shape, every LEF pin shape drawn as a pin")

    # CELLS WITHOUT LAYOUT
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    if empty:
        count = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).bbox().empty())
        print(f"note {count} instances of cells without layout: {', '.join(empty)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--pin-plan", required=True, help="flow/pin_plan.csv")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef)
        by_name, known = kit_layers(arguments.tech, arguments.properties)
        plan = read_plan(arguments.pin_plan)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        print("VIEWS LAYOUT FAIL")
        return 1
    if "size" not in macro:
        fail("the LEF macro has no SIZE")
    else:
        print(f"LEF macro {macro['name']}, SIZE {macro['size'][0]} BY {macro['size'][1]}, {len(macro['pins'])} pins")
        check_lef(macro, plan)
        check_gds(macro, arguments.gds, by_name, known)
    print(f"VIEWS LAYOUT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
