#!/usr/bin/env python3
"""Write a copy of a block's timing view whose outputs take their clock-to-output arcs from another corner's view."""
import re
import sys

target_path, source_path, out_path = sys.argv[1:4]


def fail(message):
    sys.exit(f"output_arcs: {message}")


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


def groups(text, pattern, start=0, end=None):
    end = len(text) if end is None else end
    found = []
    for match in re.finditer(pattern, text[start:end]):
        begin = start + match.start()
        if found and begin < found[-1][1]:
            continue
        found.append((begin, group_end(text, begin), match))
    return found


def clock_arcs(text, pin_start, pin_end):
    arcs = []
    for begin, end, _ in groups(text, r"\n\s*timing\(\)\s*\{", pin_start, pin_end):
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text[begin:end]):
            arcs.append((begin, end))
    return arcs


def arc_key(arc):
    return (re.search(r'related_pin\s*:\s*"([^"]+)"', arc).group(1), re.search(r"timing_type\s*:\s*(\w+)", arc).group(1),
            "sdf_cond" in arc)


def output_pins(text):
    pins = {}
    for begin, end, match in groups(text, r'\n\s*pin\("([^"]+)"\)\s*\{'):
        if re.search(r"direction\s*:\s*output\s*;", text[begin:end]):
            pins[match.group(1)] = (begin, end)
    return pins


with open(target_path) as source:
    target = source.read()
with open(source_path) as source:
    other = source.read()

# The other view's table templates come along under names of their own.
templates = groups(other, r"\n\s*lu_table_template\((\w+)\)\s*\{")
if not templates:
    fail(f"{source_path} has no table templates")
renamed = "".join(re.sub(r"lu_table_template\((\w+)\)", r"lu_table_template(other_\1)", other[begin:end])
                  for begin, end, _ in templates)

target_pins, other_pins = output_pins(target), output_pins(other)
if set(target_pins) != set(other_pins):
    fail(f"the views' outputs differ: {sorted(set(target_pins) ^ set(other_pins))[:5]}")

replaced = 0
for name in sorted(target_pins, key=lambda pin: target_pins[pin][0], reverse=True):
    begin, end = target_pins[name]
    target_arcs = clock_arcs(target, begin, end)
    other_arcs = clock_arcs(other, *other_pins[name])
    if len(target_arcs) != len(other_arcs):
        fail(f"pin {name} has {len(target_arcs)} clock arcs in {target_path}, {len(other_arcs)} in {source_path}")
    for (arc_begin, arc_end), (other_begin, other_end) in reversed(list(zip(target_arcs, other_arcs))):
        arc, other_arc = target[arc_begin:arc_end], other[other_begin:other_end]
        if arc_key(arc) != arc_key(other_arc):
            fail(f"pin {name}: arc {arc_key(arc)} stands against {arc_key(other_arc)}")
        target = target[:arc_begin] + re.sub(r"\((template_\w+)\)", r"(other_\1)", other_arc) + target[arc_end:]
        replaced += 1

if not replaced:
    fail(f"{target_path} has no clock-to-output arc")
last_template = groups(target, r"\n\s*lu_table_template\((\w+)\)\s*\{")[-1][1]
target = target[:last_template] + renamed + target[last_template:]

with open(out_path, "w") as out:
    out.write(target)
print(f"output_arcs: {replaced} clock-to-output arcs of {source_path} in a copy of {target_path}")
