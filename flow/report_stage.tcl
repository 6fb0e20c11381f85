# Timing and clock figures of the back-end stages, sourced by cts.tcl, route.tcl and final.tcl

# Run time of one step, in the log
proc stage_time {stage label start} {
  puts [format "%s: %s took %.0f s" $stage $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Setup and hold at both corners (ps): overall, then the worst setup path of each clock
proc report_corner_slack {channel} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-4s" $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format "  %s WNS %7.1f TNS %9.1f" $check $worst $total]
    }
    foreach group {clk hclk} {
      set path [lindex [find_timing_paths -path_group $group -scenes $corner -group_path_count 1] 0]
      if {$path ne ""} {
        append line [format "  %s %7.1f" $group [get_property $path slack]]
      }
    }
    puts $channel $line
  }
}

# The clock gate or port that clocks a net, through buffers and inverters
proc clock_branch {net} {
  global clock_branch_of
  set key [$net getName]
  if {[info exists clock_branch_of($key)]} {
    return $clock_branch_of($key)
  }
  set branch ""
  foreach port [$net getBTerms] {
    set branch [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {$branch ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [clock_branch [$input getNet]]
      }
    }
  }
  set clock_branch_of($key) $branch
  return $branch
}

# Register clock arrival (ps, midway between early and late) by clock and by
# branch: least, mean and greatest at each corner, and where each macro is
# clocked against the mean of its clock. The latencies come from the
# sign-off procedures that the SDC sources.
proc report_clock_arrival {channel} {
  set block [ord::get_db_block]
  set by_clock {}
  set by_branch {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet]]
      dict for {corner seconds} $corners {
        set time [sta::time_sta_ui $seconds]
        dict lappend by_clock "$clock $corner" $time
        dict lappend by_branch "$clock $branch $corner" $time
      }
    }
  }

  puts $channel [format "%-44s %9s %7s %7s %7s %7s" "clock arrival (ps)" registers least mean greatest spread]
  set means {}
  foreach {title groups} [list clock $by_clock branch $by_branch] {
    foreach key [lsort [dict keys $groups]] {
      set times [dict get $groups $key]
      set least [tcl::mathfunc::min {*}$times]
      set greatest [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [format "%-6s %-37s %9d %7.1f %7.1f %7.1f %7.1f" $title $key [llength $times] \
        $least $mean $greatest [expr {$greatest - $least}]]
      if {$title eq "clock"} {
        dict set means {*}$key $mean
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        set time [sta::time_sta_ui $seconds]
        puts $channel [format "macro %-22s %s %-4s arrival %7.1f, %+6.1f from the register mean" \
          [$inst getName] $clock $corner $time [expr {$time - [dict get $means $clock $corner]}]]
      }
    }
  }
}

# Cell counts and flavours (taps and fill left out), utilization over the
# core (cells, taps and macros), and the cells that the back end added
proc report_cells {channel} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  set cells 0
  set added {}
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[regexp {^(hold|clkbuf|clkload|delaybuf)} [$inst getName] -> kind]} {
      dict incr added $kind
    }
  }
  set shares {}
  dict for {flavour count} $flavours {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
  }
  puts $channel [format "cells %d (%s), utilization %.1f%%, added: %s" $cells [join $shares ", "] \
    [expr {100 * $used / $core_area}] $added]
}
