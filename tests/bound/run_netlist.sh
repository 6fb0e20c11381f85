#!/bin/sh
# Coarse-to-fine bound at the SRAM macro pins of a netlist with the workload run; extra
# arguments go to the simulation (+bound_limit=N). With "rtl" in place of the netlist, the
# same probe runs on the RTL beside the RTL probe, and both must agree.
set -eu
cd "$(dirname "$0")/../.."
if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST|rtl [plusargs]"
  exit 2
fi
netlist=$1
shift
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
options="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps -j 4"

if [ "$netlist" = rtl ]; then
  out=build/bound_netlist/rtl
  top=bound_pins_rtl_top
  mkdir -p $out
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  verilator $options --top-module $top $files tb/models/*.v tb/fragaria_mmvd_tb.sv \
    tests/bound/coarse_fine_probe.sv tests/bound/netlist_probe.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -Mdir $out/obj > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "BOUND FAIL: build"; exit 1; }
else
  if [ ! -f "$netlist" ]; then
    echo "BOUND FAIL: no netlist at $netlist"
    exit 1
  fi
  out=build/bound_netlist/netlist
  top=bound_netlist_top
  rm -rf $out/cells.new
  mkdir -p $out/cells $out/cells.new

  # Verilator updates the kit's table primitives at once, so a flop in a shift chain would see
  # its neighbour's new value. The sequential cells are replaced by models with nonblocking
  # updates. A netlist with a latch cell has no model here and fails to build.
  models=$out/cells.new/sequential_R.v
  : > $models
  for size in x1 x2 x3; do
    printf 'module DFFHQN%s_ASAP7_75t_R (output reg QN, input D, input CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' $size >> $models
    printf 'module DFFLQN%s_ASAP7_75t_R (output reg QN, input D, input CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n' $size >> $models
  done
  printf 'module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n' >> $models
  printf 'module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n' >> $models
  for size in x1 x2 x3 x4; do
    printf 'module SDFH%s_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $size >> $models
    printf 'module SDFL%s_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);\n  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $size >> $models
  done
  for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    printf 'module ICG%s_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n  reg enable;\n  always @(*) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' $size >> $models
  done
  cat >> $models << 'EOF'
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF

  # Only RVT models ship with the kit, so the LVT and SLVT cells are renamed copies
  for file in $cells/asap7sc7p5t_AO_RVT_*.v $cells/asap7sc7p5t_INVBUF_RVT_*.v $cells/asap7sc7p5t_OA_RVT_*.v \
      $cells/asap7sc7p5t_SIMPLE_RVT_*.v $models; do
    name=$(basename $file)
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file > $out/cells.new/$(echo $name | sed "s/_RVT_/_${vt}VT_/; s/_R\.v$/_$vt.v/")
    done
  done

  # Files are replaced only when they change, so that the build below can be reused
  for file in $out/cells.new/*.v; do
    cmp -s $file $out/cells/$(basename $file) || cp $file $out/cells/
  done
  rm -rf $out/cells.new

  # Physical cells carry no logic and are left out of the copy of the netlist
  grep -vE "^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) " "$netlist" > $out/netlist.v.new
  if ! cmp -s $out/netlist.v.new $out/netlist.v; then
    mv $out/netlist.v.new $out/netlist.v
  else
    rm $out/netlist.v.new
  fi

  # The build takes a few minutes, so an unchanged netlist and probe reuse the last one
  if [ ! -x $out/obj/V$top ] || [ -n "$(find $out/netlist.v $out/cells tests/bound/netlist_probe.sv \
      tb/fragaria_mmvd_tb.sv tb/models -newer $out/obj/V$top)" ]; then
    verilator $options --top-module $top $out/netlist.v tb/models/*.v tb/fragaria_mmvd_tb.sv \
      tests/bound/netlist_probe.sv $cells/asap7sc7p5t_AO_RVT_*.v $cells/asap7sc7p5t_INVBUF_RVT_*.v \
      $cells/asap7sc7p5t_OA_RVT_*.v $cells/asap7sc7p5t_SIMPLE_RVT_*.v $out/cells/*.v \
      -Mdir $out/obj > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "BOUND FAIL: build"; exit 1; }
  fi
fi

$out/obj/V$top +test=workload "$@" +period_ns=0.943 > $out/run.log 2>&1 || true
grep "^BOUND" $out/run.log | grep -v "^BOUND FAIL" || true
failures=$(grep -c "^BOUND FAIL" $out/run.log || true)
if [ "$failures" -gt 0 ]; then
  grep "^BOUND FAIL" $out/run.log | head -3
  echo "BOUND FAIL lines: $failures"
fi
verdict=0
if grep -q "BOUND FAIL" $out/run.log || ! grep -q "^BENCH PASS" $out/run.log || ! grep -q "^BOUND PINS [1-9]" $out/run.log; then
  verdict=1
fi

# On the RTL the macro pins must give the RTL probe's figures, with equal reads in every cycle
if [ "$netlist" = rtl ]; then
  pins=$(grep "^BOUND PINS [0-9]* bases" $out/run.log | sed "s/^BOUND PINS //")
  signals=$(grep "^BOUND [0-9]* bases" $out/run.log | sed "s/^BOUND //")
  if [ -z "$pins" ] || [ "$pins" != "$signals" ] || ! grep -q "^BOUND COMPARE [0-9]* cycles, 0 with" $out/run.log; then
    echo "BOUND FAIL: the macro pins and the RTL signals disagree"
    verdict=1
  fi
fi

if ! grep -q "^BENCH PASS" $out/run.log; then
  grep "ERROR" $out/run.log | head -5
  echo "BOUND FAIL: the bench did not pass on $netlist"
fi
exit $verdict
