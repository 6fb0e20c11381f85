# Leakage recovery on the closed database: cells move to a higher threshold voltage where the slack allows (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_kit

# The closed database and its extraction come from LEAKAGE_FROM (the ECO
# stage by default) and the results go to LEAKAGE_DIR. LEAKAGE_MODE=shift
# runs the check of the scan shift mode on a finished run instead.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set from_dir $build_dir/eco
if {[info exists ::env(LEAKAGE_FROM)]} {
  set from_dir [file normalize $::env(LEAKAGE_FROM)]
}
set out_dir $build_dir/leakage
if {[info exists ::env(LEAKAGE_DIR)]} {
  set out_dir [file normalize $::env(LEAKAGE_DIR)]
}
set mode func
if {[info exists ::env(LEAKAGE_MODE)]} {
  set mode $::env(LEAKAGE_MODE)
}
set report_dir $out_dir/reports
file mkdir $report_dir

# Every endpoint keeps 10 ps of setup slack at SS and 5 ps of hold slack at
# both corners, and one that is already inside a margin loses nothing. A
# swap changes no wire, so the closed extraction holds before and after.
set setup_margin 10
set hold_margin 5
set flavours {SL L R}

read_db $from_dir/$design.odb
set block [ord::get_db_block]

# Every change of a delay reaches the endpoints, however small.
sta::set_delay_calc_incremental_tolerance 0.0
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $from_dir/$design.spef
}

# Endpoints inside a limit (ps) for setup (max) or hold (min) at both
# corners, as a dict of endpoint name to its worst slack
proc endpoints_within {path_delay limit} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $path_delay -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Pins over Liberty's slew, capacitance or fanout limits at either corner,
# as a dict of pin name to its worst slack
proc electrical_pins {file} {
  set found [dict create]
  foreach corner {slow fast} {
    report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout > $file.$corner
    set channel [open $file.$corner]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
          dict set found $pin $slack
        }
      }
    }
    close $channel
  }
  return $found
}

# What the timing now breaks against the figures before the swaps, as
# {kind item slack floor on_path nearby} lists: an endpoint under its
# margin (or, if it was inside the margin before, worse than before by more
# than the 0.05 ps rounding of the reports), or a pin newly or further over
# an electrical limit. With margins of 0 this finds new violations alone.
# The cells that may explain each miss are taken while its path is at hand,
# since the next path search frees it.
proc new_violations {setup_margin hold_margin} {
  global setup_before hold_before electrical_before report_dir
  set found {}
  foreach {kind path_delay margin before} [list setup max $setup_margin $setup_before hold min $hold_margin $hold_before] {
    foreach end [find_timing_paths -path_delay $path_delay -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      set floor [min_slack $before $name $margin]
      if {$slack < $floor - 0.05} {
        lappend found [list $kind $name $slack $floor {*}[path_culprits [[$end path] pins]]]
      }
    }
  }
  dict for {name slack} [electrical_pins $report_dir/electrical_check] {
    set floor [min_slack $electrical_before $name 0.0]
    if {$slack < $floor - 0.05} {
      lappend found [list electrical $name $slack $floor {*}[pin_culprits [timing_pin $name]]]
    }
  }
  return $found
}

# The lesser of a limit and the slack before, where there was one
proc min_slack {slacks name limit} {
  if {[dict exists $slacks $name]} {
    return [expr {min($limit, [dict get $slacks $name])}]
  }
  return $limit
}

# Endpoints inside a margin that lost slack, for the record: {name before after}
proc margin_losses {path_delay margin before} {
  set found {}
  dict for {name slack} [endpoints_within $path_delay $margin] {
    set floor [min_slack $before $name $margin]
    if {$slack < $floor - 0.05} {
      lappend found [list $name $floor $slack]
    }
  }
  return $found
}

# A pin or port by its full name, brackets and all
proc timing_pin {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports $pattern]
  }
  return [get_pins $pattern]
}

# The database name of the instance of a timing pin, "" at a port
proc instance_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

