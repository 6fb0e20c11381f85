# ECO on the routed design: clock pins off the trunk, electrical and timing repair, incremental routing and the final views (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
read_kit

# A trial run may read and write another build folder.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set out_dir $build_dir/eco
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# Sign-off's functional mode first, for the figures before the ECO
set ::free_test_controls 0
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_parasitic_models
set_dont_use $dont_use

# extracted parasitics of the routed design
set start [clock milliseconds]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$design.spef
}
stage_time eco "parasitics" $start

# Pins over the slew limit at one corner, from the report written to file
proc slew_misses {corner file} {
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout > $file
  set channel [open $file]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# The slowest clock pin of a register (ps, either corner); the SRAMs' pins are left out.
proc slowest_clock_pin {} {
  set worst 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [format "slowest clock pin %s, %.1f ps" $name $worst]
}

set summary [open $report_dir/summary.txt w]
puts $summary "before the ECO, extracted parasitics, functional mode (ps)"
report_corner_slack $summary
set electrical_misses 0
foreach corner {slow fast} {
  set misses [slew_misses $corner $report_dir/electrical_${corner}_before.txt]
  incr electrical_misses $misses
  puts $summary "$corner: $misses electrical misses"
}
puts $summary [slowest_clock_pin]

# The flow's SDC leaves scan_en and test_mode free, so that repair sees shift paths too.
# A second read_sdc adds to the constraints that the first one set, so the
# functional mode's case analysis on the test controls is taken off first;
# left on, it kept every scan_en path untimed in this stage (the three
# scan_en-to-SE hold misses of the third pass's shift mode).
unset_case_analysis [get_ports {scan_en test_mode}]
set ::free_test_controls 1
read_sdc $project_dir/constraints/func.sdc

# Nets of a clock tree from its root net down through buffers and, with
# through_gates, through clock gates as well
proc clock_tree_nets {root through_gates} {
  set found [dict create [$root getName] $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        BUF* - INV* - CKINV* {set output [$inst findITerm Y]}
        ICG* {
          if {!$through_gates} {
            continue
          }
          set output [$inst findITerm GCLK]
        }
        default {continue}
      }
      set next [$output getNet]
      if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
        dict set found [$next getName] $next
        lappend queue $next
      }
    }
  }
  return [dict values $found]
}

# Output net of a clock buffer, inverter or gate; NULL for a dummy load and
# "" for any other cell
proc tree_cell_output {inst} {
  switch -regexp [[$inst getMaster] getName] {
    {^(BUF|INV|CKINV)} {return [[$inst findITerm Y] getNet]}
    {^ICG} {return [[$inst findITerm GCLK] getNet]}
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival (ps, midway between early and late) of a rising edge at a
# pin, as {corner time} pairs
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  set times {}
  dict for {clock corners} $arrival {
    dict for {corner seconds} $corners {
      lappend times $corner [sta::time_sta_ui $seconds]
    }
  }
  return $times
}

# Distance (um) between the centers of two instances
proc inst_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

# Clock pins on the trunk. The tree builder left a few registers on nets
# that also drive the next level of buffers, where the wire is long and the
# slew high (102 ps at TT on one clock pin, against sign-off's 60 ps). Each
# moves to the nearest leaf net of its own branch, that is, of the same clock
# gate, among those that clock registers (the SRAMs' own nets run early).
# Dummy loads, whose output is open, do not make a net a trunk.
set trunk_pins {}
set leaves [dict create]
foreach root {clk hclk} {
  foreach net [clock_tree_nets [$block findNet $root] 1] {
    set sinks {}
    set drives_tree 0
    set clocks_macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [tree_cell_output [$iterm getInst]]
      if {$output eq ""} {
        lappend sinks $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set clocks_macro 1
        }
      } elseif {$output ne "NULL"} {
        set drives_tree 1
      }
    }
    if {$drives_tree} {
      lappend trunk_pins {*}$sinks
    } elseif {[llength $sinks] && !$clocks_macro} {
      dict lappend leaves [clock_branch $net] $net
    }
  }
}

# Pins of every net before the edits, to find the nets that they change
foreach net [$block getNets] {
  set net_pins([$net getName]) [lsort -integer [concat \
    [lmap iterm [$net getITerms] {$iterm getId}] [lmap port [$net getBTerms] {$port getId}]]]
}

