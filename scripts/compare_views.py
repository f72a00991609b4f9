#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import hashlib
import itertools
import math
import re
import sys
import textwrap
import time
from decimal import Decimal, InvalidOperation
from pathlib import Path

TIME_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
SHOWN = 8
# relative changes are taken only where the old value is at least 10 ps, because
# constraint tables cross zero and a change of a few ps there reads as thousands of percent
RELATIVE_FLOOR = 0.01


class Unreadable(Exception):
    pass


def canonical(word):
    try:
        number = Decimal(word)
    except InvalidOperation:
        return word
    if not number.is_finite():
        return word
    return "0" if number == 0 else format(number.normalize(), "f")


def identical(first, second):
    digests = [hashlib.sha256(path.read_bytes()).hexdigest() for path in (first, second)]
    return digests[0] == digests[1]


def listing(items, shown=SHOWN):
    items = list(items)
    more = f" and {len(items) - shown} more" if len(items) > shown else ""
    return ", ".join(str(item) for item in items[:shown]) + more


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def multiset_difference(first, second):
    remaining = list(second)
    missing = []
    for item in first:
        if item in remaining:
            remaining.remove(item)
        else:
            missing.append(item)
    return missing, remaining


class Result:
    def __init__(self, title):
        self.title = title
        self.summary = ""
        self.failures = []
        self.notes = []
        self.details = []
        self.pins = 0
        self.arcs = 0
        self.moved = []
        self.at_load = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


# a release laid out again in another outline: the outline, pin places, supply shapes and
# obstructions may move and are listed, while ports, pin shapes, edges and order must stay
RELAYOUT = {"on": False, "moves": {}, "outlines": {}, "causes": {}, "pin_causes": []}
# a load at which every output's tables are also read, so that two releases whose output
# drivers differ are compared where the chip loads them and not at the ends of their indices
LOAD = {"pF": None}
LOAD_AXIS = "total_output_net_capacitance"
# pin places are compared to 0.5 nm, half the database unit
TOLERANCE = Decimal("0.0005")


def decimal_pairs(words):
    try:
        values = [Decimal(word) for word in words]
    except InvalidOperation:
        return None
    if len(values) % 2:
        return None
    return list(zip(values[0::2], values[1::2]))


def shifted_words(words, dx, dy):
    pairs = decimal_pairs(words)
    return tuple(canonical(str(value)) for x, y in pairs for value in (x + dx, y + dy))


def lef_translation(old, new):
    """The one shift (dx, dy) that takes every shape of old onto new, or None."""
    if len(old) != len(new) or not old:
        return None
    first = old[0]
    start = decimal_pairs(first[2])
    if start is None:
        return None
    for layer, keyword, words in new:
        if (layer, keyword) != first[:2] or decimal_pairs(words) is None or len(words) != len(first[2]):
            continue
        dx, dy = (a - b for a, b in zip(decimal_pairs(words)[0], start[0]))
        moved = [(shape[0], shape[1], shifted_words(shape[2], dx, dy)) for shape in old]
        if all(decimal_pairs(shape[2]) is not None for shape in old) and sorted(moved) == sorted(new):
            return dx, dy
    return None


def edge_of(point, outline):
    """The die edge nearest a pin's place, and the pin's position along it."""
    (x0, y0), (x1, y1) = ((Decimal(x), Decimal(y)) for x, y in outline)
    x, y = (Decimal(value) for value in point)
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    edge = min(distances, key=distances.get)
    return edge, (y if edge in ("west", "east") else x)


def order_faults(base, eco):
    """Pins whose order along their edge turned; base and eco map each pin to (edge, position)."""
    faults = []
    for edge in sorted({edge for edge, _ in base.values()}):
        pins = sorted((position, name) for name, (side, position) in base.items()
                      if side == edge and eco.get(name, (None,))[0] == edge)
        groups = [list(group) for _, group in itertools.groupby(pins, key=lambda item: item[0])]
        for first, second in zip(groups, groups[1:]):
            latest = max(first, key=lambda item: eco[item[1]][1])[1]
            earliest = min(second, key=lambda item: eco[item[1]][1])[1]
            if eco[latest][1] > eco[earliest][1]:
                faults.append(f"{edge} edge: {latest} now after {earliest} "
                              f"({eco[latest][1]:g} against {eco[earliest][1]:g} um, before "
                              f"{base[latest][1]:g} and {base[earliest][1]:g} um)")
    return faults


def pin_causes(level, moves, edges, base_outline, eco_outline, result):
    """Each moved pin's cause, from the stated shifts along its edge; a pin whose shift across its
    edge differs from the edge's own move has left the edge's line."""
    width = Decimal(eco_outline[1][0]) - Decimal(base_outline[1][0])
    height = Decimal(eco_outline[1][1]) - Decimal(base_outline[1][1])
    edge_moves = {"north": height, "south": Decimal(0), "east": width, "west": Decimal(0)}
    causes, unexplained = {}, []
    for name, (dx, dy) in sorted(moves.items()):
        edge = edges[name]
        along, across = (dx, dy) if edge in ("north", "south") else (dy, dx)
        if abs(across - edge_moves[edge]) > TOLERANCE:
            result.fail(f"pin {name} stands {canonical(str(across - edge_moves[edge]))} um off the line of the "
                        f"{edge} edge")
        stated = [text for cause_level, cause_edge, shift, text in RELAYOUT["pin_causes"]
                  if (cause_level, cause_edge) == (level, edge) and abs(shift - along) <= TOLERANCE]
        if stated:
            causes[name] = stated[0]
        else:
            unexplained.append(f"{name} {canonical(str(along))} um along the {edge} edge")
    if RELAYOUT["pin_causes"]:
        counts = {}
        for name, text in causes.items():
            counts[(edges[name], text)] = counts.get((edges[name], text), 0) + 1
        if counts:
            result.note("causes: " + "; ".join(f"{counted(count, 'pin')} on the {edge} edge {text}"
                                               for (edge, text), count in sorted(counts.items())))
        if unexplained:
            result.note(f"{counted(len(unexplained), 'pin')} moved by a shift that no stated cause gives: "
                        f"{listing(unexplained, 4)}")
    return causes


def unexplained_text(level):
    if not RELAYOUT["pin_causes"]:
        return ""
    count = len(RELAYOUT["moves"].get(level, {})) - len(RELAYOUT["causes"].get(level, {}))
    return f" ({count} by a shift that no stated cause gives)" if count else " as their causes state"


def move_groups(moves, edges):
    """Pins counted by edge and shift, largest groups first."""
    groups = {}
    for name, (dx, dy) in moves.items():
        groups.setdefault((edges.get(name), Decimal(dx).normalize(), Decimal(dy).normalize()), []).append(name)
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0][0]))
    return [f"{counted(len(names), 'pin')}{'' if edge is None else f' on the {edge} edge'} by {shift_text(dx, dy)}"
            for (edge, dx, dy), names in ordered]


def shift_text(dx, dy):
    return f"({canonical(str(dx))}, {canonical(str(dy))}) um"


def rectangle_layers(shapes):
    """Obstruction shapes as distinct rectangles, each with the layers that hold it."""
    found = {}
    for layer, keyword, words in shapes:
        found.setdefault(f"{keyword} {' '.join(words)}", []).append(" ".join(layer))
    return found


# LEF abstract

def lef_shape_text(shape):
    layer, keyword, words = shape
    return f"{' '.join(layer) or '(no layer)'} {keyword} {' '.join(words)}"


