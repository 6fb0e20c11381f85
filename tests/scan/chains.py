#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, walked back from each scan_out."""
import argparse
import re
import sys

CHAIN_COUNT = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

PORT = re.compile(r"\s*input\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|([.(){},])")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.inputs = set()
        self.portless_types = set()
        self.pinned_types = set()
        self.problems = []

        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            self.read_statement(statement)

        self.portless_types -= self.pinned_types

    def read_statement(self, statement):
        tokens = [match.group(1) or match.group(2) or match.group(3) or match.group(4)
                  for match in TOKEN.finditer(statement)]
        if not tokens:
            return

        # input ports, one entry per bit
        keyword = tokens[0]
        if keyword in ("module", "endmodule", "wire", "output"):
            return
        if keyword == "input":
            declaration = PORT.match(statement)
            for name in declaration.group(3).split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(1):
                    high, low = int(declaration.group(1)), int(declaration.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
            return
        if keyword == "assign":
            self.problems.append(f"assign statement not handled: {statement.strip()}")
            return

        # cell instance
        cell, instance = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                nets = []
                position += 2
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                    position += 1
                pins[pin] = nets
            position += 1

        if not pins:
            self.portless_types.add(cell)
            return
        self.pinned_types.add(cell)
        self.cells[instance] = cell
        self.connections[instance] = pins
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net in self.driver:
                        self.problems.append(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def net(self, instance, pin):
        nets = self.connections[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def walk_chain(netlist, chain, claimed):
    """Flops from scan_out back to scan_in, buffer and inverter counts, and the error if any."""
    flops = []
    buffers = 0
    inverters = 0
    net = f"scan_out[{chain}]"
    while True:
        if net in netlist.inputs:
            error = None if net == f"scan_in[{chain}]" else f"chain starts at {net}"
            return flops, buffers, inverters, error
        if net is None:
            return flops, buffers, inverters, f"unconnected pin after {len(flops)} flops from the output"
        if net not in netlist.driver:
            return flops, buffers, inverters, f"net {net} has no driver"

        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance]
        if instance in claimed:
            return flops, buffers, inverters, f"{instance} already walked (loop or shared stage)"
        claimed.add(instance)
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(instance)
            net = netlist.net(instance, "SI")
        elif BUFFER.match(cell) and pin == "Y":
            buffers += 1
            net = netlist.net(instance, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inverters += 1
            net = netlist.net(instance, "A")
        else:
            return flops, buffers, inverters, f"net {net} is driven by {cell} {instance} pin {pin}"


def clock_root(netlist, net, memo):
    """Port and inversion count that clock a net, through buffers, inverters and clock gates."""
    path = []
    root = None
    while root is None:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        if net in netlist.inputs:
            root = (net, 0)
            break
        source = netlist.driver.get(net)
        if source is None:
            root = (f"undriven {net}", 0)
            break
        instance, pin = source
        cell = netlist.cells[instance]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.net(instance, "CLK")
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            net = netlist.net(instance, "A")
        else:
            root = (f"{cell} {instance}", 0)
            break

    # inversions counted from the root out
    port, inversions = root
    for net in reversed(path):
        source = netlist.driver.get(net)
        if source and INVERTER.match(netlist.cells[source[0]]):
            inversions += 1
        memo[net] = (port, inversions)
    return memo[path[0]] if path else root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--facts", required=True, help="chain facts for the testbench, in hex")
    parser.add_argument("--empty-cells", required=True, help="Verilog file of pinless cells to write")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    errors = list(netlist.problems)
    claimed = set()
    memo = {}
    results = []

    print(f"netlist {args.netlist}: {len(netlist.cells)} cells with pins, "
          f"pinless cell types {' '.join(sorted(netlist.portless_types)) or 'none'}")

    for chain in range(CHAIN_COUNT):
        flops, buffers, inverters, error = walk_chain(netlist, chain, claimed)

        # clock of the chain
        roots = set()
        for flop in flops:
            roots.add(clock_root(netlist, netlist.net(flop, "CLK"), memo))
        if len(roots) == 1 and next(iter(roots)) in (("clk", 0), ("hclk", 0)):
            clock = next(iter(roots))[0]
        else:
            clock = "clk"
            if flops:
                error = error or f"flops clocked from {sorted(roots)}"

        if not flops and error is None:
            error = "no flops"
        inverted = (len(flops) + inverters) % 2
        status = "ok" if error is None else error
        print(f"chain {chain:2d} {clock:4s} {len(flops):5d} flops, {buffers} buffers, "
              f"{inverters} inverters, {'inverted' if inverted else 'not inverted'}: {status}")
        if error:
            errors.append(f"chain {chain}: {error}")
        results.append((chain, len(flops), inverted, int(clock == "hclk"), int(error is None)))

    # every scan flop on a chain
    scan_flops = [instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    outside = [instance for instance in scan_flops if instance not in claimed]
    other_flops = sum(1 for cell in netlist.cells.values() if re.match(r"^(DFF|DHL|DLL)", cell))
    print(f"scan flops {len(scan_flops)}, on chains {len(scan_flops) - len(outside)}, "
          f"other flops and latches {other_flops}")
    if outside:
        errors.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")

    for error in errors:
        print(f"error: {error}")

    # one word per chain (walked, on hclk, inverted, 16-bit length), then the error count
    with open(args.facts, "w") as handle:
        for chain, length, inverted, on_hclk, walked in results:
            handle.write(f"{walked << 18 | on_hclk << 17 | inverted << 16 | length:08x}\n")
        handle.write(f"{len(errors):08x}\n")

    with open(args.empty_cells, "w") as handle:
        for cell in sorted(netlist.portless_types):
            handle.write(f"module {cell};\nendmodule\n")

    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