# Cells whose swaps can explain a timing miss: those on the worst path,
# and nearby the loads of the path's nets (a lighter input speeds its
# driver) and the flops on the clock nets of the path's registers (a
# lighter clock pin moves the arrival).
proc path_culprits {pins} {
  global block
  set on_path {}
  set nearby {}
  foreach pin $pins {
    set name [instance_of $pin]
    if {$name eq ""} {
      continue
    }
    lappend on_path $name
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        lappend nearby [[$load getInst] getName]
      }
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          foreach load [$net getITerms] {
            lappend nearby [[$load getInst] getName]
          }
        }
      }
    }
  }
  return [list [lsort -unique $on_path] [lsort -unique $nearby]]
}

# For an electrical miss, the drivers of the pin's net, and the pin's own cell
proc pin_culprits {pin} {
  set drivers {}
  set own {}
  foreach one $pin {
    set iterm [sta::sta_to_db_pin $one]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[$iterm getInst] getName]
        }
      }
    }
    lappend own [instance_of $one]
  }
  return [list [lsort -unique $drivers] [lsort -unique $own]]
}

# Setup and hold by corner in the summary, with the worst endpoints on file
proc report_timing {title file_tag} {
  global summary report_dir
  puts $summary $title
  report_corner_slack $summary
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $report_dir/setup_${corner}_$file_tag.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $report_dir/hold_${corner}_$file_tag.txt
  }
}

# Sign-off's view after the swaps, with the SDC read again as sign-off
# reads it: nothing may newly violate. Endpoints inside a margin that lost
# slack are listed. Those from ports move with the mean clock arrival, which
# the lighter clock pins of swapped flops bring forward, since the port
# budgets count from the register nearest that mean.
proc judge {title} {
  global summary setup_margin hold_margin setup_before hold_before
  set misses [new_violations 0 0]
  puts $summary "$title: [llength $misses] new violations"
  foreach miss $misses {
    puts $summary [format "  %s %s %.1f ps (at least %.1f)" {*}[lrange $miss 0 3]]
  }
  foreach {kind path_delay margin before} [list setup max $setup_margin $setup_before hold min $hold_margin $hold_before] {
    foreach loss [margin_losses $path_delay $margin $before] {
      puts $summary [format "  %s inside the margin, lost slack: %s %.1f to %.1f ps" $kind {*}$loss]
    }
  }
  return $misses
}

# The swaps of a run, one a line: instance, master before and after, round
set swap_file $out_dir/swaps.tsv

# The shift mode, as sign-off reads it, before and after the swaps of the
# functional run. The functional run times the scan paths with the test
# controls free, so this only confirms that shift gained no violation.
if {$mode eq "shift"} {
  set ::free_test_controls 0
  read_sdc $project_dir/constraints/shift.sdc
  set summary [open $report_dir/summary_shift.txt w]
  report_timing "shift mode before the swaps, extracted parasitics (ps)" shift_before
  set setup_before [endpoints_within max $setup_margin]
  set hold_before [endpoints_within min $hold_margin]
  set electrical_before [electrical_pins $report_dir/electrical_shift_before]

  set channel [open $swap_file]
  set swaps 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
      puts "leakage: FAIL $name is not a $before in $from_dir"
      exit 1
    }
    $inst swapMaster [[ord::get_db] findMaster $after]
    incr swaps
  }
  close $channel

  read_sdc $project_dir/constraints/shift.sdc
  report_timing "shift mode after $swaps swaps (ps)" shift_after
  set misses [judge "shift mode"]
  close $summary
  if {[llength $misses]} {
    puts "leakage: FAIL shift mode has [llength $misses] new violations, see $report_dir/summary_shift.txt"
    exit 1
  }
  puts "leakage: shift mode passed"
  exit
}

set summary [open $report_dir/summary.txt w]

# Sign-off's functional mode first, for the figures before the swaps. The
# SDC comes after the extraction, as in sign-off, since its port budgets
# count from the mean clock arrival that it measures.
set ::free_test_controls 0
read_sdc $project_dir/constraints/func.sdc
report_timing "functional mode before the swaps, extracted parasitics (ps)" before
report_cells $summary
set func_setup_before [endpoints_within max $setup_margin]
set func_hold_before [endpoints_within min $hold_margin]