def read_lef(path, level):
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside macro {level}")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(canonical(word))
        return tuple(words)

    def geometry():
        shapes, layer, width = [], (), ()
        while (word := take()) != "END":
            words = statement()
            if word == "LAYER":
                layer, width = words, ()
            elif word == "WIDTH":
                width = words
            elif word == "PATH":
                shapes.append((layer, f"PATH WIDTH {' '.join(width)}", words))
            else:
                shapes.append((layer, word, words))
        return sorted(shapes)

    starts = [index for index in range(len(tokens) - 1) if tokens[index] == "MACRO" and tokens[index + 1] == level]
    if len(starts) != 1:
        raise Unreadable(f"{path} holds {len(starts)} macros named {level}")
    position = starts[0] + 2

    macro = {"statements": [], "pins": {}, "obstructions": []}
    while True:
        word = take()
        if word == "END":
            if take() != level:
                raise Unreadable(f"macro {level} in {path} does not end with its name")
            break
        if word == "PIN":
            name = take()
            pin = {"main": {}, "others": [], "ports": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise Unreadable(f"pin {name} in {path} does not end with its name")
                    break
                if word == "PORT":
                    pin["ports"].append(tuple(geometry()))
                elif word in ("DIRECTION", "USE", "SHAPE"):
                    pin["main"][word] = statement()
                else:
                    pin["others"].append((word, statement()))
            if name in macro["pins"]:
                raise Unreadable(f"pin {name} stands twice in {path}")
            pin["ports"].sort()
            pin["others"].sort()
            macro["pins"][name] = pin
        elif word == "OBS":
            macro["obstructions"] = geometry()
        elif word == "DENSITY":
            raise Unreadable(f"macro {level} in {path} has a DENSITY group, which the comparison does not read")
        else:
            macro["statements"].append((word, statement()))
    macro["statements"].sort()
    return macro


def compare_lef(base_path, eco_path, result, level):
    base, eco = read_lef(base_path, level), read_lef(eco_path, level)

    if base["statements"] != eco["statements"]:
        old = dict(base["statements"])
        new = dict(eco["statements"])
        for keyword in sorted(set(old) | set(new)):
            if old.get(keyword) != new.get(keyword):
                text = (f"macro {keyword}: {' '.join(old.get(keyword, ('absent',)))} "
                        f"against {' '.join(new.get(keyword, ('absent',)))}")
                if RELAYOUT["on"] and keyword in ("SIZE", "ORIGIN") and keyword in old and keyword in new:
                    result.note(f"outline moved, {text}")
                else:
                    result.fail(text)

    missing = sorted(set(base["pins"]) - set(eco["pins"]))
    added = sorted(set(eco["pins"]) - set(base["pins"]))
    if missing:
        result.fail(f"{counted(len(missing), 'pin')} missing: {listing(missing)}")
    if added:
        result.fail(f"{counted(len(added), 'pin')} added: {listing(added)}")

    attributes_moved = []
    translated, supplies = {}, []
    for name in sorted(set(base["pins"]) & set(eco["pins"])):
        old, new = base["pins"][name], eco["pins"][name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if old["main"].get(keyword) != new["main"].get(keyword):
                result.fail(f"pin {name} {keyword}: {' '.join(old['main'].get(keyword, ('absent',)))} "
                            f"against {' '.join(new['main'].get(keyword, ('absent',)))}")
        if old["ports"] != new["ports"] and RELAYOUT["on"]:
            if old["main"].get("USE") in (("POWER",), ("GROUND",)):
                supplies.append(f"{name} {sum(len(port) for port in old['ports'])} to "
                                f"{sum(len(port) for port in new['ports'])} shapes")
                continue
            shift = (lef_translation([shape for port in old["ports"] for shape in port],
                                     [shape for port in new["ports"] for shape in port])
                     if len(old["ports"]) == len(new["ports"]) else None)
            if shift is not None:
                translated[name] = shift
                continue
        if old["ports"] != new["ports"]:
            gone, came = multiset_difference([shape for port in old["ports"] for shape in port],
                                             [shape for port in new["ports"] for shape in port])
            shapes = "; ".join([f"{lef_shape_text(shape)} gone" for shape in gone[:2]] +
                               [f"{lef_shape_text(shape)} new" for shape in came[:2]])
            result.fail(f"pin {name} port shapes differ ({counted(len(old['ports']), 'port')} against "
                        f"{len(new['ports'])}): {shapes or 'same shapes, grouped in other ports'}")
        if old["others"] != new["others"]:
            attributes_moved.append(name)
    if attributes_moved:
        result.note(f"antenna or other pin attributes differ on {counted(len(attributes_moved), 'pin')}, "
                    f"which the chip's view does not compare: {listing(attributes_moved)}")

    if translated:
        result.note(f"{counted(len(translated), 'pin')} moved with the same shapes on the same layers: "
                    f"{listing(move_groups(translated, {}), 4)}")
    if supplies:
        result.note(f"supply pins laid out again: {listing(supplies)}")

    if base["obstructions"] != eco["obstructions"] and RELAYOUT["on"]:
        old, new = rectangle_layers(base["obstructions"]), rectangle_layers(eco["obstructions"])
        for kind, shapes in (("gone", sorted(set(old) - set(new))), ("new", sorted(set(new) - set(old)))):
            table = old if kind == "gone" else new
            if shapes:
                result.note(f"obstructions {kind}: " + "; ".join(
                    f"{shape} on {counted(len(table[shape]), 'layer')}" for shape in shapes))
    elif base["obstructions"] != eco["obstructions"]:
        gone, came = multiset_difference(base["obstructions"], eco["obstructions"])
        result.fail(f"obstructions differ: {counted(len(gone), 'shape')} gone, {len(came)} new, such as "
                    f"{listing([lef_shape_text(shape) for shape in (gone + came)], 3)}")

    result.summary = (f"macro, {len(base['pins'])} pins and {len(base['obstructions'])} obstruction shapes"
                      f"{' equal' if not result.failures else ' compared'}")


# outline and pins from the DEF

def def_microns(value, units):
    try:
        return canonical(str(Decimal(value) / units))
    except InvalidOperation:
        raise Unreadable(f"coordinate {value} is not a number")


def def_points(words, units):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"unread point in {' '.join(words)}")
        points.append((def_microns(words[index + 1], units), def_microns(words[index + 2], units)))
        index += 4
    return tuple(points)


def def_shape(keyword, words, units):
    name, options, index = words[0], [], 1
    while index < len(words) and words[index] != "(":
        option = words[index]
        value = words[index + 1] if index + 1 < len(words) else ""
        options.append(f"{option} {value if option == 'MASK' else def_microns(value, units)}")
        index += 2
    return (keyword, name, tuple(options), def_points(words[index:], units))


def read_def(path):
    header = {}
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                if words[-1] != ";":
                    raise Unreadable(f"{words[0]} of {path} spans lines, which the comparison does not read")
                header[words[0]] = words[1:-1]
            elif words[0] == "PINS":
                count = int(words[1])
                break
        else:
            raise Unreadable(f"{path} has no PINS section")
        lines = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            lines.append(line)
        else:
            raise Unreadable(f"the PINS section of {path} does not end")

    if "UNITS" not in header or "DIEAREA" not in header:
        raise Unreadable(f"{path} has no UNITS or DIEAREA ahead of its PINS")
    units = Decimal(header["UNITS"][-1])
    outline = def_points(header["DIEAREA"], units)

    pins = {}
    for entry in " ".join(lines).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"unread pin entry in {path}: {' '.join(words[:8])}")
        name = words[1]
        pin = {"DIRECTION": None, "USE": None, "ports": [], "status": [], "others": []}
        port = None
        fields = " ".join(words[2:]).split("+")
        for field in fields[1:] if fields and not fields[0].strip() else fields:
            field = field.split()
            if not field:
                raise Unreadable(f"empty field in pin {name} of {path}")
            keyword = field[0]
            if keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                continue
            if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword in ("LAYER", "POLYGON", "VIA"):
                port["shapes"].append(def_shape(keyword, field[1:], units))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["place"] = (def_points(field[1:5], units), field[5] if len(field) > 5 else "")
                pin["status"].append(keyword)
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword] = field[1]
            else:
                pin["others"].append(" ".join(field))
        if name in pins:
            raise Unreadable(f"pin {name} stands twice in {path}")
        pin["ports"] = sorted((port["place"] or ((), ""), tuple(sorted(port["shapes"]))) for port in pin["ports"])
        pins[name] = pin
    if len(pins) != count:
        raise Unreadable(f"{path} declares {count} pins and lists {len(pins)}")
    return header, outline, pins


