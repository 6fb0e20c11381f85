#!/bin/sh
# Four-state reset check in Icarus. Without an argument it checks the RTL and then a copy of the
# cost unit whose result_valid has lost its reset, which must fail. With a netlist argument it
# checks that netlist alone. Extra arguments go to the simulation (+hclk_phase_ps=N).
set -eu
cd "$(dirname "$0")/../.."
out=build/reset_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out

compile() {
  folder=$1
  shift
  mkdir -p $out/$folder
  if ! iverilog -g2012 -s reset_tb -o $out/$folder/sim "$@" tb/models/*.v tests/reset/reset_tb.sv \
      > $out/$folder/build.log 2>&1; then
    grep -v "Timing checks are not supported\|ifnone with an edge" $out/$folder/build.log | head -20
    echo "RESET FAIL: $folder does not compile"
    exit 1
  fi
}

simulate() {
  folder=$1
  shift
  status=0
  vvp -n $out/$folder/sim "$@" > $out/$folder/run.log 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^RESET PASS" $out/$folder/run.log; then
    return 0
  fi
  return 1
}

verdict=0

case "${1:-}" in
  ""|+*) netlist="" ;;
  *) netlist=$1
     shift ;;
esac

if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "RESET FAIL: no netlist at $netlist"
    exit 1
  fi

  # Only RVT models ship with the kit, so the LVT and SLVT cells are renamed copies of them.
  # Physical cells carry no logic and are left out of the copy of the netlist.
  mkdir -p $out/netlist/cells
  for file in $cells/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename $file)
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $file > $out/netlist/cells/$(echo $name | sed "s/_RVT_/_${vt}VT_/")
    done
  done
  grep -vE "^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) " $netlist > $out/netlist/netlist.v

  echo "reset check on $netlist"
  compile netlist $out/netlist/netlist.v $cells/asap7sc7p5t_*_RVT_*.v $out/netlist/cells/*.v
  simulate netlist "$@" || verdict=1
  grep -v "^RESET \(PASS\|FAIL\)" $out/netlist/run.log || true
else
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  sequential_cells=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v

  # the ID register's lane count is the top's default
  lanes=$(sed -n "s/.*parameter FINE_LANES *= *\([0-9]*\).*/\1/p" rtl/fragaria_mmvd.v | head -1)

  echo "reset check on the RTL"
  compile rtl $files $sequential_cells
  simulate rtl +fine_lanes=$lanes "$@" || verdict=1
  grep -v "^RESET \(PASS\|FAIL\)" $out/rtl/run.log || true

  # The same check must fail on a register that misses its reset
  mkdir -p $out/negative
  sed "/if (!reset_n) begin/,/end else begin/{/result_valid *<= 1'b0;/d}" rtl/mmvd_cost_unit.v \
    > $out/negative/mmvd_cost_unit.v
  negative_files=$(echo $files | sed "s|rtl/mmvd_cost_unit.v|$out/negative/mmvd_cost_unit.v|")
  if cmp -s rtl/mmvd_cost_unit.v $out/negative/mmvd_cost_unit.v; then
    echo "check negative, result_valid without its reset: the edit matched nothing, FAIL"
    verdict=1
  else
    compile negative $negative_files $sequential_cells
    if simulate negative +fine_lanes=$lanes "$@"; then
      echo "check negative, result_valid without its reset: passed where it must fail, FAIL"
      verdict=1
    elif grep -q "^RESET FAIL" $out/negative/run.log; then
      echo "check negative, result_valid without its reset: RESET FAIL as it must, ok"
    else
      echo "check negative, result_valid without its reset: no verdict, FAIL"
      verdict=1
    fi
  fi
fi

if [ $verdict -eq 0 ]; then
  echo "RESET PASS"
else
  echo "RESET FAIL"
fi
exit $verdict