# Swaps are judged with the test controls free, as the flow repairs, so that
# the scan paths of the shift mode are timed at FF as well.
unset_case_analysis [get_ports {scan_en test_mode}]
set ::free_test_controls 1
read_sdc $project_dir/constraints/func.sdc
report_timing "test controls free, before the swaps (ps)" free_before
set setup_before [endpoints_within max $setup_margin]
set hold_before [endpoints_within min $hold_margin]
set electrical_before [electrical_pins $report_dir/electrical_before]
puts $summary "electrical misses before: [dict size $electrical_before]"

# Leakage (pW) of each cell at TT, 0.7 V and 25 C: the kit's figure without
# a state condition, which is the mean over the input states
proc typical_leakage {} {
  set leakage [dict create]
  foreach file [corner_libs TT] {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    if {![regexp {leakage_power_unit\s*:\s*"1(p|n|u)W"} $text -> unit]} {
      error "no leakage unit in $file"
    }
    set scale [dict get {p 1.0 n 1e3 u 1e6} $unit]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    lappend starts [list [string length $text] 0] {}
    foreach {start name_range} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
      set name [string range $text {*}$name_range]
      set body [string range $text [lindex $start 1] [lindex $next 0]]
      set total 0.0
      foreach {- group} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {![string match *when* $group] && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value]} {
          set total [expr {$total + $value}]
        }
      }
      if {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $body -> value]} {
        set total [expr {$total + $value}]
      }
      dict set leakage $name [expr {$total * $scale}]
    }
  }
  return $leakage
}
set leakage [typical_leakage]

# Two masters share a footprint when size, site, pins and obstructions are
# the same shapes on the same layers. The threshold implant (SLVTN, LVTN,
# RVTN and their P twins) is the one layer that may differ, in name only.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    set pin [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [lsort $pin]
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    if {[$layer getType] eq "IMPLANT"} {
      set layer_name "implant [string index $layer_name end]"
    }
    lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Candidates: cells with a lower flavour than RVT. Clock tree cells (their
# output is a clock net, or a dummy load on one) stay, and so do the
# synchronizer flops, whose resolution time would grow. The flops on the
# clock net of each port budget's reference register stay too: a lighter
# clock pin there moves the reference, and with it every port path. (The
# reference still moves by a fraction of a ps once the SDC is read again,
# since the mean arrival moves with all the swapped flops.) A cell
# whose output slew at SS is over 200 ps stays, since a higher threshold
# makes it about a third slower and Liberty's limit is 320 ps. Every other
# cell has a reason on file when it keeps its flavour.
set slew_guard 200
set reference_cells [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set net [[sta::sta_to_db_pin $::clock_arrival::chosen($key)] getNet]
  foreach iterm [$net getITerms] {
    dict set reference_cells [[$iterm getInst] getName] 1
  }
}
set db [ord::get_db]
set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    continue
  }
  set name [$inst getName]
  set tree 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || ![$master isSequential])} {
      set tree 1
    }
  }
  set slew 0.0
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$tree} {
    dict set kept $name "clock tree"
  } elseif {[$master isSequential] && [regexp {(\.u_\w+_sync|^u_reset_sync_\w+)\.[^.]+$} $name]} {
    dict set kept $name "synchronizer"
  } elseif {[dict exists $reference_cells $name]} {
    dict set kept $name "clock net of a port reference"
  } elseif {$slew > $slew_guard} {
    dict set kept $name [format "output slew %.0f ps" $slew]
  } else {
    lappend candidates $name
  }
}

# The next flavour of a cell, or "" where there is none or its master
# differs in footprint or is barred by the flow
proc next_master {master} {
  global flavours dont_use db twin
  if {[info exists twin($master)]} {
    return $twin($master)
  }
  set twin($master) ""
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour
  set index [lsearch $flavours $flavour]
  if {$index < 0 || $index == [llength $flavours] - 1} {
    return ""
  }
  set next ${base}_ASAP7_75t_[lindex $flavours [expr {$index + 1}]]
  set barred 0
  foreach pattern $dont_use {
    if {[string match $pattern $next]} {
      set barred 1
    }
  }
  set other [$db findMaster $next]
  if {!$barred && $other ne "NULL" && [footprint [$db findMaster $master]] eq [footprint $other]} {
    set twin($master) $next
  }
  return $twin($master)
}

proc set_master {name master} {
  global block db
  [$block findInst $name] swapMaster [$db findMaster $master]
}