def def_port_text(port):
    place, shapes = port
    points, orientation = place
    where = f"at {' '.join(f'({x} {y})' for x, y in points)} {orientation}" if points else "unplaced"
    layers = ", ".join(f"{shape[1]} {' '.join(f'({x} {y})' for x, y in shape[3])}" for shape in shapes[:2])
    return f"{where}, {layers}"


def compare_def(base_path, eco_path, result):
    base_header, base_outline, base_pins = read_def(base_path)
    eco_header, eco_outline, eco_pins = read_def(eco_path)

    if base_header.get("DESIGN") != eco_header.get("DESIGN"):
        result.fail(f"design {base_header.get('DESIGN')} against {eco_header.get('DESIGN')}")
    if base_outline != eco_outline and RELAYOUT["on"]:
        result.note(f"outline moved, die area {' '.join(f'({x} {y})' for x, y in base_outline)} against "
                    f"{' '.join(f'({x} {y})' for x, y in eco_outline)} um")
    elif base_outline != eco_outline:
        result.fail(f"die area {base_outline} against {eco_outline} um")
    if base_header["UNITS"] != eco_header["UNITS"]:
        result.note(f"database units {' '.join(base_header['UNITS'])} against {' '.join(eco_header['UNITS'])}, "
                    f"compared in microns")

    missing = sorted(set(base_pins) - set(eco_pins))
    added = sorted(set(eco_pins) - set(base_pins))
    if missing:
        result.fail(f"{counted(len(missing), 'pin')} missing: {listing(missing)}")
    if added:
        result.fail(f"{counted(len(added), 'pin')} added: {listing(added)}")

    status_changed, others_changed = [], []
    moves, supplies, edges, base_places, eco_places = {}, [], {}, {}, {}
    for name in sorted(set(base_pins) & set(eco_pins)):
        old, new = base_pins[name], eco_pins[name]
        for keyword in ("DIRECTION", "USE"):
            if old[keyword] != new[keyword]:
                result.fail(f"pin {name} {keyword}: {old[keyword]} against {new[keyword]}")
        if RELAYOUT["on"] and old["USE"] in ("POWER", "GROUND"):
            if old["ports"] != new["ports"]:
                supplies.append(f"{name} {len(old['ports'])} to {len(new['ports'])} ports")
            continue
        if RELAYOUT["on"] and all(port[0][0] for port in old["ports"] + new["ports"]):
            base_places[name] = edge_of(old["ports"][0][0][0][0], base_outline)
            eco_places[name] = edge_of(new["ports"][0][0][0][0], eco_outline)
            edges[name] = base_places[name][0]
            if base_places[name][0] != eco_places[name][0]:
                result.fail(f"pin {name} moved from the {base_places[name][0]} edge to the {eco_places[name][0]} edge")
            pairs = list(zip(old["ports"], new["ports"]))
            shifts = {tuple(Decimal(b) - Decimal(a) for a, b in zip(first[0][0][0], second[0][0][0]))
                      for first, second in pairs}
            same = all(first[0][1] == second[0][1] and first[1] == second[1] for first, second in pairs)
            if len(old["ports"]) == len(new["ports"]) and len(shifts) == 1 and same:
                if shifts != {(0, 0)}:
                    moves[name] = shifts.pop()
                continue
        if old["ports"] != new["ports"]:
            gone, came = multiset_difference(old["ports"], new["ports"])
            result.fail(f"pin {name} moved or reshaped: {'; '.join(def_port_text(port) for port in gone[:2])} "
                        f"against {'; '.join(def_port_text(port) for port in came[:2])}")
        if sorted(old["status"]) != sorted(new["status"]):
            status_changed.append(f"{name} {'/'.join(old['status'])} to {'/'.join(new['status'])}")
        if old["others"] != new["others"]:
            others_changed.append(name)
    if status_changed:
        result.note(f"placement status changed on {counted(len(status_changed), 'pin')} at the same place: "
                    f"{listing(status_changed)}")
    if others_changed:
        result.note(f"net name or other pin attributes differ on {counted(len(others_changed), 'pin')}: "
                    f"{listing(others_changed)}")
    if RELAYOUT["on"]:
        for fault in order_faults(base_places, eco_places):
            result.fail(f"pin order turned on the {fault}")
        kept = {}
        for name, (edge, _) in base_places.items():
            kept[edge] = kept.get(edge, 0) + 1
        result.note(f"{counted(len(base_places), 'signal pin')} keep their edges and their order along them "
                    f"({', '.join(f'{edge} {count}' for edge, count in sorted(kept.items()))})"
                    if not result.failures else
                    f"{counted(len(base_places), 'signal pin')} compared for edge and order")
        level = base_header.get("DESIGN", [""])[0]
        causes = pin_causes(level, moves, edges, base_outline, eco_outline, result)
        if moves:
            result.note(f"{counted(len(moves), 'pin')} moved: {listing(move_groups(moves, edges), 6)}")
        if supplies:
            result.note(f"supply pins laid out again: {listing(supplies)}")
        RELAYOUT["moves"][level] = moves
        RELAYOUT["causes"][level] = causes
        for name in sorted(moves):
            (dx, dy), edge = moves[name], edges[name]
            result.details.append(f"pin  {name:<24} {edge:<5} edge at {canonical(str(base_places[name][1]))} to "
                                  f"{canonical(str(eco_places[name][1]))} um, moved {shift_text(dx, dy)}, "
                                  f"{causes.get(name, 'by a shift that no stated cause gives')}")
        RELAYOUT["outlines"][level] = (base_outline[1], eco_outline[1])

    width, height = (max(point[index] for point in base_outline) for index in (0, 1))
    result.summary = (f"die area {width} x {height} um and {counted(len(base_pins), 'pin')}"
                      f"{' equal' if not result.failures else ' compared'}")


# pin order

