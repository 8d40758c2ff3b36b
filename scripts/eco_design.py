#!/usr/bin/env python3
"""Writes a design description from design.json with core_clk at another period.

Usage: eco_design.py SOURCE TARGET [PERIOD_NS]. The period defaults to the ECO database's 7.0 ns;
the 160 MHz grade's description is written with 6.25.
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
period = float(sys.argv[3]) if len(sys.argv) > 3 else 7.0
design = json.load(open(source))
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = period
        clock["target_ns"] = period
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