# Fillers leave, and the global router tracks each change from here on.
set start [clock milliseconds]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
stage_time eco "incremental global route, start" $start

# Cells as they stand, to find those that the repairs add, resize or move
foreach inst [$block getInsts] {
  set cell_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start [clock milliseconds]
set moves {}
foreach iterm $trunk_pins {
  set inst [$iterm getInst]
  set trunk [$iterm getNet]
  set best ""
  foreach leaf [dict get $leaves [clock_branch $trunk]] {
    foreach other [$leaf getITerms] {
      set distance [inst_distance $inst [$other getInst]]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  set name [pin_name $iterm]
  set before [pin_arrival $name]
  $iterm disconnect
  $iterm connect $best
  lappend moves $name [$trunk getName] [$best getName] $before
  puts [format "eco: %s moved from %s to %s, %.1f um from its nearest pin" \
    $name [$trunk getName] [$best getName] $best_distance]
}
puts $summary "clock pins moved off the trunk: [expr {[llength $moves] / 4}]"
stage_time eco "clock pins" $start

# The resizer estimates each net that it changes, but only once placement
# estimates exist, and it refuses to start while edits made outside it are
# pending (EST-0104). So the estimates come after the clock moves, and the
# extraction replaces them again on every net. The moved nets keep theirs,
# which no longer matches their pins (STA-1651). On the first routed block
# that came nearer the routed result than estimates of those nets did (a
# cost-unit leaf off by 1.5 ps at FF, against 6 ps).
set start [clock milliseconds]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/$design.spef
}
stage_time eco "parasitics for repair" $start

# Nets that the edits changed lose their wires, to be routed again: those
# whose pins changed and those of every cell that was added, resized or moved.
# Returns the counts of such cells and nets.
proc clear_changed_nets {} {
  global cell_state net_pins
  set block [ord::get_db_block]
  set changed_cells 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_state($name)] && $cell_state($name) eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
      continue
    }
    set pins [lsort -integer [concat \
      [lmap iterm [$net getITerms] {$iterm getId}] [lmap port [$net getBTerms] {$port getId}]]]
    if {![info exists net_pins($name)] || $net_pins($name) ne $pins} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed_cells [dict size $changed]]
}

# Electrical repair on the extracted slews, with a margin for the change
# from estimates to extraction on the nets that it buffers. It runs only
# where a pin misses its limit: on the third pass none did, and the margin
# alone moved a resized cell 19.7 um and left 11 shorts after routing.
set start [clock milliseconds]
if {$electrical_misses} {
  repair_design -slew_margin 10
}
stage_time eco "repair_design" $start

# Hold misses inside the margin are mended first by slower flavours of the
# cells on their paths, the launching flop included (SLVT to LVT, LVT to
# RVT), which have the same footprint and pins, so that no wire changes. A
# swap stays only if the endpoint gains, the total hold miss at FF does not
# grow, and the worst setup at SS stays at 10 ps or as it was, if less. The
# second check matters for flops: one of another flavour loads its leaf
# clock net differently and moves its neighbours' clock, which took hold at
# FF from -3.3 to -16.8 ps in a trial without it. Returns the number of swaps.
proc hold_swaps {margin} {
  global cell_state
  set db [ord::get_db]
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  # Endpoints and the cells on their paths, by name, since a swap rebuilds
  # the timing graph under any path object
  set targets {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
    lappend targets [get_full_name [$end pin]] [get_property $end slack] $cells
  }

  set swaps 0
  foreach {endpoint slack cells} $targets {
    set to [get_pins -quiet $endpoint]
    if {![llength $to]} {
      set to [get_ports $endpoint]
    }
    foreach name $cells {
      if {$slack >= $margin} {
        break
      }
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour]} {
        continue
      }
      set slower [$db findMaster ${base}[dict get {SL L L R} $flavour]]
      if {$slower eq "NULL"} {
        continue
      }
      set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
      set hold_before [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
      $inst swapMaster $slower
      set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
      set hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
      set gained [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $to] 0] slack]
      if {$gained <= $slack || $hold < $hold_before || $setup < min($setup_before, 10.0)} {
        $inst swapMaster $master
        continue
      }
      set slack $gained
      lset cell_state($name) 0 [$slower getName]
      incr swaps
    }
  }
  return $swaps
}

