#!/usr/bin/env python3
"""Deliberate test bug: coarse_done reaches its loads three clk cycles late in a netlist."""
import os
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# the coarse_done flop, its inverted output and the ungated clock of the sequencer
driver = re.search(r"^\s*\w+\s+\\coarse_done\$\S*\s+\([^;]*;", text, re.M)
if driver is None:
    sys.exit(f"fault: no coarse_done flop in {path}")
net = re.search(r"\.QN\(([^()]*?)\s*\)", driver.group(0)).group(1)
clock = re.search(r"\\u_sequencer\.\S+\s+\(\s*\.CLK\(([^()]*?)\s*\)", text).group(1)

# every functional load moves to the late copy; SI pins stay on the chain
load = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
late = "fault_coarse_done_late_n"
moved = 0


def move(match):
    global moved
    if match.group(1) in ("SI", "QN"):
        return match.group(0)
    moved += 1
    return f".{match.group(1)}({late})"


head = load.sub(move, text[:driver.start()])
tail = load.sub(move, text[driver.end():])
if moved == 0:
    sys.exit(f"fault: {net} has no load in {path}")

# three flops and an inverter, since each DFFHQN stage inverts
stages = f"""
 wire fault_coarse_done_1;
 wire fault_coarse_done_2;
 wire fault_coarse_done_3;
 wire {late};
 DFFHQNx1_ASAP7_75t_R fault_coarse_done_stage1 (.CLK({clock}), .D({net}), .QN(fault_coarse_done_1));
 DFFHQNx1_ASAP7_75t_R fault_coarse_done_stage2 (.CLK({clock}), .D(fault_coarse_done_1), .QN(fault_coarse_done_2));
 DFFHQNx1_ASAP7_75t_R fault_coarse_done_stage3 (.CLK({clock}), .D(fault_coarse_done_2), .QN(fault_coarse_done_3));
 INVx1_ASAP7_75t_R fault_coarse_done_invert (.A(fault_coarse_done_3), .Y({late}));
"""
end = tail.rindex("endmodule")
text = head + driver.group(0) + tail[:end] + stages + tail[end:]
print(f"fault: {moved} loads of {net} (coarse_done inverted) three cycles late on {clock} in {path}")

# a new file renamed over the old, so that a linked copy is never written through
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
