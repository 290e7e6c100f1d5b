#!/usr/bin/env python3
# ==================================================================
# check_pins.py    LEF, GDS and documented pins of the block
# ==================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

EDGES = ("west", "east", "north", "south")
EDGE_DIRECTION = {"west": "HORIZONTAL", "east": "HORIZONTAL",
                  "north": "VERTICAL", "south": "VERTICAL"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"PINS FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------

def documented_ports(path):
    """Bits of every port in the interface's port table, with direction"""
    ports = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out|inout)\s+(\d+)\s", line)
        if not match:
            continue
        name, direction, width = match.group(1), match.group(2), int(match.group(3))
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        for bit in bits:
            ports[bit] = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}[direction]
    if not ports:
        fail(f"{path} has no port table")
    return ports


def documented_edges(path):
    """Rows of the specification's edge assignment: edge, patterns, pin count"""
    text = read_text(path)
    match = re.search(r"^\d+\.\d+ Edge assignment\n=+\n(.*?)(?=^\d+\.\d+ )", text, re.S | re.M)
    if not match:
        fail(f"{path} has no section 'Edge assignment'")
    rows = []
    for line in match.group(1).splitlines():
        start = re.match(r"^(West|East|North|South)\s", line)
        patterns = re.findall(r"``([^`]+)``", line)
        if start:
            count = re.search(r"``,?\s+(\d+)\s", line)
            rows.append({"edge": start.group(1).lower(), "patterns": patterns,
                         "pins": int(count.group(1)) if count else None})
        elif patterns and rows and line.startswith(" "):
            rows[-1]["patterns"].extend(patterns)
    if not rows:
        fail(f"the edge assignment of {path} has no rows")
    return rows


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def routing_directions(path):
    """Preferred direction of each routing layer, from the bottom up"""
    directions = {}
    layer = None
    routing = False
    for line in read_text(path).splitlines():
        start = re.match(r"^LAYER\s+(\S+)\s*$", line)
        words = line.split()
        if start:
            layer, routing = start.group(1), False
        elif layer and re.match(rf"^END\s+{re.escape(layer)}\s*$", line):
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words and words[0] == "DIRECTION":
            directions[layer] = words[1]
    return directions


def read_lef(path):
    """Size, pins and obstructions of the one macro in an abstract"""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    if macro["size"] is None:
        fail(f"{path} has no macro SIZE")
    return macro


def edge_of(box, width, height, slack=0.001):
    left, bottom, right, top = box
    touching = [edge for edge, touches in (("west", left <= slack), ("east", right >= width - slack),
                                          ("north", top >= height - slack), ("south", bottom <= slack))
                if touches]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

def gds_layers(technology):
    text = read_text(technology)
    pins, labels = {}, {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if purpose == "PIN" else labels)[(int(layer), int(datatype))] = name
    outline = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not pins or not labels or not outline:
        fail(f"{technology} has no pin, label or outline layers")
    return pins, labels, (int(outline.group(1)), int(outline.group(2)))


