#!/usr/bin/env python3
"""Deliberate test bug: the compute reset synchronizer of a netlist loses its asynchronous reset."""
import os
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# RESETN of both stages tied high
flop = re.compile(r"(\\u_reset_sync_clk\.stage[12]\$\S*\s+\([^;]*?\.RESETN\()([^)]*)(\))")
text, count = flop.subn(r"\g<1>1'b1\g<3>", text)
if count != 2:
    sys.exit(f"fault: {count} reset synchronizer flops found in {path}, 2 expected")
print(f"fault: RESETN of both stages of u_reset_sync_clk tied high in {path}")

# a new file renamed over the old, so that a linked copy is never written through
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
