#!/usr/bin/env python3
"""Compare the SHA-256 of a hand-off abstract, without its ANTENNA lines, with that of a released one."""
import hashlib
import re
import sys

lef, expected, release = sys.argv[1:4]

try:
    with open(lef, "rb") as source:
        lines = source.read().splitlines(keepends=True)
except OSError as error:
    sys.exit(f"handoff lef: {error}")

antenna = re.compile(rb"^\s*ANTENNA")
kept = [line for line in lines if not antenna.match(line)]
if not any(line.strip().startswith(b"MACRO ") for line in kept):
    sys.exit(f"handoff lef: {lef} holds no macro")
digest = hashlib.sha256(b"".join(kept)).hexdigest()

left_out = len(lines) - len(kept)
if digest != expected:
    print(f"FAIL {lef}: SHA-256 without its {left_out} ANTENNA lines is {digest}, release {release}'s is {expected}")
    sys.exit(1)
print(f"handoff lef: {lef}: SHA-256 without its {left_out} ANTENNA lines is {digest}, as release {release}'s")
