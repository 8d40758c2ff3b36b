"""Figures of a patched layout against its base: the cell count with the spares apart, and the nets whose wires changed."""

import os
import re


def read_nets(path):
    """Each net's wire segments, in order of their text, since the writer's order may change."""
    nets = {}
    inside = False
    name = None
    segments = []
    routed = False
    with open(path) as file:
        for line in file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if line.startswith("    - "):
                name = text.split()[1]
                segments = []
                routed = False
            match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*)", text)
            if match:
                routed = True
                segments.append(match.group(1).rstrip(" ;"))
            elif routed and text not in (";", ""):
                segments[-1] += " " + text.rstrip(" ;")
            if text.endswith(";") and name is not None:
                nets[name] = tuple(sorted(segments))
                name = None
    return nets


environment = os.environ
counts = {}
with open(environment["COUNT"]) as file:
    for line in file:
        key, value = line.split()
        counts[key] = float(value) if "." in value else int(value)

spares = 0
with open(environment["CELLS"]) as file:
    for line in file:
        words = line.split()
        if words[0] == "added" and words[1].startswith(environment["SPARE_PREFIX"]):
            spares += 1

base = read_nets(environment["BASE_DEF"])
patched = read_nets(environment["ECO_DEF"])
rerouted = sum(1 for name, wiring in patched.items() if name in base and base[name] != wiring)
added = sum(1 for name in patched if name not in base)
removed = sum(1 for name in base if name not in patched)

patch_added = counts["cells_added"] - spares
changed = patch_added + counts["cells_removed"] + counts["cells_resized"] + counts["cells_moved"]
print(f"base_cells {counts['base_cells']}")
print(f"cells_added {patch_added}")
print(f"cells_removed {counts['cells_removed']}")
print(f"cells_resized {counts['cells_resized']}")
print(f"cells_moved {counts['cells_moved']}")
print(f"cells_changed {changed}")
print(f"cells_changed_pct {100.0 * changed / counts['base_cells']:.3f}")
print(f"cells_allowed {counts['cells_allowed']}")
print(f"spare_cells_added {spares}")
print(f"cells_changed_with_spares_pct {100.0 * (changed + spares) / counts['base_cells']:.3f}")
print(f"nets_rerouted {rerouted}")
print(f"nets_added {added}")
print(f"nets_removed {removed}")