def compare_pin_order(base_path, eco_path, result):
    base = base_path.read_text().splitlines()
    eco = eco_path.read_text().splitlines()
    if not base or not eco:
        raise Unreadable("a pin order file is empty")
    if base[0] != eco[0]:
        result.fail(f"header {base[0]} against {eco[0]}")
    if RELAYOUT["on"] and base[0] == eco[0]:
        compare_pin_places(base, eco, result)
    elif base != eco:
        first = next((index for index, (old, new) in enumerate(zip(base, eco)) if old != new), min(len(base), len(eco)))
        if sorted(base) == sorted(eco):
            result.fail(f"same rows in another order, first at line {first + 1}: "
                        f"{base[first]} against {eco[first]}")
        else:
            gone, came = multiset_difference(base[1:], eco[1:])
            result.fail(f"{len(base) - 1} rows against {len(eco) - 1}, first difference at line {first + 1}; "
                        f"rows gone: {listing(gone, 3) or 'none'}; rows new: {listing(came, 3) or 'none'}")
    kept = " kept in edge and order" if RELAYOUT["on"] and base != eco else " equal"
    result.summary = f"{len(base) - 1} rows{kept if not result.failures else ' compared'}"


def pin_rows(lines):
    rows = {}
    for row in csv.DictReader(lines):
        if None in row or None in row.values():
            raise Unreadable(f"pin order row with another number of columns: {row}")
        key = (row["pin"], row["clock"])
        if key in rows:
            raise Unreadable(f"pin {row['pin']} stands twice with clock {row['clock'] or '(none)'}")
        rows[key] = row
    return rows


def compare_pin_places(base_lines, eco_lines, result):
    base, eco = pin_rows(base_lines), pin_rows(eco_lines)
    for kind, keys in (("gone", sorted(set(base) - set(eco))), ("new", sorted(set(eco) - set(base)))):
        if keys:
            result.fail(f"{counted(len(keys), 'row')} {kind}: {listing(' '.join(key).strip() for key in keys)}")
    kept = ("edge", "layer", "direction", "delay_max_ns", "delay_min_ns")
    moved = []
    for key in sorted(set(base) & set(eco)):
        old, new = base[key], eco[key]
        for column in kept:
            if old[column] != new[column]:
                result.fail(f"pin {key[0]} {column}: {old[column]} against {new[column]}")
        if (old["x_um"], old["y_um"]) != (new["x_um"], new["y_um"]):
            moved.append(key)
    places = [{key[0]: (rows[key]["edge"], Decimal(rows[key]["position_um"])) for key in rows} for rows in (base, eco)]
    for fault in order_faults(*places):
        result.fail(f"pin order turned on the {fault}")
    if moved:
        shifts = {key[0]: (Decimal(eco[key]["x_um"]) - Decimal(base[key]["x_um"]),
                           Decimal(eco[key]["y_um"]) - Decimal(base[key]["y_um"])) for key in moved}
        edges = {key[0]: base[key]["edge"] for key in moved}
        result.note(f"{counted(len(moved), 'row')} with a new place, edge, layer, direction, clock and delays "
                    f"kept: {listing(move_groups(shifts, edges), 6)}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


class Group:
    __slots__ = ("kind", "args", "simple", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = []
        self.complex = []
        self.groups = []


def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"unread text at line {line} of {path}: {text[position:position + 30]!r}")
        token = found.group()
        position = found.end()
        if token[0].isspace() or token.startswith("/*") or token[0] == "\\":
            continue
        tokens.append(token)
    return tokens


def read_liberty_tree(path):
    tokens = liberty_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        args, current = [], []
        while (token := take()) != ")":
            if token == ",":
                args.append(" ".join(current))
                current = []
            elif token in ("{", "}", ";", ":", "("):
                raise Unreadable(f"unread argument list near {token!r} in {path}")
            else:
                current.append(token.strip('"'))
        if current or args:
            args.append(" ".join(current))
        return tuple(args)

    def body(group):
        nonlocal position
        while (name := take()) != "}":
            separator = take()
            if separator == ":":
                words = []
                while (token := take()) != ";":
                    if token in ("{", "}"):
                        raise Unreadable(f"attribute {name} in {path} does not end with a semicolon")
                    words.append(token.strip('"'))
                group.simple.append((name, " ".join(words)))
            elif separator == "(":
                args = arguments()
                following = tokens[position] if position < len(tokens) else ""
                if following == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if following == ";":
                        position += 1
                    group.complex.append((name, args))
            else:
                raise Unreadable(f"unread statement {name} {separator} in {path}")

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path} does not begin with a library group")
    library = Group("library", arguments())
    if take() != "{":
        raise Unreadable(f"{path} does not open its library group")
    body(library)
    if position != len(tokens):
        raise Unreadable(f"text after the library group of {path}")
    return library


def group_key(group):
    return (group.kind, group.args, tuple(sorted(group.simple)), tuple(sorted(group.complex)),
            tuple(sorted(group_key(child) for child in group.groups)))


def numbers(text):
    try:
        return tuple(float(value) for value in text.replace(",", " ").split())
    except ValueError:
        return None


def time_scale(text, path):
    found = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*", text or "")
    if not found:
        raise Unreadable(f"time unit {text!r} of {path} is not read")
    return float(found[1]) * {"ps": 0.001, "ns": 1.0, "us": 1000.0}[found[2]]


def read_table(group, templates, scale, owner):
    template = group.args[0] if group.args else "scalar"
    complexes = dict(group.complex)
    if "values" not in complexes:
        raise Unreadable(f"{group.kind} of {owner} has no values")
    if template == "scalar":
        axes = ()
    else:
        if template not in templates:
            raise Unreadable(f"{group.kind} of {owner} names template {template}, which the library lacks")
        defined = templates[template]
        variables = dict(defined.simple)
        indices = dict(defined.complex)
        indices.update(complexes)
        axes = []
        for number in (1, 2, 3):
            if f"variable_{number}" not in variables:
                break
            index = numbers(",".join(indices.get(f"index_{number}", ())))
            if not index:
                raise Unreadable(f"{group.kind} of {owner} has no index_{number}")
            axes.append((variables[f"variable_{number}"], index))
        axes = tuple(axes)
    values = numbers(",".join(complexes["values"]))
    if values is None:
        raise Unreadable(f"{group.kind} of {owner} has values that are not numbers")
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(values) != size:
        raise Unreadable(f"{group.kind} of {owner} holds {len(values)} values for {size} index points")
    if group.kind in TIME_TABLES:
        values = tuple(value * scale for value in values)
    return axes, values


def arc_label(pin, key):
    related, kind, sense, when, condition = key
    words = [pin, "from", related or "(no related pin)", kind]
    if sense:
        words.append(sense)
    if when:
        words.append(f"when {when}")
    if condition:
        words.append(f"sdf_cond {condition}")
    return " ".join(words)


