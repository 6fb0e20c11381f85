# Utilization over the core rows and the clock arrival (insertion delay) at
# the port registers of the routed design (CHECK_DB and CHECK_SPEF, default
# the final ones), functional mode at both corners. The sign-off's clocks
# check judges each port register's offset from the mean arrival; this script
# gives the figures that it does not report: insertion delay, spread and
# offset at the port registers of each clock and corner. It fails only when
# an input can't be read or a set of registers is empty. Every port register
# is listed in build/port_regs/port_registers.txt.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report_stage.tcl]

# Without THREADS, openroad's own -threads stands and not the flow's default.
if {![info exists ::env(THREADS)]} {
  set threads [thread_count]
}

# An input that can't be read fails the check.
proc fail_input {message} {
  puts "check: port registers FAIL $message"
  exit 1
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/final/$design.spef"}]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    fail_input "can't read $file"
  }
}
set out_dir $build_dir/port_regs
file mkdir $out_dir
set start [clock milliseconds]

read_kit
if {[catch {read_db $database} message]} {
  fail_input "read_db $database: $message"
}
set block [ord::get_db_block]

# core box from the rows
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set core_x0 [expr {min($core_x0, $x0)}]
  set core_y0 [expr {min($core_y0, $y0)}]
  set core_x1 [expr {max($core_x1, $x1)}]
  set core_y1 [expr {max($core_y1, $y1)}]
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
if {$row_area == 0} {
  fail_input "$database has no rows"
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Cell area counts taps and leaves out fill (CORE SPACER, which also covers decaps).
set cell_area 0.0
set macro_area 0.0
set kept_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set box [$inst getBBox]
  lappend kept_out [list \
    [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]]
}

# Macros with their halos, clipped to the core. Overlaps of two halos are
# counted once; three never meet on this floorplan.
set blocked_area 0.0
foreach box $kept_out {
  lassign $box x0 y0 x1 y1
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}
for {set i 0} {$i < [llength $kept_out]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $kept_out]} {incr j} {
    lassign [lindex $kept_out $i] ax0 ay0 ax1 ay1
    lassign [lindex $kept_out $j] bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set blocked_area [expr {$blocked_area - $dx * $dy}]
    }
  }
}

puts [format "utilization: core %.3f x %.3f um from the rows, %.1f um2, rows %.1f um2" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area $row_area]
puts [format "utilization: cells and taps %.1f um2, %d macros %.1f um2, with %.1f-um halos %.1f um2" \
  $cell_area [llength $kept_out] $macro_area $macro_halo $blocked_area]
puts [format "utilization: cells over core less macros and halos %.1f%%, cells over core %.1f%%, cells and macros over core %.1f%%" \
  [expr {100 * $cell_area / ($core_area - $blocked_area)}] [expr {100 * $cell_area / $core_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Sign-off's functional mode with the built tree and extracted parasitics
set ::free_test_controls 0
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_models
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail_input "read_spef $spef: $message"
  }
}
stage_time port_registers "reading the design" $start
set step [clock milliseconds]

# Every driver with a load must carry parasitics from the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads} {
    incr bare
  }
}
if {$bare} {
  fail_input "$bare loaded nets have no parasitics from $spef"
}

# Register clock pins and their arrival, midway between early and late, as
# sign-off takes them. The macros are no sinks of the tree and are timed
# apart. mean_clock_arrival would walk every register again for each clock
# and corner, so the latencies are read once.
set macro_cells [::clock_arrival::macros]
set sinks [::clock_arrival::latencies $macro_cells]
set register_clock {}
set register_pin {}
dict for {clock pins} $sinks {
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    dict set register_clock $name $clock
    dict set register_pin $name $pin
  }
}
if {![dict size $register_pin]} {
  fail_input "no clocked register"
}

