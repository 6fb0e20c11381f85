#!/bin/sh
# Deliberate test bug: every LVT and RVT cell of DATABASE swapped for its SLVT twin
set -eu
FAULT_DB=$1 openroad -no_init -no_splash -exit -threads 2 tests/faults/slvt_cells.tcl