def read_liberty(path):
    library = read_liberty_tree(path)
    scale = time_scale(dict(library.simple).get("time_unit"), path)
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    cell = cells[0]

    model = {
        "library": (library.args, tuple(sorted(library.simple)), tuple(sorted(library.complex)),
                    tuple(sorted(group_key(group) for group in library.groups
                                 if group.kind != "cell" and not group.kind.endswith("_template")))),
        "cell": cell.args,
        "cell_attributes": dict(cell.simple),
        "cell_groups": sorted(group_key(group) for group in cell.groups if group.kind not in ("pin", "bus", "bundle")),
        "pins": {},
        "arcs": {},
    }

    def add_pin(group, name, owner_bus):
        attributes = dict(group.simple)
        attributes.update((key, ",".join(args)) for key, args in group.complex)
        if owner_bus:
            attributes["member of"] = owner_bus
        others = []
        for child in group.groups:
            if child.kind == "timing":
                add_arc(child, name)
            elif child.kind not in ("pin",):
                others.append(group_key(child))
        attributes["groups"] = tuple(sorted(others))
        if name in model["pins"]:
            raise Unreadable(f"pin {name} stands twice in {path}")
        model["pins"][name] = attributes

    def add_arc(group, pin):
        simple = dict(group.simple)
        key = (simple.pop("related_pin", ""), simple.pop("timing_type", "combinational"),
               simple.pop("timing_sense", ""), simple.pop("when", ""), simple.pop("sdf_cond", ""))
        label = arc_label(pin, key)
        if label in model["arcs"]:
            count = 2
            while f"{label} #{count}" in model["arcs"]:
                count += 1
            label = f"{label} #{count}"
        tables, others = {}, []
        for child in group.groups:
            if "values" in dict(child.complex):
                if child.kind in tables:
                    raise Unreadable(f"arc {label} of {path} holds two {child.kind} tables")
                tables[child.kind] = read_table(child, templates, scale, f"arc {label}")
            else:
                others.append(group_key(child))
        model["arcs"][label] = {
            "pin": pin,
            "attributes": (tuple(sorted(simple.items())), tuple(sorted(group.complex)), tuple(sorted(others))),
            "tables": tables,
        }

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                add_pin(group, name, None)
        elif group.kind in ("bus", "bundle"):
            bus = group.args[0]
            members = Group(group.kind, group.args)
            members.simple = group.simple
            members.complex = group.complex
            members.groups = [child for child in group.groups if child.kind != "pin"]
            add_pin(members, f"{group.kind} {bus}", None)
            for child in group.groups:
                if child.kind == "pin":
                    for name in child.args:
                        add_pin(child, name, bus)
    return model


def largest_change(pairs):
    largest, relative = None, None
    for position, (a, b) in pairs:
        change = b - a
        if change and (largest is None or abs(change) > abs(largest[0])):
            largest = (change, a, b, position)
        if change and abs(a) >= RELATIVE_FLOOR:
            ratio = change / abs(a)
            if relative is None or abs(ratio) > abs(relative):
                relative = ratio
    return largest, relative


def interpolate(axes, values, point):
    """A table read at a point inside its index range, linearly on each axis, or None outside it."""
    spans = []
    for (_, index), x in zip(axes, point):
        if x < index[0] or x > index[-1]:
            return None
        if len(index) == 1:
            spans.append(((0, 1.0),))
            continue
        upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
        lower = upper - 1
        weight = (x - index[lower]) / (index[upper] - index[lower])
        spans.append(((lower, 1.0 - weight), (upper, weight)))
    strides = [math.prod(len(index) for _, index in axes[number + 1:]) for number in range(len(axes))]
    return sum(math.prod(weight for _, weight in corner) *
               values[sum(position * stride for (position, _), stride in zip(corner, strides))]
               for corner in itertools.product(*spans))


def compare_tables(old, new):
    old_axes, old_values = old
    new_axes, new_values = new
    if [variable for variable, _ in old_axes] != [variable for variable, _ in new_axes]:
        return None
    reshaped = [len(index) for _, index in old_axes] != [len(index) for _, index in new_axes]
    index_shift = None if reshaped else max((abs(a - b) for (_, first), (_, second) in zip(old_axes, new_axes)
                                             for a, b in zip(first, second)), default=0.0)
    if reshaped:
        largest, relative = None, None
    else:
        largest, relative = largest_change(enumerate(zip(old_values, new_values)))
    result = {"largest": largest, "relative": relative, "index_shift": index_shift, "reshaped": reshaped,
              "by_position": None, "compared": None, "outside": 0}
    if not reshaped and not index_shift:
        return result
    if any(list(index) != sorted(set(index)) for _, index in old_axes + new_axes):
        result["compared"] = 0
        result["outside"] = len(old_values)
        return result

    # where the index moved, a position-by-position difference compares the table at other
    # points, so the other table is read at the base's points as a timing tool reads it
    pairs = []
    for position, point in enumerate(itertools.product(*(index for _, index in old_axes))):
        value = interpolate(new_axes, new_values, point)
        if value is None:
            result["outside"] += 1
        else:
            pairs.append((position, (old_values[position], value)))
    result["compared"] = len(pairs)
    if pairs:
        result["by_position"] = largest
        result["largest"], result["relative"] = largest_change(pairs)
    return result


def read_at_load(old, new, load):
    """Both tables read at one load and at the base's other index points, None without a load axis,
    or "outside" where the load lies beyond either table's load index."""
    old_axes, old_values = old
    new_axes, new_values = new
    names = [variable for variable, _ in old_axes]
    if LOAD_AXIS not in names or [variable for variable, _ in new_axes] != names:
        return None
    axis = names.index(LOAD_AXIS)
    if not all(axes[axis][1][0] <= load <= axes[axis][1][-1] for axes in (old_axes, new_axes)):
        return "outside"
    grids = tuple((variable, (load,) if number == axis else index)
                  for number, (variable, index) in enumerate(old_axes))
    pairs = []
    for position, point in enumerate(itertools.product(*(index for _, index in grids))):
        before, after = interpolate(old_axes, old_values, point), interpolate(new_axes, new_values, point)
        if before is not None and after is not None:
            pairs.append((position, (before, after)))
    if not pairs:
        return "outside"
    largest, _ = largest_change(pairs)
    return {"largest": largest, "axes": grids}


AXIS_NAMES = {
    "input_net_transition": "input slew",
    "related_pin_transition": "related slew",
    "constrained_pin_transition": "constrained slew",
    "total_output_net_capacitance": "load",
}


def index_point(axes, position):
    point = []
    for variable, index in reversed(axes):
        point.append(f"{AXIS_NAMES.get(variable, variable)} {index[position % len(index)]:g}")
        position //= len(index)
    return ", ".join(reversed(point)) or "scalar"


REACH = []


def in_reach(label):
    """Whether a pin, or the pin of an arc, is one that the change reaches."""
    pin = label.split(" ", 1)[0]
    return any(fnmatch.fnmatchcase(pin, pattern) for pattern in REACH)


def tree_change(base, eco, clock):
    """The change of a clock's latest insertion delay, at the base table's first point, or None."""
    found = [(label, arc) for label, arc in base["arcs"].items()
             if arc["pin"] == clock and " max_clock_tree_path" in label and label in eco["arcs"]]
    if len(found) != 1 or "cell_rise" not in found[0][1]["tables"]:
        return None
    old_axes, old_values = found[0][1]["tables"]["cell_rise"]
    new_table = eco["arcs"][found[0][0]]["tables"].get("cell_rise")
    if new_table is None:
        return None
    point = tuple(index[0] for _, index in old_axes)
    value = interpolate(*new_table, point) if old_axes else new_table[1][0]
    return None if value is None else value - old_values[0]


