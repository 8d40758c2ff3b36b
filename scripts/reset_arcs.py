#!/usr/bin/env python3
"""Put the reset inputs' arcs of a second timing model, written with their synchronizers' clock pins at zero
latency, into the block's timing view."""
import re
import sys

model_path, reset_model_path, view_path, corner_lib = sys.argv[1:5]
ports = sys.argv[5:]


def fail(message):
    sys.exit(f"reset_arcs: {message}")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def pin_group(text, port, path):
    match = re.search(rf'\n\s*pin\("{re.escape(port)}"\)\s*\{{', text)
    if not match:
        fail(f"{path} has no pin {port}")
    return match.start(), group_end(text, match.start())


def clock_tree_paths(text):
    # The zero latency can only lower the clock's tree paths in the second model, the shortest and,
    # where a synchronizer is the clock's latest sink, the longest too.
    kept, paths, start = [], [], 0
    for match in re.finditer(r"\n\s*timing\(\)\s*\{", text):
        if match.start() < start:
            continue
        end = group_end(text, match.start())
        kind = re.search(r"timing_type : (min|max)_clock_tree_path;", text[match.start():end])
        if kind:
            tables = [[float(value) for value in re.findall(r"-?[0-9]+\.[0-9]+", table)]
                      for table in re.findall(r"values\(([^)]*)\)", text[match.start():end])]
            paths.append((kind.group(1), tables))
            kept.append(text[start:match.start()])
            start = end
    kept.append(text[start:])
    return "".join(kept), paths


def nominal(text, path):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\n\s*{key}\s*:\s*(-?[0-9.]+)\s*;", text)
        if not match:
            fail(f"{path} has no {key}")
        found[key] = float(match.group(1))
    return found


with open(model_path) as source:
    model = source.read()
with open(reset_model_path) as source:
    reset_model = source.read()
with open(corner_lib) as source:
    corner = nominal(source.read(), corner_lib)
if nominal(model, model_path) != corner:
    fail(f"{model_path} is not at the corner of {corner_lib}: {nominal(model, model_path)} against {corner}")

# Both models must agree outside the reset pins.
rest, reset_rest = model, reset_model
for port in ports:
    start, end = pin_group(rest, port, model_path)
    rest = rest[:start] + rest[end:]
    start, end = pin_group(reset_rest, port, reset_model_path)
    reset_rest = reset_rest[:start] + reset_rest[end:]
rest, paths = clock_tree_paths(rest)
reset_rest, reset_paths = clock_tree_paths(reset_rest)
if rest != reset_rest:
    fail(f"{reset_model_path} differs from {model_path} outside the pins {' '.join(ports)}")
if [kind for kind, _ in paths] != [kind for kind, _ in reset_paths]:
    fail(f"{reset_model_path} and {model_path} have different clock tree paths")
for (kind, tables), (_, reset_tables) in zip(paths, reset_paths):
    if len(tables) != len(reset_tables):
        fail(f"a {kind} clock tree path of {reset_model_path} has {len(reset_tables)} tables against {len(tables)}")
    for values, reset_values in zip(tables, reset_tables):
        # a scalar stands for every entry of the table
        if len(reset_values) == 1:
            reset_values = reset_values * len(values)
        if len(values) == 1:
            values = values * len(reset_values)
        if len(values) != len(reset_values):
            fail(f"a {kind} clock tree path of {reset_model_path} has a table of another size")
        if any(after > before + 1e-5 for before, after in zip(values, reset_values)):
            fail(f"a {kind} clock tree path of {reset_model_path} is longer than in {model_path}")

view = model
for port in ports:
    start, end = pin_group(reset_model, port, reset_model_path)
    replacement = reset_model[start:end]
    start, end = pin_group(view, port, model_path)
    if view[start:end] == replacement:
        fail(f"the arcs of {port} are the same in both models")
    arcs = re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);\s*\w+\(\w+\) \{\s*values\("(-?[0-9.]+)',
                      view[start:end] + replacement)
    half = len(arcs) // 2
    for (clock, kind, before), (_, _, after) in zip(arcs[:half], arcs[half:]):
        print(f"reset_arcs: {port} {kind} {clock}: {float(before):+.4f} -> {float(after):+.4f} ns")
    view = view[:start] + replacement + view[end:]

header = view.index("{", view.index("library (")) + 1
note = ("\n  /* The arcs of " + ", ".join(ports) + " come from a second model with their synchronizers' clock pins"
        "\n     at zero latency, because their bound ignores clock latency (scripts/reset_arcs.py). */")
with open(view_path, "w") as target:
    target.write(view[:header] + note + view[header:])
