#!/usr/bin/env python3
"""Figures of the chip-level trial of the block's abstract, with a verdict on each."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


class Refused(Exception):
    pass


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name, path):
    found = re.search(rf"^{name}\b.*?$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise Refused(f"{path} has no {name} section")
    return found.group(1)


# Technology LEF: routing widths and the metal layers of each via
def read_technology(path):
    widths = {}
    metals = []
    vias = {}
    kind = name = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if kind is None and not line[0].isspace() and words[0] in ("LAYER", "VIA", "Via") and len(words) > 1:
                kind, name, body = words[0].upper(), words[1], []
            elif kind is not None and words[:2] == ["END", name]:
                if kind == "LAYER" and ["TYPE", "ROUTING", ";"] in [entry[:3] for entry in body]:
                    width = [entry[1] for entry in body if entry[0] == "WIDTH"]
                    if not width:
                        raise Refused(f"routing layer {name} of {path} has no WIDTH")
                    widths[name] = float(width[0])
                    metals.append(name)
                elif kind == "VIA":
                    layers = [entry[1] for entry in body if entry[0] == "LAYER" and entry[1] in widths]
                    cuts = sum(1 for entry in body if entry[0] == "RECT") - 2
                    if len(layers) == 2:
                        vias[name] = (layers, max(cuts, 1))
                kind = None
            elif kind is not None:
                body.append(words)
    if not widths or not vias:
        raise Refused(f"{path} has no routing layers or vias")
    return widths, metals, vias


# Block LEF: outline, pins and obstructions
def read_block(path, macro):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not found:
        raise Refused(f"{path} has no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        raise Refused(f"macro {macro} in {path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"\bUSE (\w+)", pin)
        if not use:
            raise Refused(f"pin {name} of {macro} has no USE")
        pins[name] = (use.group(1), shapes(pin, f"pin {name}"))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = shapes(obstruction.group(1), "OBS") if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text, what):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise Refused(f"{what}: shape without a layer or four corners: {line.strip()}")
            found.append((layer, tuple(float(word) for word in words[1:5])))
        elif words and words[0] not in ("PORT", "END", "DIRECTION", "USE", "CLASS", "SHAPE") \
                and not words[0].startswith("ANTENNA"):
            raise Refused(f"{what}: line not read: {line.strip()}")
    return found


# Floorplan script: side and layer of each group of ports
def read_floorplan(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    groups = {}
    rules = []
    sides = {"$die_bottom": "south", "$die_top": "north", "$die_left": "west", "$die_right": "east"}
    for line in lines:
        if line.startswith("set ") and "ports_like" in line:
            name = line.split()[1]
            groups[name] = re.findall(r"\[ports_like (\S+?)\]", line)
        elif line.startswith("spread_pins "):
            words = tcl_words(line)
            patterns = re.findall(r"\[ports_like (\S+?)\]", words[1]) or groups.get(words[1].lstrip("$"))
            x0, y0, x1, y1 = words[3:7]
            side = sides.get(y0) if y0 == y1 else sides.get(x0) if x0 == x1 else None
            if not patterns or side is None:
                raise Refused(f"{path}: pin placement not read: {line}")
            rules.extend((pattern, side, words[2]) for pattern in patterns)
        elif line.startswith("place_pin "):
            options = tcl_words(line)
            name = re.search(r"-pin_name (\S+)", line)
            layer = re.search(r"-layer (\S+)", line)
            location = options[options.index("-location") + 1] if "-location" in options[:-1] else ""
            words = tcl_words(location[1:-1]) if location.startswith("[list ") else []
            side = None
            if len(words) == 3:
                side = sides.get(words[2]) if words[2] in ("$die_bottom", "$die_top") else sides.get(words[1])
            if not name or not layer or side is None:
                raise Refused(f"{path}: pin placement not read: {line}")
            rules.append((name.group(1), side, layer.group(1)))
    if not rules:
        raise Refused(f"{path} places no pins that could be read")
    return rules


def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


# IR feed points: the y of each line on which the chip's straps are assumed
def read_feed_lines(path):
    with open(path) as stream:
        points = re.findall(r'\[\s*"TopMetal1"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', stream.read())
    if not points:
        raise Refused(f"{path} has no TopMetal1 feed points")
    return sorted({float(y) for _, y in points})


# Trial DEF
def read_trial(path, widths, tech_vias):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Refused(f"{path} has no UNITS")
    units = int(units.group(1))

    vias = dict(tech_vias)
    if re.search(r"^VIAS\b", text, re.M):
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "VIAS", path), re.S | re.M):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            if layers:
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[name] = ([layers.group(1), layers.group(2)], cuts)

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS", path), re.M):
        components[name] = (master, int(x), int(y), orient)

    pins = {}
    for statement in statements(section(text, "PINS", path)):
        name = statement[1]
        body = " ".join(statement)
        net = re.search(r"\+ NET (\S+)", body)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not net or not layer or not place:
            raise Refused(f"{path}: pin {name} is not placed with one shape")
        box = orient_box([int(value) for value in layer.groups()[1:]], place.group(3))
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (net.group(1), layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))

    nets = {}
    for statement in statements(section(text, "NETS", path)):
        nets[statement[1]] = routed_shapes(statement, widths, vias, units, path)

    special = defaultdict(lambda: {"stripes": [], "vias": []})
    for statement in statements(section(text, "SPECIALNETS", path)):
        name = statement[1]
        for path_words in split_paths(statement):
            layer, width = path_words[0], int(path_words[1])
            points = read_points(path_words[2:])
            via = [word for word in path_words[2:] if word in vias]
            if via:
                special[name]["vias"].append((vias[via[0]], points[0]))
            elif len(points) == 2:
                special[name]["stripes"].append((layer, width, points[0], points[1]))
    return units, components, pins, nets, special


def statements(text):
    words = tokens(text)
    found = []
    current = None
    for word in words:
        if word == "-" and current is None:
            current = ["-"]
        elif word == ";" and current is not None:
            found.append(current)
            current = None
        elif current is not None:
            current.append(word)
    return found


def split_paths(statement):
    paths = []
    current = None
    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement) and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            paths.append(current)
            index += 2
            continue
        if word == "+" and current is not None:
            if index + 1 < len(statement) and statement[index + 1] == "SHAPE":
                index += 3
                continue
            current = None
        elif word == "NEW" and current is not None:
            current = []
            paths.append(current)
        elif current is not None:
            current.append(word)
        index += 1
    return paths


def read_points(words):
    points = []
    last = None
    index = 0
    while index < len(words):
        if words[index] == "(" and index > 0 and words[index - 1] == "RECT":
            index += 6
            continue
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            points.append((x, y, extension))
            index = end + 1
            continue
        index += 1
    return points


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    if orient not in turned:
        raise Refused(f"orientation {orient} not read")
    return turned[orient]


# Metal of a routed net, as boxes on layers; a via is a point on both of its metals
def routed_shapes(statement, widths, vias, units, path):
    found = []
    for words in split_paths(statement):
        layer = words[0]
        index = 1
        if index < len(words) and words[index] == "MASK":
            index += 2
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = round(widths[layer] * units / 2)
                extension = int(values[2]) if len(values) > 2 else half
                if last is not None:
                    found.append(((layer,), segment_box(last, (x, y), half, extension)))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                found.append(((layer,), (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
                index += 7
            elif word in vias:
                found.append((tuple(vias[word][0]), (last[0], last[1], last[0], last[1])))
                other = [via_layer for via_layer in vias[word][0] if via_layer != layer]
                if len(other) != 1:
                    raise Refused(f"{path}: via {word} does not join {layer}")
                layer = other[0]
                index += 1
            elif word in ("MASK", "TAPER", "VIRTUAL", "STYLE"):
                raise Refused(f"{path}: routing word {word} not read in net {statement[1]}")
            else:
                raise Refused(f"{path}: routing word {word} not read in net {statement[1]}")
        if last is None:
            raise Refused(f"{path}: a path of net {statement[1]} has no point")
    return found


def segment_box(start, end, half, extension):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        return (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
    return (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)


# Violation reports: an entry starts with its type, and its other lines are indented
def count_violations(path):
    count = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line[0].isspace():
                raise Refused(f"{path}: line not read: {line.strip()}")
    return count


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def joined(shapes, start, goal):
    reached = {start}
    frontier = [start]
    while frontier:
        index = frontier.pop()
        layers, box = shapes[index]
        for other, (other_layers, other_box) in enumerate(shapes):
            if other not in reached and set(layers) & set(other_layers) and touch(box, other_box):
                reached.add(other)
                frontier.append(other)
    return goal in reached


def side_of(box, size):
    x0, y0, x1, y1 = box
    distances = {"south": y0, "north": size[1] - y1, "west": x0, "east": size[0] - x1}
    side = min(distances, key=distances.get)
    return side, distances[side]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--power-sources", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--route-drc", required=True)
    parser.add_argument("--die-drc", required=True)
    parser.add_argument("--chip-layer", default="TopMetal2")
    parser.add_argument("--chip-cut", default="TopVia2")
    parser.add_argument("--block-supply-layer", default="TopMetal1")
    args = parser.parse_args()

    results = []

    def verdict(passed, text):
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'}  {text}")

    # Views and the project's own figures
    try:
        widths, metals, tech_vias = read_technology(args.tech_lef)
        size, block_pins, obstructions = read_block(args.block_lef, args.block)
        rules = read_floorplan(args.floorplan)
        feed_lines = read_feed_lines(args.power_sources)
        signal = {name: boxes for name, (use, boxes) in block_pins.items() if use not in ("POWER", "GROUND")}
        if not signal:
            raise Refused(f"{args.block_lef} has no signal pins")
    except (OSError, Refused, ValueError) as error:
        print(f"FAIL  the views could not be read: {error}")
        return 1

    # Outline
    drawn = [box for _, box in obstructions] + [box for _, boxes in block_pins.values() for _, box in boxes]
    # The pins and obstructions must fill the outline from its origin, or the chip reserves a strip that the block
    # does not use and finds the edge pins inside the outline.
    span = (min(box[0] for box in drawn), min(box[1] for box in drawn),
            max(box[2] for box in drawn), max(box[3] for box in drawn))
    verdict(max(abs(span[0]), abs(span[1]), abs(span[2] - size[0]), abs(span[3] - size[1])) < 0.0005,
            f"outline {size[0]:.2f} x {size[1]:.2f} um; pins and obstructions span "
            f"({span[0]:.2f}, {span[1]:.2f}) to ({span[2]:.2f}, {span[3]:.2f}) um")

    # Session's results
    # A session that stopped early leaves some of these missing, and then each figure that needs them fails.
    trial = None
    try:
        units, components, top_pins, nets, special = read_trial(args.def_file, widths, tech_vias)
        with open(args.report) as stream:
            figures = dict(line.split(None, 1) for line in stream.read().splitlines() if line.strip())
        violations = int(figures["route_violations"])
        antennas = int(figures["antenna_violations"])
        added = int(figures["added_cells"])
        route_entries = count_violations(args.route_drc)
        die_entries = count_violations(args.die_drc)
        if components.get(args.instance, ("",))[0] != args.block:
            raise Refused(f"{args.instance} of {args.block} is not in {args.def_file}")
        _, block_x, block_y, orient = components[args.instance]
        if orient != "N":
            raise Refused(f"{args.instance} is placed {orient}, and only N is read")
        trial = True
    except (OSError, Refused, ValueError, KeyError, IndexError) as error:
        verdict(False, f"the session's results could not be read: {error}")

    def in_top(box):
        return tuple(round(value * units) + (block_x if index % 2 == 0 else block_y) for index, value in enumerate(box))

    # Signal pins, each joined by metal to its top port
    if trial:
        port_of = {net: (name, layer, box) for name, (net, layer, box) in top_pins.items()}
        missing = []
        for name, boxes in sorted(signal.items()):
            layer, box = boxes[0]
            if name not in port_of or name not in nets:
                missing.append(f"{name} (no port or net)")
                continue
            _, port_layer, port_box = port_of[name]
            shapes = nets[name] + [((layer,), in_top(box)), ((port_layer,), port_box)]
            if not joined(shapes, len(shapes) - 1, len(shapes) - 2):
                missing.append(name)
        verdict(not missing, f"signal pins joined to their top ports by metal: {len(signal) - len(missing)} of {len(signal)}"
                + (f"; open: {', '.join(missing[:8])}" if missing else ""))

        verdict(violations == 0 and route_entries == 0 and die_entries == 0,
                f"design rule violations: {violations} at the end of the route, {route_entries} in the router's "
                f"report, {die_entries} in the check of the whole die")
        verdict(antennas == 0, f"antenna violations on the top's nets: {antennas}")
        if added:
            print(f"note  the router added {added} cell(s): {figures.get('added_cell_names', '')}")

    # Supply: a via from every chip strap to every block strap of its net that it crosses
    for net in ("VDD", "VSS"):
        if not trial:
            verdict(False, f"{net}: crossings not counted, the session left no layout")
            continue
        straps = [in_top(box) for layer, box in block_pins.get(net, ("", []))[1] if layer == args.block_supply_layer]
        straps = [box for box in straps if box[3] - box[1] > box[2] - box[0]]
        lines = [round(line * units) + block_y for line in feed_lines]
        expected = {(index, line) for index, box in enumerate(straps) for line in lines if box[1] <= line <= box[3]}
        chip_straps = [(start, end, width) for layer, width, start, end in special[net]["stripes"]
                       if layer == args.chip_layer and start[1] == end[1]]
        crossings = defaultdict(int)
        stray = 0
        for (layers, cuts), (x, y, _) in special[net]["vias"]:
            if set(layers) != {args.block_supply_layer, args.chip_layer}:
                continue
            strap = [index for index, box in enumerate(straps) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            over = [start[1] for start, end, width in chip_straps if abs(y - start[1]) <= width / 2]
            if len(strap) != 1 or len(over) != 1:
                stray += 1
                continue
            line = max((line for line in lines if line <= over[0]), default=None)
            crossings[(strap[0], line)] += cuts
        joined_crossings = expected & set(crossings)
        offsets = [min(strap[0][1] - line for strap in chip_straps if strap[0][1] >= line) for line in lines
                   if any(strap[0][1] >= line for strap in chip_straps)]
        cuts = [crossings[key] for key in joined_crossings]
        verdict(bool(straps) and len(joined_crossings) == len(expected) and stray == 0 and len(chip_straps) == len(lines),
                f"{net}: {len(joined_crossings)} of {len(expected)} crossings with its {len(straps)} "
                f"{args.block_supply_layer} straps joined by {args.chip_cut}, {min(cuts, default=0)} to "
                f"{max(cuts, default=0)} cuts each; {len(chip_straps)} {args.chip_layer} straps for {len(lines)} "
                f"feed lines, {max(offsets, default=0) / units:.2f} um above them at most; {stray} vias off the crossings")

    # Obstructions
    layers = sorted({layer for layer, _ in obstructions}, key=lambda layer: metals.index(layer) if layer in metals else -1)
    chip = [layer for layer, _ in obstructions if layer in (args.chip_layer, args.chip_cut)]
    chip += [name for name, (_, boxes) in block_pins.items() for layer, _ in boxes if layer in (args.chip_layer, args.chip_cut)]
    verdict(not chip, f"obstructions of the abstract on {', '.join(layers) or 'no layer'}; "
            f"shapes on {args.chip_layer} or {args.chip_cut}: {len(chip)}")

    # Pin sides and layers against the floorplan
    table = []
    unmatched = []
    for name, boxes in sorted(signal.items()):
        layer, box = boxes[0]
        side, inset = side_of(box, size)
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            unmatched.append(name)
            continue
        table.append((rule, side, layer, inset))
    print()
    print(f"{'Ports':<14} {'Floorplan':<16} {'Abstract':<16} {'Inset um':>8} {'Pins':>5}  Result")
    wrong = 0
    for rule in rules:
        rows = [row for row in table if row[0] == rule]
        found = sorted({f"{side} {layer}" for _, side, layer, _ in rows})
        good = bool(rows) and found == [f"{rule[1]} {rule[2]}"]
        wrong += 0 if good else 1
        inset = max((row[3] for row in rows), default=0.0)
        print(f"{rule[0]:<14} {rule[1] + ' ' + rule[2]:<16} {', '.join(found) or 'none':<16} {inset:>8.2f} "
              f"{len(rows):>5}  {'pass' if good else 'FAIL'}")
    print()
    verdict(wrong == 0 and not unmatched, f"pin sides and layers as the floorplan places them: {len(table)} pins in "
            f"{len(rules)} groups, {wrong} groups differ, {len(unmatched)} pins in no group"
            + (f" ({', '.join(unmatched[:5])})" if unmatched else ""))

    passed = sum(results)
    print(f"abstract trial: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) and trial else 1


if __name__ == "__main__":
    sys.exit(main())