def relayout_causes(base, eco, moved, result):
    """Each moved arc with the move of its pin and of its clock's tree, and the arcs counted by kind."""
    level = base["cell"][0] if base["cell"] else ""
    moves = RELAYOUT["moves"].get(level, {})
    trees = {}
    causes, kinds = {}, {}
    for largest, label, changes in moved:
        pin, _, rest = label.partition(" from ")
        related, kind = ("", rest.split()[3]) if rest.startswith("(no related pin) ") else rest.split()[:2]
        if related not in trees:
            trees[related] = tree_change(base, eco, related)
        cause = RELAYOUT["causes"].get(level, {}).get(pin)
        words = [f"pin moved {shift_text(*moves[pin])}{f' {cause}' if cause else ''}" if pin in moves
                 else "pin in place"]
        if trees[related] is not None and not kind.endswith("clock_tree_path"):
            words.append(f"{related} tree {trees[related]:+.4f} ns")
        causes[label] = "; " + ", ".join(words)
        signed = max((change["largest"][0] for _, change, _ in changes if change["largest"]), key=abs, default=0.0)
        count, top, where = kinds.get(kind, (0, 0.0, ""))
        kinds[kind] = (count + 1, signed, label) if abs(signed) > abs(top) else (count + 1, top, where)
    if kinds:
        result.note("moved by kind: " + "; ".join(f"{kind} {count}, largest {top:+.4f} ns at {where}"
                                                  for kind, (count, top, where) in sorted(kinds.items())))
    known = {clock: change for clock, change in trees.items() if change is not None}
    if known:
        result.note("latest clock insertion at the first slew point: " +
                    ", ".join(f"{clock} {change:+.4f} ns" for clock, change in sorted(known.items())))
    return causes


# The timing-model writer declares behind_joint_inputs only in a model where an output pin sets
# it, so the declaration is taken out of the header where the model's own pins agree with it.
# The pins that gain or lose the attribute are then compared like any other pin attribute.
JOINT_DEFINE = ("define", ("behind_joint_inputs", "pin", "boolean"))


def joint_inputs_header(model, path, result):
    name, simple, complex_attributes, groups = model["library"]
    declared = JOINT_DEFINE in complex_attributes
    setting = sorted(pin for pin, attributes in model["pins"].items() if "behind_joint_inputs" in attributes)
    inputs = [pin for pin in setting if model["pins"][pin].get("direction") != "output"]
    if declared and not setting:
        result.fail(f"{path.name} declares behind_joint_inputs, which no pin sets")
    if setting and not declared:
        result.fail(f"{path.name} sets behind_joint_inputs on {listing(setting)} without declaring it")
    if inputs:
        result.fail(f"{path.name} sets behind_joint_inputs on {listing(inputs)}, which are not outputs")
    model["library"] = (name, simple, tuple(item for item in complex_attributes if item != JOINT_DEFINE), groups)


def compare_liberty(base_path, eco_path, result, max_shift):
    base, eco = read_liberty(base_path), read_liberty(eco_path)
    joint_inputs_header(base, base_path, result)
    joint_inputs_header(eco, eco_path, result)

    if base["library"] != eco["library"]:
        old_name, old_simple, old_complex, old_groups = base["library"]
        new_name, new_simple, new_complex, new_groups = eco["library"]
        changed = sorted(set(old_simple) ^ set(new_simple)) + sorted(set(old_complex) ^ set(new_complex))
        result.fail(f"library header differs: name {','.join(old_name)} against {','.join(new_name)}; "
                    f"attributes {listing(changed, 4) or 'equal'}; "
                    f"type and define groups {'equal' if old_groups == new_groups else 'differ'}")
    if base["cell"] != eco["cell"]:
        result.fail(f"cell {base['cell']} against {eco['cell']}")
    for name in sorted(set(base["cell_attributes"]) | set(eco["cell_attributes"])):
        old, new = base["cell_attributes"].get(name), eco["cell_attributes"].get(name)
        if old == new:
            continue
        if old is not None and new is not None and numbers(old) and numbers(new):
            result.note(f"cell {name} {old} against {new}")
        else:
            result.fail(f"cell {name} {old} against {new}")
    if base["cell_groups"] != eco["cell_groups"]:
        result.fail("power pins or other cell groups differ")

    # pins
    missing = sorted(set(base["pins"]) - set(eco["pins"]))
    added = sorted(set(eco["pins"]) - set(base["pins"]))
    if missing:
        result.fail(f"{counted(len(missing), 'pin')} missing: {listing(missing)}")
    if added:
        result.fail(f"{counted(len(added), 'pin')} added: {listing(added)}")
    pin_moves = []
    for name in sorted(set(base["pins"]) & set(eco["pins"])):
        old, new = base["pins"][name], eco["pins"][name]
        for attribute in sorted(set(old) | set(new)):
            if old.get(attribute) == new.get(attribute):
                continue
            first = numbers(old.get(attribute) or "") if isinstance(old.get(attribute), str) else None
            second = numbers(new.get(attribute) or "") if isinstance(new.get(attribute), str) else None
            if first and second and first == second:
                continue
            if first and second and len(first) == len(second) and attribute != "direction":
                change = max((b - a for a, b in zip(first, second)), key=abs)
                pin_moves.append((abs(change), f"{name} {attribute} {old[attribute]} to {new[attribute]}"))
            elif in_reach(name):
                result.note(f"pin {name} {attribute}: {old.get(attribute)} against {new.get(attribute)}, "
                            "where the change reaches")
            else:
                result.fail(f"pin {name} {attribute}: {old.get(attribute)} against {new.get(attribute)}")
    if pin_moves:
        pin_moves.sort(key=lambda move: -move[0])
        result.note(f"{counted(len(pin_moves), 'pin value')} moved (capacitance in pF, transition in ns), largest "
                    f"{listing([text for _, text in pin_moves], 3)}")
        result.details += [f"pin value  {text}" for _, text in pin_moves]

    # arcs
    missing = sorted(set(base["arcs"]) - set(eco["arcs"]))
    added = sorted(set(eco["arcs"]) - set(base["arcs"]))
    for kind, arcs in (("missing", missing), ("added", added)):
        reached = [label for label in arcs if in_reach(label)]
        others = [label for label in arcs if not in_reach(label)]
        if others:
            result.fail(f"{counted(len(others), 'arc')} {kind}: {listing(others, 4)}")
        if reached:
            result.note(f"{counted(len(reached), 'arc')} {kind} where the change reaches: {listing(reached, 4)}")
    common = sorted(set(base["arcs"]) & set(eco["arcs"]))
    moved = []
    reshaped = set()
    load = LOAD["pF"]
    at_load = {}
    unreached = []
    for label in common:
        old, new = base["arcs"][label], eco["arcs"][label]
        if old["attributes"] != new["attributes"]:
            result.fail(f"arc {label}: attributes other than its tables differ")
        kinds = sorted(set(old["tables"]) | set(new["tables"]))
        changes = []
        for kind in kinds:
            if kind not in old["tables"] or kind not in new["tables"]:
                result.fail(f"arc {label}: {kind} {'gone' if kind in old['tables'] else 'new'}")
                continue
            if old["tables"][kind] == new["tables"][kind]:
                continue
            change = compare_tables(old["tables"][kind], new["tables"][kind])
            if load is not None:
                reading = read_at_load(old["tables"][kind], new["tables"][kind], load)
                if reading == "outside":
                    unreached.append(f"{label} {kind}")
                elif reading is None and change is not None and change["largest"]:
                    at_load.setdefault(label, []).append((kind, change["largest"], old["tables"][kind][0], False))
                elif reading is not None and reading["largest"]:
                    at_load.setdefault(label, []).append((kind, reading["largest"], reading["axes"], True))
            # the writer picks a table's grid by the slews and loads it meets, so a table that
            # changed grid is listed as reshaped, with a figure where the base's points can be read
            where = ("on the new layout" if RELAYOUT["on"] else
                     "where the change reaches" if in_reach(label) else "outside the change's reach")
            if change is None:
                result.note(f"arc {label}: {kind} has other table variables, {where}")
                reshaped.add(label)
                continue
            if change["reshaped"]:
                result.note(f"arc {label}: {kind} has another template shape, {where}")
                reshaped.add(label)
                if not change["compared"]:
                    continue
            changes.append((kind, change, old["tables"][kind][0]))
        if changes:
            largest = max((abs(change["largest"][0]) for _, change, _ in changes if change["largest"]), default=0.0)
            moved.append((largest, label, changes))

    read = [change for _, _, changes in moved for _, change, _ in changes if change["compared"] is not None]
    if read:
        outside = sum(change["outside"] for change in read)
        points = outside + sum(change["compared"] for change in read)
        result.note(f"{counted(len(read), 'table')} with a moved index or another grid read at the base's points"
                    + (f", {outside} of their {points} points outside the new range and not compared" if outside else ""))

    moved.sort(key=lambda item: (-item[0], item[1]))
    if unreached:
        result.fail(f"{counted(len(unreached), 'table')} with a load index that does not reach {load:g} pF: "
                    f"{listing(unreached, 4)}")
    result.at_load = sorted(((max(abs(largest[0]) for _, largest, _, _ in readings), label)
                             for label, readings in at_load.items()), key=lambda item: (-item[0], item[1]))
    if load is not None and result.at_load:
        largest, label = result.at_load[0]
        result.note(f"with every output loaded by {load:g} pF, {counted(len(result.at_load), 'arc')} moved, "
                    f"largest {largest:.4f} ns at {label}")
    if max_shift is not None:
        above = [f"{label} ({largest:.4f} ns)" for largest, label, _ in moved if largest > max_shift]
        if above:
            result.fail(f"{counted(len(above), 'arc')} moved by more than {max_shift:g} ns: {listing(above, 4)}")

    causes = relayout_causes(base, eco, moved, result) if RELAYOUT["on"] else {}
    for largest, label, changes in moved:
        result.details.append(f"arc  {label}  (largest {largest:.4f} ns{causes.get(label, '')})")
        for kind, change, axes in changes:
            unit = "ns" if kind in TIME_TABLES else "units"
            if change["largest"]:
                delta, before, after, position = change["largest"]
                relative = f"{change['relative'] * 100:+.2f} %" if change["relative"] is not None else "n/a"
                text = (f"{kind:<16} {delta:+.4f} {unit} ({before:g} to {after:g} at {index_point(axes, position)}), "
                        f"largest relative {relative}")
            else:
                text = f"{kind:<16} values equal"
            if change["reshaped"]:
                text += ", other grid"
            elif change["index_shift"]:
                text += f", index moved by up to {change['index_shift']:g}"
            if change["compared"] is not None:
                points = change["compared"] + change["outside"]
                text += (f", read at the base's points ({change['compared']} of {points}"
                         f"{', the others outside the new range' if change['outside'] else ''})")
                if not change["compared"]:
                    text += ", none compared, so the figure is position by position"
            if change["by_position"]:
                text += f", position by position {change['by_position'][0]:+.4f} {unit}"
            result.details.append(f"    {text}")
        for kind, (delta, before, after, position), axes, loaded in at_load.get(label, []):
            if loaded:
                result.details.append(f"    {kind:<16} {delta:+.4f} ns ({before:g} to {after:g} at "
                                      f"{index_point(axes, position)})")

    result.arcs = len(common)
    result.pins = len(base["pins"])
    result.moved = moved
    top = f", largest {moved[0][0]:.4f} ns at {moved[0][1]}" if moved else ""
    if reshaped and RELAYOUT["on"]:
        top += f"; {counted(len(reshaped), 'arc')} on another grid"
    elif reshaped:
        outside_reach = sorted(label for label in reshaped if not in_reach(label))
        top += (f"; {counted(len(reshaped), 'arc')} reshaped, {len(outside_reach)} outside the change's reach"
                + (f" ({listing(outside_reach, 4)})" if outside_reach else ""))
    if REACH:
        outside = [item for item in moved if not in_reach(item[1])]
        top += (f"; outside the change's reach {len(outside)} moved, largest "
                f"{outside[0][0]:.4f} ns at {outside[0][1]}" if outside else "; none moved outside the change's reach")
    result.summary = (f"{len(base['pins'])} pins, {counted(len(common), 'arc')} compared, "
                      f"{counted(len(moved), 'arc') if moved else 'no arc'} moved{top}")