# The cell's slowest arc to an output at SS (ps)
proc cell_delay {name} {
  set worst 0.0
  foreach edge [join [get_timing_edges -of_objects [sta::find_instance $name]]] {
    if {[get_property [get_property $edge to_pin] direction] ne "output"} {
      continue
    }
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {$delay ne "" && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

# The least setup slack at any pin of a cell (ps)
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rounds. Each moves every remaining candidate one flavour up (SLVT to LVT,
# LVT to RVT) where the budget allows. The cost of a swap is the growth of
# its own slowest arc at SS with every candidate swapped at once, from the
# Liberty tables at the cell's load and slew. The worst path to each
# endpoint shares its setup slack above the margin among its cells, in the
# order of leakage saved per ps, and the timing is then checked again. Swaps
# that explain a miss go back, for setup the cheapest saving per ps first
# until the deficit is covered, and keep their flavour from then on. A cell
# that did not fit may fit in a later round, once the costs are measured
# again; the rounds stop when one takes nothing.
set max_rounds 8
set round 0
set rounds {}
set swap_round [dict create]
set original [dict create]
foreach name $candidates {
  dict set original $name [[[$block findInst $name] getMaster] getName]
}
while {$round < $max_rounds} {
  incr round
  set start [clock milliseconds]
  set step [dict create]
  foreach name $candidates {
    if {[dict exists $kept $name]} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    set next [next_master $master]
    if {$next eq ""} {
      if {![string match *_R $master]} {
        dict set kept $name "no twin of the same footprint, or barred"
      }
      continue
    }
    dict set step $name [list $master $next]
  }
  if {![dict size $step]} {
    break
  }

  # Cost of each swap. Timing queries and swaps go in separate loops, since
  # each query after a swap updates the timing.
  dict for {name masters} $step {
    set delay_before($name) [cell_delay $name]
  }
  dict for {name masters} $step {
    set_master $name [lindex $masters 1]
  }
  set cost [dict create]
  dict for {name masters} $step {
    dict set cost $name [expr {max([cell_delay $name] - $delay_before($name), 0.5)}]
  }
  dict for {name masters} $step {
    set_master $name [lindex $masters 0]
  }
  puts "leakage: round $round, costs of [dict size $step] swaps measured"

  # planned order: leakage saved per ps
  set order {}
  dict for {name masters} $step {
    lassign $masters master next
    set saved [expr {[dict get $leakage $master] - [dict get $leakage $next]}]
    lappend order [list $name [expr {$saved / [dict get $cost $name]}] $saved]
  }
  set order [lsort -real -decreasing -index 1 $order]

  # the worst path to each endpoint at SS and the candidates on it
  set budget {}
  set paths_of [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    set index [llength $budget]
    lappend budget [expr {[sta::time_sta_ui [$end slack]] - $setup_margin}]
    set seen [dict create]
    foreach pin [[$end path] pins] {
      set name [instance_of $pin]
      if {[dict exists $step $name] && ![dict exists $seen $name]} {
        dict set seen $name 1
        dict lappend paths_of $name $index
      }
    }
  }

  puts "leakage: round $round, [llength $budget] endpoint paths"

  # Greedy by saving per ps. A cell on no endpoint's worst path is taken when
  # its own slack covers twice its cost.
  set own_slack [dict create]
  dict for {name masters} $step {
    if {![dict exists $paths_of $name]} {
      dict set own_slack $name [cell_slack $name]
    }
  }
  set taken [dict create]
  foreach entry $order {
    lassign $entry name rate
    set delay [dict get $cost $name]
    if {[dict exists $paths_of $name]} {
      set fits 1
      foreach index [dict get $paths_of $name] {
        if {[lindex $budget $index] < $delay} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      foreach index [dict get $paths_of $name] {
        lset budget $index [expr {[lindex $budget $index] - $delay}]
      }
    } elseif {[dict get $own_slack $name] - $setup_margin < 2 * $delay} {
      continue
    }
    dict set taken $name $rate
  }
  dict for {name rate} $taken {
    set_master $name [lindex [dict get $step $name] 1]
  }
  puts "leakage: round $round, [dict size $taken] swaps taken"

  # Check, and take back what explains a miss, until nothing misses. For a
  # setup miss the swaps on the path go back, cheapest saving per ps first,
  # until their costs cover the deficit (all of them after ten passes), and
  # the nearby ones only when none is on the path. For a hold or electrical
  # miss every swap of the round on the path or nearby goes back. A miss
  # with no swap near it is timed again in full once; if it stays, this
  # round's swaps in its fan-in cone go back, and if there are none, the
  # whole round.
  set reverted [dict create]
  set passes 0
  set refreshed 0
  while {[dict size $reverted] < [dict size $taken]} {
    set misses [new_violations $setup_margin $hold_margin]
    if {![llength $misses]} {
      break
    }
    incr passes
    set back [dict create]
    foreach miss $misses {
      lassign $miss kind item slack floor on_path nearby
      set groups {}
      foreach cells [list $on_path $nearby] {
        set ranked {}
        foreach name $cells {
          if {[dict exists $taken $name] && ![dict exists $reverted $name]} {
            lappend ranked [list $name [dict get $taken $name]]
          }
        }
        lappend groups [lsort -real -increasing -index 1 $ranked]
      }
      lassign $groups on_path nearby
      if {$kind eq "setup" && [llength $on_path]} {
        set deficit [expr {$floor - $slack}]
        foreach entry $on_path {
          dict set back [lindex $entry 0] $kind
          set deficit [expr {$deficit - [dict get $cost [lindex $entry 0]]}]
          if {$deficit <= 0 && $passes <= 10} {
            break
          }
        }
      } else {
        foreach entry [concat $on_path $nearby] {
          dict set back [lindex $entry 0] $kind
        }
      }
    }
    set kinds [dict create]
    foreach miss $misses {
      dict incr kinds [lindex $miss 0]
    }
    puts "leakage: round $round, pass $passes: misses $kinds, [dict size $back] swaps go back"
    if {![dict size $back] && !$refreshed} {
      sta::delays_invalid
      set refreshed 1
      continue
    }
    if {![dict size $back]} {
      foreach miss $misses {
        puts [format "leakage:   %s %s %.1f ps (at least %.1f), not near a swap" {*}[lrange $miss 0 3]]
        foreach cell [get_fanin -to [timing_pin [lindex $miss 1]] -flat -only_cells] {
          set name [[sta::sta_to_db_inst $cell] getName]
          if {[dict exists $taken $name] && ![dict exists $reverted $name]} {
            dict set back $name "[lindex $miss 0] cone"
          }
        }
      }
    }
    if {![dict size $back]} {
      dict for {name rate} $taken {
        if {![dict exists $reverted $name]} {
          dict set back $name "unexplained"
        }
      }
    }
    dict for {name kind} $back {
      set_master $name [lindex [dict get $step $name] 0]
      dict set reverted $name $kind
      dict set kept $name "taken back ($kind miss) in round $round"
    }
  }

  set saved 0.0
  set swapped 0
  dict for {name rate} $taken {
    if {![dict exists $reverted $name]} {
      lassign [dict get $step $name] master next
      set saved [expr {$saved + [dict get $leakage $master] - [dict get $leakage $next]}]
      dict set swap_round $name $round
      incr swapped
    }
  }
  set line [format "round %d: %d candidates, %d taken, %d taken back in %d passes, %d swapped, %.2f uW saved at TT, %.0f s" \
    $round [dict size $step] [dict size $taken] [dict size $reverted] $passes $swapped [expr {$saved / 1e6}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  puts "leakage: $line"
  lappend rounds $line
  if {!$swapped} {
    break
  }
}

# The rest kept their flavour for setup slack.
foreach name $candidates {
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $kept $name] && [regexp {_(SL|L)$} $master]} {
    dict set kept $name [format "setup slack %.1f ps against a cost of %.1f ps" [cell_slack $name] [expr {[dict exists $cost $name] ? [dict get $cost $name] : 0.0}]]
  }
}
foreach line $rounds {
  puts $summary $line
}

report_timing "test controls free, after the swaps (ps)" free_after
set misses [new_violations $setup_margin $hold_margin]
puts $summary "misses against the margins: [llength $misses]"
puts $summary "electrical misses after: [dict size [electrical_pins $report_dir/electrical_after]]"

# Paths that keep fast cells: the worst path to each endpoint at SS holding
# a cell that kept SLVT or LVT for its slack, by the endpoint's unit, with
# the distinct fast cells on those paths
set units [dict create]
set unit_paths [dict create]
set paths {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
  set fast [dict create SL {} L {}]
  foreach pin [[$end path] pins] {
    set name [instance_of $pin]
    if {[dict exists $kept $name] && [regexp {^(setup|taken)} [dict get $kept $name]]} {
      regexp {_(SL|L)$} [[[$block findInst $name] getMaster] getName] -> flavour
      dict lappend fast $flavour $name
    }
  }
  if {![llength [concat {*}[dict values $fast]]]} {
    continue
  }
  set endpoint [get_full_name [$end pin]]
  set slack [sta::time_sta_ui [$end slack]]
  set unit top
  if {[[$end pin] is_top_level_port]} {
    set unit ports
  } elseif {[regexp {^(g_lane\[[0-9]+\]|[^.]+)\.} $endpoint -> prefix]} {
    set unit $prefix
  }
  dict incr unit_paths $unit
  foreach flavour {SL L} {
    foreach name [dict get $fast $flavour] {
      dict set units $unit $flavour $name 1
    }
  }
  if {![info exists least($unit)] || $slack < $least($unit)} {
    set least($unit) $slack
  }
  lappend paths [list $slack $endpoint [llength [dict get $fast SL]] [llength [dict get $fast L]]]
}
puts $summary "paths that keep fast cells for setup, by the endpoint's unit (worst path to each endpoint at SS):"
puts $summary [format "  %-22s %9s %10s %10s %12s" unit endpoints "SLVT cells" "LVT cells" "least slack"]
foreach unit [lsort [dict keys $units]] {
  set counts {}
  foreach flavour {SL L} {
    lappend counts [expr {[dict exists $units $unit $flavour] ? [dict size [dict get $units $unit $flavour]] : 0}]
  }
  puts $summary [format "  %-22s %9d %10d %10d %12.1f" $unit [dict get $unit_paths $unit] {*}$counts $least($unit)]
}
puts $summary "the ten worst of them (slack ps, endpoint, SLVT and LVT cells on the path):"
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack endpoint sl l
  puts $summary [format "  %7.1f  %s  %d %d" $slack $endpoint $sl $l]
}

# Sign-off's functional mode again, against its own figures before
set ::free_test_controls 0
read_sdc $project_dir/constraints/func.sdc
report_timing "functional mode after the swaps, extracted parasitics (ps)" after
report_cells $summary
set setup_before $func_setup_before
set hold_before $func_hold_before
set misses [concat $misses [judge "functional mode"]]

# Swaps and the cells that keep a low flavour, with the reason
set channel [open $swap_file w]
dict for {name round} $swap_round {
  puts $channel [join [list $name [dict get $original $name] [[[$block findInst $name] getMaster] getName] $round] \t]
}
close $channel
set channel [open $report_dir/kept.tsv w]
set reasons [dict create]
dict for {name reason} $kept {
  set master [[[$block findInst $name] getMaster] getName]
  puts $channel [join [list $name $master $reason] \t]
  regexp {_(SL|L)$} $master -> flavour
  dict incr reasons "$flavour [regsub { [-0-9.]+ ps.*| in round.*} $reason {}]"
}
close $channel
puts $summary "cells that keep SLVT or LVT, by reason:"
foreach key [lsort [dict keys $reasons]] {
  puts $summary [format "  %-50s %6d" $key [dict get $reasons $key]]
}
close $summary

if {[llength $misses]} {
  puts "leakage: FAIL [llength $misses] misses, see $report_dir/summary.txt"
  exit 1
}

# Views. The extraction of the closed database stands, since no wire moved.
write_db $out_dir/$design.odb.new
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_supplies.v
file copy -force $from_dir/$design.spef $out_dir/$design.spef

# GDS as in the final stage, with the technology file made beside the DEF
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $out_dir/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --reference-dir $out_dir
set cell_gds [lmap flavour {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$out_dir/$design.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$out_dir/$design.gds \
  -rd tech_file=$out_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $report_dir/gds.log

# The database comes last, so that make sees a finished stage only.
file rename -force $out_dir/$design.odb.new $out_dir/$design.odb
