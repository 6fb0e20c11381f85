# Slack at each port of the routed block at one corner in one mode, for the
# views check (openroad). VIEWS_SDC names the constraints (by default the
# mode's own, constraints/MODE.sdc) and VIEWS_PORTS the report.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] views_timing.tcl]

set from_dir [file normalize $::env(VIEWS_FROM)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set corner [string toupper $::env(VIEWS_CORNER)]
set mode $::env(VIEWS_MODE)
set sdc $project_dir/constraints/$mode.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc [file normalize $::env(VIEWS_SDC)]
}
set report_file $views_dir/block_ports_${mode}_[string tolower $corner].txt
if {[info exists ::env(VIEWS_PORTS)]} {
  set report_file [file normalize $::env(VIEWS_PORTS)]
}

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $from_dir/$design.odb

set start [clock milliseconds]
read_block_timing $sdc $from_dir/$design.spef
stage_time views "port constraints and parasitics" $start

# The port budgets count from the clock arrival at the register that
# at_mean_arrival picked, and a top level that times the model needs it.
# A constraint view names its registers and leaves no such record.
set report [open $report_file w]
puts $report "# port slack of the routed block at $corner, $mode mode, extracted parasitics (ps), constraints [file tail $sdc]"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    lassign [split $key ,] clock name
    puts $report [format "reference %s %s late %.2f early %.2f" $clock $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $clock_ports && [get_property $port direction] in {input output}} {
    lappend names [get_full_name $port]
  }
}

# Worst path from each input and to each output, or none
proc port_slack {name side} {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# clk and hclk have no common period, and their crossings are bounded by set_max_delay.
suppress_message STA 1010
set start [clock milliseconds]
foreach name [lsort -dictionary $names] {
  puts $report [format "port %s %s setup %s hold %s" $name [get_property [get_ports $name] direction] \
    [port_slack $name max] [port_slack $name min]]
}
close $report
stage_time views "port slack" $start
