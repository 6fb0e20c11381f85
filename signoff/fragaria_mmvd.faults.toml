# Faults of the own checks, planted in the files that [files] odb points to
# Their paths name build/eco again, since a fault lists what it needs copied.

[[fault]]
name = "scan_inputs_swapped"
build = "sh tests/faults/swap_scan_inputs.sh build/eco/fragaria_mmvd.v"
command = "make scan-sim"
says = "SCAN FAIL"
needs = ["build/eco/fragaria_mmvd.v"]

[[fault]]
name = "reset_synchronizer_untied"
build = "python3 tests/faults/untie_reset_sync.py build/eco/fragaria_mmvd.v"
command = "make reset-sim"
# A clean run prints RESET FAIL too, from the RTL's own negative case.
says = "checks failed"
needs = ["build/eco/fragaria_mmvd.v"]

[[fault]]
name = "coarse_done_late_rtl"
patch = "tests/faults/coarse_done_late.patch"
command = "make bound"
says = "BOUND FAIL"

[[fault]]
name = "coarse_done_late_netlist"
build = "python3 tests/faults/coarse_done_late.py build/eco/fragaria_mmvd.v"
command = "make bound-netlist"
says = "BOUND FAIL"
needs = ["build/eco/fragaria_mmvd.v"]

[[fault]]
name = "slvt_cells"
build = "sh tests/faults/slvt_cells.sh build/eco/fragaria_mmvd.odb"
command = "make vt-final"
says = "check: vt FAIL"
needs = ["build/eco/fragaria_mmvd.odb"]

[[fault]]
name = "extraction_cut"
build = "python3 tests/faults/cut_spef.py build/eco/fragaria_mmvd.spef"
command = "make port-regs"
says = "check: port registers FAIL"
needs = ["build/eco/fragaria_mmvd.odb", "build/eco/fragaria_mmvd.spef"]