# repair_timing on a design that reads as routed starts a global route of
# its own inside ours, so the changed nets lose their wires first. The hold
# margin covers the change from estimates to extraction on the nets that the
# ECO touches. A few endpoints of the untouched design lie within it too (two
# at FF on the first routed block) and get buffers as well.
set start [clock milliseconds]
clear_changed_nets
set hold_margin 5

# Port buffers. The placement stage buffers the input ports before the scan
# chains are stitched, so a scan input reaches its first flop's SI pin
# directly unless a later repair puts a cell on its net. On the designed
# compute-clock tree two scan inputs kept none, and sign-off's electrical
# check failed on them (port_buffers, build b15 of commit fbd527c). Every
# input port whose net reaches a pin of anything but a buffer (BUF or HB
# cells) gets a buffer of its own here, before the timing repair sees it.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set direct 1
        }
      }
    }
    if {$direct} {
      lappend found [list [$bterm getName] $loads [$bterm getBBox]]
    }
  }
  return $found
}
# The resizer puts the buffer at its loads; it goes beside the port instead,
# inside the core, and is legalized with the other new cells below.
set port_buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
set core [[ord::get_db_block] getCoreArea]
set index 0
foreach item [unbuffered_inputs] {
  lassign $item port loads box
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
    -buffer_name port_buffer$index -net_name port_buffer_net$index
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setLocation $x $y
      puts $summary [format "port buffer: %s, %d loads, %s beside the port at (%.1f, %.1f)" \
        $port [llength $loads] [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  incr index
}
puts $summary "port buffers: $index"

repair_timing -setup -setup_margin 0 -repair_tns 100

# The swaps are made with the incremental global route closed: inside it,
# the router takes a swapped cell's nets for changed and drops their wires,
# which left nine cells' nets unrouted in a trial. The resizer then refuses
# to start after edits made outside it (EST-0104), so the parasitics are set
# up again as above.
global_route -end_incremental
set swaps [hold_swaps $hold_margin]
puts $summary "hold: $swaps cells swapped to a slower flavour"

# The shift mode times scan_en against the reference register of each
# clock, which the functional view does not (scan_en to SE of
# u_config_sync.request_compute missed by 1.9 ps at FF on the third pass).
read_sdc $project_dir/constraints/shift.sdc
set shift_swaps [hold_swaps $hold_margin]
puts $summary "hold in shift: $shift_swaps cells swapped to a slower flavour"
incr swaps $shift_swaps
# The shift mode holds rst_n inactive by case analysis, which the next
# read of the functional SDC would otherwise keep.
unset_case_analysis [get_ports rst_n]
read_sdc $project_dir/constraints/func.sdc
if {$swaps} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/$design.spef
  }
}
global_route -start_incremental

# The scan_en paths to SE have no cell that a slower flavour could slow
# (two R buffers into the pin on the third pass), and the resizer re-estimates
# the nets that it times, which read the three scan_en-to-SE misses of the
# third pass (-2.2 ps at FF on the extraction) as +5.4 ps and left them. So
# each scan pin still inside the margin in the shift mode, read here on the
# extraction, gets a delay cell of its own. Only SE and SI pins are taken,
# whose paths are scan paths alone.
read_sdc $project_dir/constraints/shift.sdc
set scan_pins {}
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
  -group_path_count 100 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  if {[regexp {/S[EI]$} $name]} {
    lappend scan_pins [$end pin]
    puts $summary [format "hold in shift: %s %.1f ps, delay cell" $name [get_property $end slack]]
  }
}
unset_case_analysis [get_ports rst_n]
read_sdc $project_dir/constraints/func.sdc
unset_dont_use $hold_delay_cells
set delay_cell [lindex [get_lib_cells [lindex $hold_delay_cells end]] 0]
set index 0
foreach pin $scan_pins {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name shift_hold$index -net_name shift_hold_net$index
  incr index
}
puts $summary "hold in shift: $index delay cells at scan pins"

repair_timing -hold -hold_margin $hold_margin

# Then the resizer's own repair in the shift mode
read_sdc $project_dir/constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports rst_n]
read_sdc $project_dir/constraints/func.sdc
set_dont_use $hold_delay_cells
stage_time eco "repair_timing" $start

