# LEF abstract and netlists of the routed block for the hand-off (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set from_dir [file normalize $::env(VIEWS_FROM)]
set views_dir [file normalize $::env(VIEWS_DIR)]

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $from_dir/$design.odb

# The block routes on M1 to M7 and leaves no track there to the parent, so
# each occupied layer is written as one obstruction over the block. The
# supply pins are the M9 straps, which the grid made block pins, so the
# abstract needs no step of its own for them.
set start [clock milliseconds]
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
stage_time views "abstract" $start

set start [clock milliseconds]
write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_supply.v
stage_time views "netlists" $start
