#!/usr/bin/env python3
"""Writes the ECO's design description from design.json, with core_clk at 7.0 ns."""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 7.0
        clock["target_ns"] = 7.0
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
