#!/bin/sh
# Scan shift simulation through every chain of a gate-level netlist (Icarus).
# Usage: tests/scan/run.sh [--break swap|cut|scan-enable] NETLIST
# --break runs the same check on a copy with one deliberate fault, as the
# negative test, and must end in SCAN FAIL with a non-zero exit.
set -eu

fault=""
if [ "${1:-}" = "--break" ]; then
  fault=$2
  shift 2
fi
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: $0 [--break swap|cut|scan-enable] NETLIST" >&2
  exit 2
fi
netlist=$(realpath "$1")
cd "$(dirname "$0")/../.."
out=build/scan_sim${fault:+/break_$fault}
mkdir -p $out
started=$(date +%s)

# faulty copy for the negative test
if [ -n "$fault" ]; then
  python3 tests/scan/break_chain.py "$netlist" $out/fragaria_mmvd.v $fault
  netlist=$out/fragaria_mmvd.v
fi

# chains from the netlist
rm -f $out/chains.hex
walk=0
python3 tests/scan/chains.py "$netlist" --facts $out/chains.hex --empty-cells $out/empty_cells.v \
  > $out/chains.log 2>&1 || walk=$?
cat $out/chains.log
if [ ! -s $out/chains.hex ]; then
  echo "SCAN FAIL"
  exit 1
fi

# The kit models only RVT, so the LVT and SLVT cells are copies with the
# suffix renamed. Every QN gets 10 ps in the copies: the models have no delays,
# and a flop later in a zero-delay clock tree would otherwise take the value
# that its chain neighbour has just clocked out.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/cells
mkdir -p $cells
for flavour in R L SL; do
  for file in $kit/asap7sc7p5t_*_RVT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/" \
      $file > $cells/$(basename $file .v)_$flavour.v
  done
done
if ! grep -q "buf #0.01 (QN" $cells/asap7sc7p5t_SEQ_*_R.v; then
  echo "error: no QN delay set in the cell copies"
  echo "SCAN FAIL"
  exit 1
fi

# compile and shift
if ! iverilog -g2012 -o $out/scan.vvp -s scan_tb \
  tests/scan/scan_tb.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v \
  $cells/*.v $out/empty_cells.v "$netlist" \
  > $out/compile.log 2>&1; then
  tail -20 $out/compile.log
  echo "SCAN FAIL"
  exit 1
fi
vvp -n $out/scan.vvp +chains=$out/chains.hex > $out/run.log 2>&1 || true
grep -E "^(chain|shifting|error|SCAN)" $out/run.log
echo "walk exit $walk, $(( $(date +%s) - started )) s"
if [ $walk -ne 0 ] || ! grep -q "^SCAN PASS" $out/run.log; then
  exit 1
fi
