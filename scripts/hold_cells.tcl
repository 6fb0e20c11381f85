# Hold-repair cells of a routed database by the endpoint they delay, and the
# launch-to-capture clock skew of those endpoints' hold paths at FF with the
# extracted parasitics (HOLD_DB and HOLD_SPEF, default the final ones). The
# hold cells are the buffers that repair_timing -hold names holdN. Report
# only; it fails when an input can't be read or no hold cell is found.

source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(THREADS)]} {
  set threads [thread_count]
}

proc fail_input {message} {
  puts "report: hold cells FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/final/$design.spef"}]
set out_dir [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$build_dir/hold_cells"}]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    fail_input "can't read $file"
  }
}
file mkdir $out_dir

# kit at FF only
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs FF] {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  fail_input "read_db $database: $message"
}
set block [ord::get_db_block]
# the flow's view: test controls free, so that scan paths are timed as repair saw them
set ::free_test_controls 1
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $spef

# hold cells
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  fail_input "no hold cell in $database"
}

# Endpoints: the pins that a chain of hold cells ends on
proc hold_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]] || [string match BUF* [[$load getMaster] getName]]} {
      set sinks [concat $sinks [hold_sinks $load]]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [$bterm getName]
  }
  return $sinks
}

# Each hold cell counts for the class of the first endpoint that it delays;
# each endpoint is listed once with its worst hold path at FF.
set endpoints [dict create]
set cell_class [dict create]
foreach inst $hold_cells {
  set sinks [hold_sinks $inst]
  foreach sink $sinks {
    dict incr endpoints $sink
  }
  if {[llength $sinks]} {
    dict lappend cell_class [lindex $sinks 0] $inst
  }
}

proc endpoint_class {pin_name} {
  global block
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst [$block findInst [file dirname $pin_name]]
  set master [[$inst getMaster] getName]
  set pin [file tail $pin_name]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match *_sync* [$inst getName]] || [string match DFFASRHQN* $master]} {
    return synchronizer
  }
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return scan_si
  }
  if {[string match SDFH* $master] && $pin eq "SE"} {
    return scan_se
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return functional_d
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return other
}

set detail [open $out_dir/endpoints.txt w]
puts $detail "endpoint class cells slack_ps skew_ps"
set classes [dict create]
foreach pin_name [dict keys $endpoints] {
  set class [endpoint_class $pin_name]
  set cells [expr {[dict exists $cell_class $pin_name] ? [llength [dict get $cell_class $pin_name]] : 0}]
  if {[string first / $pin_name] < 0} {
    set to [get_ports $pin_name]
  } else {
    set to [get_pins $pin_name]
  }
  set path_ends [find_timing_paths -path_delay min -to $to -group_path_count 1]
  set slack NaN
  set skew NaN
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
    set start [[$path_end path] start_path]
    if {$start ne "NULL" && ![[$start pin] is_top_level_port]} {
      set launch [[sta::sta_to_db_pin [$start pin]] getInst]
      set clock_iterm [$launch findITerm CLK]
      if {$clock_iterm eq "NULL"} {
        set clock_iterm [$launch findITerm clk]
      }
      if {$clock_iterm ne "NULL"} {
        set vertex [lindex [[get_pins "[$launch getName]/[[$clock_iterm getMTerm] getName]"] vertices] 0]
        set launch_arrival [[sta::vertex_worst_arrival_path $vertex min] arrival]
        set skew [format %.1f [expr {([$path_end target_clk_delay] - $launch_arrival) * 1e12}]]
      }
    }
  }
  puts $detail "$pin_name $class $cells $slack $skew"
  dict lappend classes $class [list $cells $skew]
}
close $detail

# summary by class and by skew band
set summary [open $out_dir/summary.txt w]
puts $summary "hold cells in $database: [llength $hold_cells]"
puts $summary [format "%-14s %9s %9s %12s %12s" class endpoints cells "mean skew" "max skew"]
dict for {class list} $classes {
  set cells 0
  set skew_sum 0.0
  set skew_count 0
  set skew_max -Inf
  foreach entry $list {
    lassign $entry count skew
    incr cells $count
    if {$skew ne "NaN"} {
      set skew_sum [expr {$skew_sum + $skew}]
      incr skew_count
      set skew_max [expr {max($skew_max, $skew)}]
    }
  }
  if {$skew_count} {
    puts $summary [format "%-14s %9d %9d %12.1f %12.1f" $class [llength $list] $cells [expr {$skew_sum / $skew_count}] $skew_max]
  } else {
    puts $summary [format "%-14s %9d %9d %12s %12s" $class [llength $list] $cells - -]
  }
}

# cells by skew band, every class together
set bands [dict create]
dict for {class list} $classes {
  foreach entry $list {
    lassign $entry count skew
    if {$skew eq "NaN"} {
      set band none
    } else {
      set band [expr {int(floor($skew / 10.0)) * 10}]
    }
    dict incr bands $band $count
  }
}
puts $summary "cells by capture-minus-launch skew (10-ps bands, lower edge)"
foreach band [lsort -dictionary [dict keys $bands]] {
  puts $summary [format "%6s %6d" $band [dict get $bands $band]]
}
close $summary
puts [exec cat $out_dir/summary.txt]