def read_gds(path, technology):
    pin_layers, label_layers, outline_layer = gds_layers(technology)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell("vcq")
    if top is None:
        fail(f"{path} has no cell vcq")
    unit = layout.dbu

    shapes = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == outline_layer:
            for shape in top.shapes(index).each():
                outline = shape.bbox()
        if key in pin_layers:
            shapes.setdefault(pin_layers[key], []).extend(
                shape.bbox() for shape in top.shapes(index).each() if not shape.is_text())

    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in label_layers:
            continue
        layer = label_layers[key]
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            point = shape.text_pos
            boxes = [box for box in shapes.get(layer, []) if box.contains(point)]
            if not boxes:
                pins.setdefault(shape.text_string, []).append((layer, None))
                continue
            box = boxes[0]
            pins.setdefault(shape.text_string, []).append(
                (layer, (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)))
    if outline is None:
        fail(f"{path} has no outline shape in cell vcq")
    size = ((outline.right - outline.left) * unit, (outline.top - outline.bottom) * unit)
    return size, pins, {layer: len(boxes) for layer, boxes in shapes.items()}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()

    platform = dict(re.findall(r"^set platform\((\w+)\) \{(.*)\}$", read_text(arguments.platform), re.M))
    for name in ("TECH_LEF", "KLAYOUT_TECH_FILE", "MAX_ROUTING_LAYER"):
        if not platform.get(name):
            fail(f"{arguments.platform} gives no {name}")

    directions = routing_directions(platform["TECH_LEF"])
    layers = list(directions)
    if platform["MAX_ROUTING_LAYER"] not in layers:
        fail(f"{platform['MAX_ROUTING_LAYER']} is no routing layer of {platform['TECH_LEF']}")
    signal_layers = layers[:layers.index(platform["MAX_ROUTING_LAYER"]) + 1]
    supply_layer = arguments.supply_layer
    if supply_layer not in layers:
        fail(f"{supply_layer} is no routing layer of {platform['TECH_LEF']}")

    ports = documented_ports(arguments.interface)
    rows = documented_edges(arguments.specification)
    lef = read_lef(arguments.lef)
    gds_size, gds_pins, gds_counts = read_gds(arguments.gds, platform["KLAYOUT_TECH_FILE"])
    width, height = lef["size"]
    errors = []

    # Edges of the specification, and its pin counts
    edge_of_port = {}
    for row in rows:
        matched = [port for port in ports
                   if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), pattern) for pattern in row["patterns"])]
        if row["pins"] is not None and len(matched) != row["pins"]:
            errors.append(f"specification: {row['edge']} {', '.join(row['patterns'])} "
                          f"counts {row['pins']} pins, the interface has {len(matched)}")
        for port in matched:
            if edge_of_port.get(port, row["edge"]) != row["edge"]:
                errors.append(f"specification: {port} is on the {edge_of_port[port]} and the {row['edge']} edge")
            edge_of_port[port] = row["edge"]
    for port in ports:
        if port not in edge_of_port:
            errors.append(f"specification: {port} has no edge")

    # Outline
    if abs(gds_size[0] - width) > 0.001 or abs(gds_size[1] - height) > 0.001:
        errors.append(f"outline: LEF {width:.3f} x {height:.3f} um, GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")

    # Signal pins
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    gds_signals = {name for name in gds_pins if name not in SUPPLIES}
    for name in sorted(set(ports) - lef_signals):
        errors.append(f"{name}: documented, not in the LEF")
    for name in sorted(lef_signals - set(ports)):
        errors.append(f"{name}: in the LEF, not documented")
    for name in sorted(set(ports) - gds_signals):
        errors.append(f"{name}: documented, not labelled in the GDS")
    for name in sorted(gds_signals - set(ports)):
        errors.append(f"{name}: labelled in the GDS, not documented")

    counts = {edge: 0 for edge in EDGES}
    for name in sorted(set(ports) & lef_signals):
        pin = lef["pins"][name]
        expected = edge_of_port.get(name)
        if pin["direction"] != ports[name]:
            errors.append(f"{name}: LEF direction {pin['direction']}, documented {ports[name]}")
        if len(pin["shapes"]) != 1:
            errors.append(f"{name}: {len(pin['shapes'])} LEF shapes, one expected")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge in counts:
            counts[edge] += 1
        if edge != expected:
            errors.append(f"{name}: LEF pin on the {edge} edge, specified on the {expected}")
        if layer not in signal_layers:
            errors.append(f"{name}: LEF pin on {layer}, signals are on {signal_layers[0]} to {signal_layers[-1]}")
        elif expected in EDGE_DIRECTION and directions[layer] != EDGE_DIRECTION[expected]:
            errors.append(f"{name}: LEF pin on {layer} ({directions[layer].lower()}) at the {expected} edge")

        labels = gds_pins.get(name, [])
        if len(labels) != 1 or labels[0][1] is None:
            if name in gds_pins:
                errors.append(f"{name}: {len(labels)} GDS labels, or a label outside its pin shape")
            continue
        gds_layer, gds_box = labels[0]
        if gds_layer != layer:
            errors.append(f"{name}: LEF pin on {layer}, GDS pin on {gds_layer}")
        if max(abs(a - b) for a, b in zip(box, gds_box)) > 0.001:
            errors.append(f"{name}: LEF pin at {box}, GDS pin at {tuple(round(v, 3) for v in gds_box)}")

    # Supply pins on the top layer only, and in the GDS there
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            errors.append(f"{name}: no {use.lower()} pin in the LEF")
            continue
        pin_layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin_layers != [supply_layer]:
            errors.append(f"{name}: LEF supply pin on {', '.join(pin_layers) or 'no layer'}, {supply_layer} expected")
        if not any(layer == supply_layer for layer, _ in gds_pins.get(name, [])):
            errors.append(f"{name}: no {supply_layer} pin labelled in the GDS")
    if not gds_counts.get(supply_layer):
        errors.append(f"GDS: no pin shapes on {supply_layer}")

    # Obstructions over the outline on every signal layer, none on the
    # supply pin layer
    for layer in signal_layers:
        boxes = lef["obstructions"].get(layer, [])
        if not any(box[0] <= 0.0 and box[1] <= 0.0 and box[2] >= width and box[3] >= height for box in boxes):
            errors.append(f"obstruction: {layer} is not obstructed over the whole outline")
    if supply_layer in lef["obstructions"]:
        errors.append(f"obstruction: {supply_layer} carries the supply pins and is obstructed")
    for layer in lef["obstructions"]:
        if layer not in directions:
            errors.append(f"obstruction: {layer} is no routing layer")

    print(f"PINS outline {width:.3f} x {height:.3f} um, {len(ports)} documented pins, "
          f"{len(lef_signals)} in the LEF, {len(gds_signals)} labelled in the GDS")
    print("PINS " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))
    print(f"PINS obstructions on {', '.join(sorted(lef['obstructions'], key=layers.index))}, "
          f"supply pins on {supply_layer}")
    if errors:
        for error in errors[:30]:
            print(f"PINS {error}")
        fail(f"{len(errors)} disagreements between the LEF, the GDS and the documents")
    print("PINS PASS")


if __name__ == "__main__":
    main()
