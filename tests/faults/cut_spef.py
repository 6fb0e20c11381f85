#!/usr/bin/env python3
"""Deliberate test bug: an extraction that ends after half of its nets."""
import os
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()
nets = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
if not nets:
    sys.exit(f"fault: no *D_NET in {path}")
cut = nets[len(nets) // 2]
print(f"fault: {path} cut before net {len(nets) // 2} of {len(nets)}")

# a new file renamed over the old, so that a linked copy is never written through
with open(path + ".fault", "w") as handle:
    handle.writelines(lines[:cut])
os.replace(path + ".fault", path)
