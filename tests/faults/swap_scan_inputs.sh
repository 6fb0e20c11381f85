#!/bin/sh
# Deliberate test bug: the SI pins of the middle flops of chains 2 and 5 swapped in NETLIST
set -eu
python3 tests/scan/break_chain.py "$1" "$1.fault" swap
mv "$1.fault" "$1"