# Port registers: reached from an input or reaching an output through
# combinational cells only, by the timer's own fanout with the case analysis
# in force. Clock ports are left out, and scan_en and test_mode are held at 0
# in this mode. The reset ports are grouped apart. hresetn has an ordinary
# input delay and is reported like the data ports. rst_n ends on the reset
# synchronizers under a delay bound, which sign-off does not hold to the
# mean, so its registers are only listed.
set skipped {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set groups {data 1 hresetn 1 rst_n 0}
set reached {}
set macros_reached {}
set gates_reached {}
proc note_port {pin port} {
  global register_clock groups reached macro_cells macros_reached gates_reached
  if {[$pin is_top_level_port]} {
    return
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  set group [expr {[dict exists $groups $port] ? $port : "data"}]
  if {[dict exists $register_clock $name]} {
    dict set reached $group $name $port 1
  } elseif {[get_property $inst ref_name] in $macro_cells} {
    dict set macros_reached $name $port 1
  } elseif {[string match ICG* [get_property $inst ref_name]]} {
    dict set gates_reached $name 1
  }
}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {$port_name ni $skipped} {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      note_port $pin $port_name
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    note_port $pin [get_full_name $port]
  }
}
stage_time port_registers "finding port registers" $step

# A few of a register's ports, then how many more
proc port_list {ports} {
  set ports [lsort -dictionary $ports]
  set shown [join [lrange $ports 0 2] " "]
  if {[llength $ports] > 3} {
    append shown " and [expr {[llength $ports] - 3}] more"
  }
  return $shown
}

set listing [open $out_dir/port_registers.txt w]
puts $listing [format "%-7s %-5s %-4s %-58s %8s %8s  %s" group clock corner "clock pin" arrival offset ports]
set verdicts {}
set failures {}
foreach clock [lsort [dict keys $sinks]] {
  set period [get_property [get_clocks $clock] period]

  foreach corner {slow fast} {
    set arrival {}
    dict for {pin corners} [dict get $sinks $clock] {
      if {[dict exists $corners $corner]} {
        dict set arrival [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set times [dict values $arrival]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s %s: period %.1f ps" $clock $corner $period]
    puts [format "  registers %d, mean arrival %.1f ps, least %.1f, greatest %.1f" [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    dict for {group judged} $groups {
      set ranked {}
      if {[dict exists $reached $group]} {
        dict for {name ports} [dict get $reached $group] {
          if {[dict get $register_clock $name] eq $clock && [dict exists $arrival $name]} {
            set time [dict get $arrival $name]
            lappend ranked [list [expr {abs($time - $mean)}] $name $time [dict keys $ports]]
          }
        }
      }
      set ranked [lsort -real -decreasing -index 0 $ranked]
      set label [expr {$group eq "data" ? "port registers" : "$group registers"}]
      if {![llength $ranked]} {
        puts "  $label: none"
        if {$group eq "data"} {
          lappend failures "$clock $corner"
          lappend verdicts "$label $clock $corner FAIL none found"
        }
        continue
      }

      set port_times [lmap entry $ranked {lindex $entry 2}]
      set least [tcl::mathfunc::min {*}$port_times]
      set greatest [tcl::mathfunc::max {*}$port_times]
      lassign [lindex $ranked 0] worst worst_name
      puts [format "  %s %d: least %.1f, greatest %.1f, mean %.1f ps, spread %.1f ps, worst offset %.1f ps" \
        $label [llength $ranked] $least $greatest [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] \
        [expr {$greatest - $least}] $worst]
      if {$judged} {
        lappend verdicts [format "%s %s %s: insertion %.1f to %.1f ps, spread %.1f ps, worst offset %.1f ps (%s), %d registers" \
          $label $clock $corner $least $greatest [expr {$greatest - $least}] $worst \
          [get_full_name [dict get $register_pin $worst_name]] [llength $ranked]]
      }

      # worst ten (three of a reset), each with the clock gate or port that heads its branch
      foreach entry [lrange $ranked 0 [expr {$group eq "data" ? 9 : 2}]] {
        lassign $entry offset name time ports
        set pin [dict get $register_pin $name]
        puts [format "    %-58s %7.1f %+7.1f  %s, branch %s" [get_full_name $pin] $time [expr {$time - $mean}] \
          [port_list $ports] [clock_branch [[sta::sta_to_db_pin $pin] getNet]]]
      }
      foreach entry $ranked {
        lassign $entry offset name time ports
        puts $listing [format "%-7s %-5s %-4s %-58s %8.1f %+8.1f  %s" $group $clock $corner \
          [get_full_name [dict get $register_pin $name]] $time [expr {$time - $mean}] [join [lsort -dictionary $ports] " "]]
      }
    }

    # SRAM clock pins on port paths are no sinks of the tree; they are listed apart.
    set macro_lines 0
    dict for {name ports} $macros_reached {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
      if {[dict exists $times $clock $corner]} {
        set time [sta::time_sta_ui [dict get $times $clock $corner]]
        puts [format "  macro %-52s %7.1f %+7.1f  %s" $name/clk $time [expr {$time - $mean}] [port_list [dict keys $ports]]]
        incr macro_lines
      }
    }
    if {!$macro_lines} {
      puts "  macro clock pins on port paths: none"
    }
  }
}
close $listing
puts "clock gates with an enable on a port path: [dict size $gates_reached] ([port_list [dict keys $gates_reached]])"
stage_time port_registers "the whole check" $start

foreach verdict $verdicts {
  puts "report: $verdict"
}
if {[llength $failures]} {
  puts "check: port registers FAIL at [join [lsort -unique $failures] ", "]"
  exit 1
}
puts "check: port registers measured"