# Only new and changed cells are legalized; the rest stay where they are
# routed, locked for the step.
set start [clock milliseconds]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_state($name)]} {
    continue
  }
  if {[lindex $cell_state($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set start_location([$inst getName]) [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
stage_time eco "legalization" $start

# the largest legalization move
set farthest 0
foreach name [array names start_location] {
  lassign $start_location($name) x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell $name
  }
}
if {$farthest > 0} {
  puts $summary [format "largest legalization move %.1f um, %s" $farthest $farthest_cell]
}

lassign [clear_changed_nets] changed_cells changed_nets
puts $summary "cells added, resized or moved: $changed_cells, nets routed again: $changed_nets"

set start [clock milliseconds]
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -verbose
stage_time eco "incremental global route, end" $start

# Detailed routing of the changed nets, with a report of the markers every
# five passes. The router can stop on a pin of an untouched cell that it
# finds without an access point (DRT-1231, on a scan-enable pin in the third
# pass). The error names the pin only in the log, which is caught as it is
# written. That pin's net then loses its wires too, and routing starts
# again. A run that ends with markers left (one M4 short between a scan_en
# branch and a neighbour after the shift delay cells of the third pass) is
# treated the same way: the nets that the markers name lose their wires and
# are routed again, at most twice. At most five attempts in all; nothing is
# routed when no net changed.
proc marker_nets {file} {
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $channel
  return $nets
}
set start [clock milliseconds]
close [open $report_dir/drc.rpt w]
set marker_rounds 0
for {set attempt 1} {$changed_nets} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set routing_log [utl::teeStringEnd]
  if {$failed} {
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $routing_log -> pin
    if {$pin eq "" || $attempt >= 5} {
      error "eco: detailed route stopped: $message"
    }
    set inst [$block findInst [file dirname $pin]]
    set nets [list [[$inst findITerm [file tail $pin]] getNet]]
    puts $summary "detailed route stopped on $pin (DRT-1231), net [[lindex $nets 0] getName] routed again"
  } else {
    set names [marker_nets $report_dir/drc.rpt]
    # A round that leaves markers on the same nets as the round before
    # ends the retries: on build b15 (commit fbd527c) each round of routing
    # the named nets again left the same four markers on the same four
    # nets, at about 45 minutes a round.
    if {![llength $names] || $attempt >= 5 || $marker_rounds >= 2 || \
      ([info exists marker_names] && [lsort $names] eq [lsort $marker_names])} {
      break
    }
    set marker_names $names
    incr marker_rounds
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: marker names net $name, which the block does not have"
      }
      lappend nets $net
    }
    puts $summary "detailed route left markers on [join $names {, }], routed again"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
stage_time eco "detailed route" $start

# fill as in the route stage
set start [clock milliseconds]
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect
stage_time eco "fill" $start

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# router markers
set markers 0
set channel [open $report_dir/drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts $summary "detailed route markers: $markers"

# GDS as in the final stage, with the technology file made beside the DEF
set start [clock milliseconds]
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
stage_time eco "GDS" $start

# Sign-off's functional mode on the kit's extraction, read into each corner
set start [clock milliseconds]
set ::free_test_controls 0
read_sdc $project_dir/constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$design.spef
}
stage_time eco "extraction" $start

puts $summary "after the ECO, extracted parasitics, functional mode (ps)"
report_corner_slack $summary
foreach corner {slow fast} {
  puts $summary "$corner: [slew_misses $corner $report_dir/electrical_$corner.txt] electrical misses"
}

# Each moved clock pin: arrival before and after, and its slew now
foreach {name trunk leaf before} $moves {
  set after [pin_arrival $name]
  set line [format "moved %s from %s to %s:" $name $trunk $leaf]
  foreach corner {slow fast} {
    append line [format " %s %.1f to %.1f ps (%+.1f)" $corner [dict get $before $corner] \
      [dict get $after $corner] [expr {[dict get $after $corner] - [dict get $before $corner]}]]
  }
  append line [format ", slew %.1f ps" [get_property [get_pins $name] slew_max]]
  puts $summary $line
}

puts $summary [slowest_clock_pin]
report_clock_arrival $summary
report_cells $summary

# Sign-off's shift mode on the same extraction
read_sdc $project_dir/constraints/shift.sdc
puts $summary "after the ECO, extracted parasitics, shift mode (ps)"
report_corner_slack $summary
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 -format full_clock_expanded > $report_dir/hold_fast_shift.txt
unset_case_analysis [get_ports {rst_n test_mode}]
read_sdc $project_dir/constraints/func.sdc
close $summary

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/skew_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $report_dir/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $report_dir/hold_$corner.txt
}
