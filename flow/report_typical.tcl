# Slack and slews of a routed stage at the typical corner, where sign-off judges clock slew (openroad)

source [file join [file dirname [info script]] setup.tcl]

# A trial run may read another build folder, and STAGE names the stage's folder.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set stage_dir $build_dir/$stage
set report_dir $stage_dir/reports
file mkdir $report_dir

# The kit at TT alone; setup.tcl's read_kit defines only the slow and fast corners.
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_db $stage_dir/$design.odb

# sign-off's functional mode on the stage's extraction
set ::free_test_controls 0
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $stage_dir/$design.spef

set summary [open $report_dir/summary_typical.txt w]
puts $summary "typical corner, extracted parasitics, functional mode (ps)"
puts $summary [format "setup WNS %.1f  hold WNS %.1f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/electrical_typical.txt
set channel [open $report_dir/electrical_typical.txt]
puts $summary "electrical misses: [regexp -all {VIOLATED} [read $channel]]"
close $channel

# Sign-off holds every register's clock pin to 60 ps of slew at TT on this
# kit. The SRAMs' clock pins are not held to it and are listed apart.
set clock_slew_limit 60
set over {}
set macro_pins {}
set worst 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set line [format "%s %.1f" [get_full_name $pin] $slew]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $line
    continue
  }
  if {$slew > $clock_slew_limit} {
    lappend over $line
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $summary [format "register clock pins over %d ps: %d; slowest %s, %.1f ps" \
  $clock_slew_limit [llength $over] $worst_pin $worst]
foreach line $over {
  puts $summary "  $line"
}
puts $summary "macro clock pins (ps):"
foreach line $macro_pins {
  puts $summary "  $line"
}
close $summary