# report

def compare_file(kind, name, base_folder, eco_folder, compare, *args):
    result = Result(f"{kind} {name}")
    base_path, eco_path = base_folder / name, eco_folder / name
    absent = [str(path) for path in (base_path, eco_path) if not path.is_file()]
    if absent:
        result.fail(f"missing: {', '.join(absent)}")
        result.summary = "not compared"
        return result
    try:
        compare(base_path, eco_path, result, *args)
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        result.fail(f"cannot be read: {error}")
        result.summary = "not compared"
        return result
    result.summary += ", files byte-identical" if identical(base_path, eco_path) else ", files differ in bytes"
    return result


def level_files(level, folders, corners, modes):
    libraries = [f"{level}_{corner}.lib" for corner in corners]
    libraries += [f"{level}_{mode}_{corner}.lib" for mode in modes.get(level, []) for corner in corners]
    found = set()
    for folder in folders:
        found |= {path.name for path in folder.glob(f"{level}_*.lib")}
    return libraries + sorted(found - set(libraries))


def write_excerpt(path, levels, args):
    lines = [f"Chip view of {args.eco_label} against {args.base_label}",
             "-" * len(f"Chip view of {args.eco_label} against {args.base_label}"), ""]
    passed = [level for level, results in levels if not any(result.failures for result in results)]
    failed = [level for level, results in levels if level not in passed]
    text = []
    if passed and args.relayout:
        text.append(f"The ports of {' and '.join(passed)} keep their names, directions, shapes and layers, "
                    f"and every signal pin keeps its edge and its order along it. The outlines and pin places "
                    f"moved against {args.base_label}, and the Liberty models keep every pin and timing arc.")
    elif passed:
        text.append(f"The LEF abstracts, the outlines and pins in the DEF files and the pin order of "
                    f"{' and '.join(passed)} are equal to those of {args.base_label}, and the Liberty "
                    f"models keep every pin and timing arc.")
    if failed:
        text.append(f"The chip's view of {' and '.join(failed)} differs from that of {args.base_label}, "
                    f"as the comparison report lists.")
    if args.max_shift is not None:
        text.append(f"No arc may move by more than {args.max_shift:g} ns.")
    lines += textwrap.wrap(" ".join(text), 78)
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - library", "     - arcs", "     - moved", "     - largest move (ns)", "     - arc"]
    if args.load is not None:
        lines += [f"     - largest move, outputs at {args.load:g} pF (ns)", "     - arc"]
    for level, results in levels:
        for result in results:
            if not result.title.startswith("Liberty"):
                continue
            largest, arc = (f"{result.moved[0][0]:.4f}", result.moved[0][1]) if result.moved else ("", "")
            lines += [f"   * - ``{result.title.split()[1]}``", f"     - {result.arcs}",
                      f"     - {len(result.moved) if not result.failures else 'fails'}",
                      f"     - {largest}", f"     - {arc}"]
            if args.load is not None:
                largest, arc = (f"{result.at_load[0][0]:.4f}", result.at_load[0][1]) if result.at_load else ("", "")
                lines += [f"     - {largest}", f"     - {arc}"]
    path.write_text("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compares the chip's view of each level in two hand-off folders.")
    parser.add_argument("base", type=Path, help="hand-off folder of the reference release")
    parser.add_argument("eco", type=Path, help="hand-off folder of the release under review")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", action="append", default=[], metavar="LEVEL:MODE",
                        help="a level that also hands off <level>_<mode>_<corner>.lib")
    parser.add_argument("--max-shift", type=float, metavar="NS", help="fail where a table value moves more than NS")
    parser.add_argument("--reach", action="append", default=[], metavar="PIN",
                        help="pins, as patterns, that the change reaches: arcs may appear or change shape there")
    parser.add_argument("--relayout", action="store_true",
                        help="the release is laid out again in another outline: list the outline, pin places, "
                             "supply shapes and obstructions that moved, and hold ports, pin shapes, edges and order")
    parser.add_argument("--pin-cause", action="append", default=[], metavar="LEVEL:EDGE:SHIFT:TEXT",
                        help="with --relayout, the cause of pins of LEVEL on EDGE that moved SHIFT um along it")
    parser.add_argument("--load", type=float, metavar="PF",
                        help="also read every table with a load index at PF and list the arcs' moves there")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--base-label", default=None)
    parser.add_argument("--eco-label", default=None)
    args = parser.parse_args()
    REACH.extend(args.reach)
    RELAYOUT["on"] = args.relayout
    LOAD["pF"] = args.load
    for item in args.pin_cause:
        level, edge, shift, text = (item.split(":", 3) + ["", "", "", ""])[:4]
        try:
            shift = Decimal(shift)
        except InvalidOperation:
            parser.error(f"--pin-cause {item}: {shift!r} is not a shift in um")
        if edge not in ("north", "east", "south", "west") or not level or not text:
            parser.error(f"--pin-cause {item}: give LEVEL:EDGE:SHIFT:TEXT with EDGE north, east, south or west")
        RELAYOUT["pin_causes"].append((level, edge, shift, text))
    args.base_label = args.base_label or str(args.base)
    args.eco_label = args.eco_label or str(args.eco)
    start = time.monotonic()
    absent = [str(folder) for folder in (args.base, args.eco) if not folder.is_dir()]
    if absent:
        verdict = f"chip view FAIL: no hand-off folder {' or '.join(absent)}"
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "report.txt").write_text(verdict + "\n")
        (args.out / "excerpt.rst").unlink(missing_ok=True)
        print(verdict)
        sys.exit(1)

    modes = {}
    for item in args.mode:
        level, _, mode = item.partition(":")
        modes.setdefault(level, []).append(mode)

    levels = []
    for level in args.levels:
        results = [
            compare_file("LEF", f"{level}.lef", args.base, args.eco, compare_lef, level),
            compare_file("DEF", f"{level}.def", args.base, args.eco, compare_def),
            compare_file("pin order", f"{level}_pins.csv", args.base, args.eco, compare_pin_order),
        ]
        for name in level_files(level, (args.base, args.eco), args.corners, modes):
            results.append(compare_file("Liberty", name, args.base, args.eco, compare_liberty, args.max_shift))
        levels.append((level, results))

    summary = [f"chip view of {args.eco_label} ({args.eco}) against {args.base_label} ({args.base})"]
    if args.max_shift is not None:
        summary.append(f"arcs may move by at most {args.max_shift:g} ns")
    details = []
    verdicts = []
    for level, results in levels:
        summary += ["", level]
        for result in results:
            summary.append(f"  {'FAIL' if result.failures else 'ok  '}  {result.title}: {result.summary}")
            summary += [f"          {message}" for message in result.failures[:SHOWN]]
            if len(result.failures) > SHOWN:
                summary.append(f"          and {len(result.failures) - SHOWN} more faults")
            summary += [f"          note: {message}" for message in result.notes]
            if result.details:
                details += ["", f"{result.title.split()[-1]}"] + [f"  {line}" for line in result.details]

        libraries = [result for result in results if result.title.startswith("Liberty")]
        summary += ["", f"  {'library':<36} {'pins':>5} {'arcs':>6} {'moved':>6} {'largest ns':>11}  arc"]
        for result in libraries:
            largest, arc = (f"{result.moved[0][0]:.4f}", result.moved[0][1]) if result.moved else ("-", "-")
            summary.append(f"  {result.title.split()[1]:<36} {result.pins:>5} {result.arcs:>6} "
                           f"{len(result.moved):>6} {largest:>11}  {arc}")
        if args.load is not None:
            summary += ["", f"  {'library, outputs at ' + format(args.load, 'g') + ' pF':<36} "
                            f"{'moved':>6} {'largest ns':>11}  arc"]
            for result in libraries:
                largest, arc = ((f"{result.at_load[0][0]:.4f}", result.at_load[0][1]) if result.at_load
                                else ("-", "-"))
                summary.append(f"  {result.title.split()[1]:<36} {len(result.at_load):>6} {largest:>11}  {arc}")

        faults = sum(len(result.failures) for result in results)
        moved = sum(len(result.moved) for result in libraries)
        arcs = sum(result.arcs for result in libraries)
        largest = max(((result.moved[0][0], result.moved[0][1], result.title.split()[1])
                       for result in libraries if result.moved), key=lambda item: item[0], default=None)
        movement = (f"{moved} of {arcs} arcs moved, largest {largest[0]:.4f} ns at {largest[1]} in {largest[2]}"
                    if largest else f"no arc moved of {arcs}")
        if faults:
            faulty = [result.title for result in results if result.failures]
            verdicts.append(f"{level} FAIL: {counted(faults, 'fault')} in {listing(faulty, 4)}; {movement}")
        elif args.relayout:
            old, new = RELAYOUT["outlines"].get(level, (("?", "?"), ("?", "?")))
            verdicts.append(f"{level} PASS: ports, pin shapes and layers, pin edges and pin order kept; outline "
                            f"{old[0]} x {old[1]} to {new[0]} x {new[1]} um, "
                            f"{counted(len(RELAYOUT['moves'].get(level, {})), 'pin')} moved"
                            f"{unexplained_text(level)}, "
                            f"{len(libraries)} Liberty models matched; {movement}")
        else:
            verdicts.append(f"{level} PASS: LEF, outline, pins and pin order equal, "
                            f"{len(libraries)} Liberty models matched; {movement}")

    moved = [(item[0], item[1], result.title.split()[1])
             for _, results in levels for result in results for item in result.moved]
    failing = [verdict for verdict in verdicts if verdict.split()[1].startswith("FAIL")]
    if failing:
        verdicts.append(f"chip view FAIL: {counted(len(failing), 'level')} failed")
    elif moved:
        largest = max(moved, key=lambda item: item[0])
        verdicts.append(f"chip view PASS: {counted(len(moved), 'arc')} moved, largest {largest[0]:.4f} ns "
                        f"at {largest[1]} in {largest[2]}")
    else:
        verdicts.append("chip view PASS: no arc moved")
    summary += [""] + verdicts
    summary.append(f"compared in {time.monotonic() - start:.1f} s")
    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "report.txt"
    legend = ["", "moved arcs and pin values (relative changes where the old value is at least 10 ps)"]
    report.write_text("\n".join(summary + (legend + details if details else [])) + "\n")
    write_excerpt(args.out / "excerpt.rst", levels, args)

    print("\n".join(summary[:-len(verdicts) - 1]))
    if details:
        print(f"\nmoved arcs and pin values, first {SHOWN * 2} lines ({report} has them all)")
        print("\n".join(details[:SHOWN * 2]))
    print("\n" + "\n".join(summary[-len(verdicts) - 1:]))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
