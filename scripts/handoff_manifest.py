#!/usr/bin/env python3
"""Write the manifest of the hand-off views: size and SHA-256 of each file, and the commit they were built from."""
import hashlib
import os
import subprocess
import sys

manifest, views = sys.argv[1], sys.argv[2:]


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.rstrip("\n")


commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no").splitlines()

lines = [f"commit {commit}"]
if changed:
    lines.append(f"tree dirty: {len(changed)} tracked files differ from the commit")
    lines += [f"  {line}" for line in changed]
else:
    lines.append("tree clean")
lines.append("")
lines.append(f"{'bytes':>12}  sha256{' ' * 60}file")
for view in views:
    if not os.path.isfile(view) or os.path.getsize(view) == 0:
        sys.exit(f"handoff_manifest: {view} is missing or empty")
    digest = hashlib.sha256()
    with open(view, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{os.path.getsize(view):>12}  {digest.hexdigest()}  {os.path.relpath(view, os.path.dirname(manifest))}")

with open(manifest, "w") as target:
    target.write("\n".join(lines) + "\n")
