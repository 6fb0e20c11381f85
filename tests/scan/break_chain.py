#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the negative test of the scan shift simulation."""
import argparse
import re
import sys

import chains


def statement_span(text, cell, instance):
    """Start and end of an instance statement in the netlist text."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        written = re.escape(instance) + r"\s*"
    else:
        written = re.escape("\\" + instance) + r"\s+"
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + written + r"\(", text, re.M)
    if match is None:
        sys.exit(f"break: {instance} not found")
    return match.start(), text.index(";", match.end())


def pin_span(text, span, pin):
    """Start and end of the connection inside .PIN( ) of one statement."""
    match = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)").search(text, span[0], span[1])
    if match is None:
        sys.exit(f"break: pin {pin} not found")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["swap", "cut", "scan-enable"])
    args = parser.parse_args()

    netlist = chains.Netlist(args.netlist)
    claimed = set()
    walked = [chains.walk_chain(netlist, chain, claimed)[0] for chain in range(chains.CHAIN_COUNT)]

    def middle(chain):
        flops = walked[chain]
        return flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()

    # edits from the end of the text backwards, so earlier offsets stay valid
    edits = []

    # SI nets of the middle flops of chains 2 and 5 exchanged
    if args.fault == "swap":
        first, second = middle(2), middle(5)
        first_pin = pin_span(text, statement_span(text, netlist.cells[first], first), "SI")
        second_pin = pin_span(text, statement_span(text, netlist.cells[second], second), "SI")
        edits.append((first_pin, text[second_pin[0]:second_pin[1]]))
        edits.append((second_pin, text[first_pin[0]:first_pin[1]]))
        print(f"break: SI of {first} (chain 2) and {second} (chain 5) swapped")

    # SI of the middle flop of chain 4 left open
    elif args.fault == "cut":
        flop = middle(4)
        edits.append((pin_span(text, statement_span(text, netlist.cells[flop], flop), "SI"), ""))
        print(f"break: SI of {flop} (chain 4) left open")

    # SE of the middle flop of chain 6 tied low, which only the simulation can find
    else:
        flop = middle(6)
        edits.append((pin_span(text, statement_span(text, netlist.cells[flop], flop), "SE"), "1'b0"))
        print(f"break: SE of {flop} (chain 6) tied low")

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
