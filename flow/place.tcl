# Placement: global placement, scan stitching, repair and legalization (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_kit

set out_dir $build_dir/place
file mkdir $out_dir
read_db $build_dir/floorplan/$design.odb

# The flow's SDC leaves scan_en and test_mode free.
set ::free_test_controls 1
read_sdc $project_dir/constraints/func.sdc
set_parasitic_models
set_dont_use $dont_use

proc stage_time {label start} {
  puts [format "place: %s took %.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# buffers at the ports
set start [clock milliseconds]
buffer_ports
stage_time "port buffers" $start

# pins from a first placement, then timing-driven placement
set start [clock milliseconds]
global_placement -skip_io -density $place_density
place_io_pins
stage_time "placement without pins" $start

set start [clock milliseconds]
global_placement -timing_driven -density $place_density
stage_time "global placement" $start

# One tie cell for each tied pin, placed beside it, so that no tie drives a
# long net (a shared tie drove ten buffers at 409 ps of slew in an earlier run).
set start [clock milliseconds]
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
stage_time "tie cells" $start

# chains by location
set start [clock milliseconds]
scan_stitch_chains
stage_time "scan stitching" $start
write_db $out_dir/global.odb

# Electrical repair and setup repair at the slow corner. Slews get a 20%
# margin, so that scan-in and output nets stay within the limit once routed.
set start [clock milliseconds]
estimate_parasitics -placement
repair_design -slew_margin 20
stage_time "repair_design" $start

set start [clock milliseconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
stage_time "repair_timing" $start

set start [clock milliseconds]
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new buffers
global_connect
stage_time "legalization" $start

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# reports
set start [clock milliseconds]
source [file join [file dirname [info script]] report_place.tcl]
stage_time "reports" $start
