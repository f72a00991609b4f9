#!/usr/bin/env python3
"""Reads a level's LEF abstract, Liberty models and GDS back and compares them with its routed netlist."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

NOFILL_DATATYPE = 23
SHOWN = 12


class Views:
    def __init__(self, level):
        self.level = level
        self.faults = []

    def fault(self, message):
        self.faults.append(message)

    def differ(self, what, names):
        names = sorted(names)
        if names:
            more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
            self.fault(f"{what}: {', '.join(names[:SHOWN])}{more}")


def nanometres(value):
    return round(float(value) * 1000)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# routed netlist

def netlist_ports(path, level):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_views: no module {level} in {path}")
    listed = {name.strip() for name in module[1].split(",")}
    ports, buses, declared = {}, set(), set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for found in re.finditer(pattern, module[2], re.M):
        direction, msb, lsb, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if msb is not None:
                buses.add(name)
            for bit in bits(name, msb, lsb):
                ports[bit] = direction
    if listed != declared:
        sys.exit(f"check_views: ports of {level} in {path} listed but not declared: {sorted(listed ^ declared)}")
    return ports, buses


# technology LEF and layer map

def tech_layers(path):
    layers = []
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\S+)\s*;", Path(path).read_text(), re.M):
        if kind in ("ROUTING", "CUT"):
            layers.append(name)
    if not layers:
        sys.exit(f"check_views: no routing or cut layer in {path}")
    return layers


def gds_layers(path):
    pins, labels = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes.split("/")[0]] = (int(number), int(datatype))
        elif set(purposes.split(",")) == {"PIN", "LEFPIN"}:
            pins[name] = (int(number), int(datatype))
    if not pins or set(pins) != set(labels):
        sys.exit(f"check_views: pin and label layers of {path} do not pair up")
    return pins, labels


# LEF abstract

def lef_macro(path, level):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = text.split()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def geometry(shapes, owner):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                numbers = words[2:] if words[0] == "MASK" else words
                shapes.append((layer, tuple(nanometres(value) for value in numbers)))
            elif word != "WIDTH":
                sys.exit(f"check_views: {owner} in {path} has a {word} shape, which the check does not read")

    while position < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1] == level):
        position += 1
    if position >= len(tokens):
        sys.exit(f"check_views: no macro {level} in {path}")
    position += 2

    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    while True:
        word = take()
        if word == "END":
            if take() != level:
                sys.exit(f"check_views: macro {level} in {path} does not end with its name")
            break
        if word == "PIN":
            name = take()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        sys.exit(f"check_views: pin {name} in {path} does not end with its name")
                    break
                if word == "PORT":
                    geometry(pin["shapes"], f"pin {name}")
                    continue
                words = statement()
                if word == "DIRECTION":
                    pin["direction"] = words[0].lower()
                elif word == "USE":
                    pin["use"] = words[0]
            macro["pins"][name] = pin
        elif word == "OBS":
            geometry(macro["obstructions"], "OBS")
        else:
            words = statement()
            if word == "SIZE":
                macro["size"] = (nanometres(words[0]), nanometres(words[2]))
            elif word == "ORIGIN":
                macro["origin"] = (nanometres(words[0]), nanometres(words[1]))
    if macro["size"] is None:
        sys.exit(f"check_views: macro {level} in {path} has no SIZE")
    return macro


# Liberty

def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                sys.exit(f"check_views: unbalanced brace in {path}")
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 3 >= len(tokens) or tokens[position + 3] != ";":
                sys.exit(f"check_views: unread attribute {token} in {path}")
            stack[-1]["attributes"].setdefault(token, []).append(tokens[position + 2].strip('"'))
            position += 4
        elif following == "(":
            close = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            elif after == ";":
                position = close + 2
            else:
                sys.exit(f"check_views: unread statement {token} in {path}")
        else:
            sys.exit(f"check_views: unread token {token} in {path}")
    if len(stack) != 1:
        sys.exit(f"check_views: {path} ends inside a group")
    return root


def liberty_cell(path, level):
    libraries = [group for group in liberty_tree(path)["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        sys.exit(f"check_views: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[level]]:
        sys.exit(f"check_views: {path} holds cells {[cell['args'] for cell in cells]}, not {level} alone")
    types = {group["args"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}

    pins, arcs, supplies = {}, [], set()

    def related(group, owner):
        for kind in ("related_pin", "related_bus_pins"):
            for value in group["attributes"].get(kind, []):
                for name in value.split():
                    arcs.append((owner, group["kind"], name, group["attributes"].get("timing_type", [None])[0]))
        for child in group["groups"]:
            related(child, owner)

    cell = cells[0]
    for group in cell["groups"]:
        if group["kind"] == "pg_pin":
            supplies.add(group["args"][0])
        elif group["kind"] == "pin":
            for name in group["args"]:
                pins[name] = group["attributes"].get("direction", [None])[0]
            related(group, group["args"][0])
        elif group["kind"] == "bus":
            bus = group["args"][0]
            direction = group["attributes"].get("direction", [None])[0]
            members = [child for child in group["groups"] if child["kind"] == "pin"]
            if members:
                for member in members:
                    for name in member["args"]:
                        ranged = re.fullmatch(r"(\S+?)\[(\d+):(\d+)\]", name)
                        names = bits(*ranged.groups()) if ranged else [name]
                        for bit in names:
                            pins[bit] = member["attributes"].get("direction", [direction])[0]
                    related(member, member["args"][0])
            else:
                width = types.get(group["attributes"].get("bus_type", [""])[0])
                if not width:
                    sys.exit(f"check_views: bus {bus} in {path} has no type")
                for bit in bits(bus, width["bit_from"][0], width["bit_to"][0]):
                    pins[bit] = direction
            for child in group["groups"]:
                if child["kind"] != "pin":
                    related(child, bus)
    return pins, arcs, supplies


# GDS

def gds_cell(path, level, pin_layers, label_layers):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        sys.exit(f"check_views: no cell {level} in {path}")
    scale = round(layout.dbu * 1000 * 1000)

    def box(item):
        return (item.left * scale // 1000, item.bottom * scale // 1000, item.right * scale // 1000, item.top * scale // 1000)

    shapes, labels, odd = {}, {}, []
    for name, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                shapes.setdefault(name, []).append(box(shape.bbox()))
            elif not shape.is_text():
                odd.append(f"{name} {shape}")
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(name, []).append((shape.text.string, point.x * scale // 1000, point.y * scale // 1000))

    nofill = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == NOFILL_DATATYPE:
            found = sorted(box(shape.bbox()) for shape in cell.shapes(index).each())
            if found:
                nofill[info.layer] = found
    return box(cell.bbox()), shapes, labels, odd, nofill


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="one Liberty model a corner")
    parser.add_argument("--shift-lib", action="append", default=[],
                        help="one Liberty model a corner in scan shift, whose scan ports are timed to the test clock")
    parser.add_argument("--test-clock", default="test_clk")
    parser.add_argument("--scan-ports", default="scan_in,scan_out", help="the chains' input and output buses")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--map", required=True, help="layer map that streamed the GDS")
    parser.add_argument("--keepout", action="store_true", help="the level carries a keep-out on every layer")
    args = parser.parse_args()

    views = Views(args.level)
    ports, buses = netlist_ports(args.netlist, args.level)
    macro = lef_macro(args.lef, args.level)
    pin_layers, label_layers = gds_layers(args.map)

    # LEF pins against the netlist's ports
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    views.differ("ports without a LEF pin", set(ports) - set(signal))
    views.differ("LEF pins that are no port", set(signal) - set(ports))
    views.differ("LEF pins of another direction than the port",
                 {f"{name} ({pin['direction']}, port {ports[name]})" for name, pin in signal.items()
                  if name in ports and pin["direction"] != ports[name]})
    views.differ("LEF pins without a shape", {name for name, pin in macro["pins"].items() if not pin["shapes"]})
    if not supply:
        views.fault("the LEF has no supply pin")

    # Liberty pins and arcs against the netlist's ports, every corner
    arcs_counted = []
    scan_in, scan_out = args.scan_ports.split(",")
    for path in args.lib + args.shift_lib:
        corner = Path(path).name
        pins, arcs, supplies = liberty_cell(path, args.level)
        views.differ(f"{corner}: ports without a Liberty pin", set(ports) - set(pins))
        views.differ(f"{corner}: Liberty pins that are no port", set(pins) - set(ports))
        views.differ(f"{corner}: Liberty pins of another direction than the port",
                     {f"{name} ({direction}, port {ports[name]})" for name, direction in pins.items()
                      if name in ports and direction != ports[name]})
        views.differ(f"{corner}: arcs whose related pin is no port",
                     {f"{owner} {kind} from {name}" for owner, kind, name, _ in arcs
                      if name not in ports and name not in buses})
        views.differ(f"{corner}: supply pins that differ from the LEF's", set(supplies) ^ supply)
        timing = sum(1 for _, kind, _, _ in arcs if kind == "timing")
        if not timing:
            views.fault(f"{corner}: no timing arc")
        if path in args.shift_lib:
            # each chain's input has a setup and a hold check on the test clock, each output a
            # clock-to-output arc from it
            test = {(owner, timing_type) for owner, kind, name, timing_type in arcs
                    if kind == "timing" and name == args.test_clock}
            chain_ins = [bit for bit in ports if bit.split("[")[0] == scan_in]
            chain_outs = [bit for bit in ports if bit.split("[")[0] == scan_out]
            if not chain_ins or not chain_outs:
                views.fault(f"{corner}: the netlist has no ports {scan_in} and {scan_out}")
            for kind in ("setup_rising", "hold_rising"):
                views.differ(f"{corner}: scan inputs without a {kind} check on {args.test_clock}",
                             {bit for bit in chain_ins if (bit, kind) not in test})
            views.differ(f"{corner}: scan outputs without a clock-to-output arc from {args.test_clock}",
                         {bit for bit in chain_outs if (bit, "rising_edge") not in test})
        arcs_counted.append(f"{corner} {len(pins)} pins {timing} arcs")

    # LEF size and pin shapes against the GDS
    bbox, shapes, labels, odd, nofill = gds_cell(args.gds, args.level, pin_layers, label_layers)
    origin_x, origin_y = macro["origin"]
    width, height = macro["size"]
    expected = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    if bbox != expected:
        views.fault(f"GDS cell bounds {bbox} differ from the LEF's SIZE {expected} (nm)")
    views.differ("GDS pin shapes that are no rectangle", odd)

    unmatched, unlabelled, strays = set(), set(), set()
    used = set()
    for name, pin in macro["pins"].items():
        labelled = False
        for layer, rect in pin["shapes"]:
            if layer not in pin_layers:
                unmatched.add(f"{name} on {layer}")
                continue
            if rect not in shapes.get(layer, []):
                unmatched.add(f"{name} {layer} {rect}")
                continue
            used.add((layer, rect))
            if any(text == name and inside((x, y), rect) for text, x, y in labels.get(layer, [])):
                labelled = True
            elif name in signal:
                unlabelled.add(f"{name} {layer} {rect}")
        if name in supply and not labelled:
            unlabelled.add(name)
    for layer, rects in shapes.items():
        strays.update(f"{layer} {rect}" for rect in rects if (layer, rect) not in used)
    views.differ("LEF pin rectangles without an equal GDS pin shape", unmatched)
    views.differ("LEF pin rectangles without their label in the GDS", unlabelled)
    views.differ("GDS pin shapes without an equal LEF pin rectangle", strays)
    views.differ("GDS labels that name no LEF pin",
                 {f"{text} on {layer}" for layer, found in labels.items() for text, _, _ in found
                  if text not in macro["pins"]})

    # keep-out: the GDS's fill-blocking marks against the LEF's obstructions
    layers = tech_layers(args.tech_lef)
    keepouts = set()
    if nofill:
        keepouts = set(next(iter(nofill.values())))
        metals = {number for number, _ in pin_layers.values()}
        views.differ("metal layers without the fill-blocking mark", {str(number) for number in metals - set(nofill)})
        views.differ("fill-blocking layers that mark other areas",
                     {str(number) for number, found in nofill.items() if set(found) != keepouts})
        obstructed = set(macro["obstructions"])
        views.differ("keep-out rectangles missing from the LEF's OBS",
                     {f"{layer} {rect}" for layer in layers for rect in keepouts if (layer, rect) not in obstructed})
    elif args.keepout:
        views.fault("the GDS carries no fill-blocking mark, though the level has a keep-out")

    supplies_seen = " ".join(sorted(supply))
    print(f"check_views: {args.level}: netlist {len(ports)} port bits, LEF {len(signal)} signal pins and {supplies_seen}, "
          f"{sum(len(pin['shapes']) for pin in macro['pins'].values())} pin rectangles, "
          f"SIZE {width / 1000:g} x {height / 1000:g} um")
    print(f"check_views: {args.level}: GDS bounds {tuple(value / 1000 for value in bbox)}, "
          f"{sum(len(rects) for rects in shapes.values())} pin shapes, "
          f"{sum(len(found) for found in labels.values())} labels")
    for line in arcs_counted:
        print(f"check_views: {args.level}: {line}")
    if keepouts:
        for rect in sorted(keepouts):
            print(f"check_views: {args.level}: keep-out {tuple(value / 1000 for value in rect)} marked nofill on "
                  f"{len(nofill)} GDS layers, compared with the LEF's OBS on {len(layers)} layers")
    for fault in views.faults:
        print(f"check_views: {args.level}: {fault}")
    print(f"check_views: {args.level} {'FAIL' if views.faults else 'PASS'}")
    return 1 if views.faults else 0


if __name__ == "__main__":
    sys.exit(main())
