# Clock trees for clk and hclk, then timing repair at both corners (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_kit

# A trial run may read and write another build folder.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set out_dir $build_dir/cts
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $build_dir/place/$design.odb
set block [ord::get_db_block]

# The flow's SDC leaves scan_en and test_mode free.
set ::free_test_controls 1
read_sdc $project_dir/constraints/func.sdc
set_parasitic_models
set_dont_use $dont_use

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

# A leaf net clocks registers or macros, not only tree cells.
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      return 1
    }
  }
  return 0
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder gives macros a tree of their own, which on this kit clocks
# the SRAMs well ahead of the registers. Their clock pins leave the net here
# and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# The compute clock's tree is built here by script, and the tree builder
# makes only hclk's. The stock tree took 444.6 ps at SS from the pin to the
# registers (runs/clock_tree.rst): a pin-to-root wire mended by three
# repair buffers, three levels to the clock gates, a weak gate driving one
# root buffer and four more levels, and 1,018 BUFx12 leaves of 11.7
# registers that drew 9.1 of the tree's 11.6 mW. Here a repeated trunk runs
# from the pin to a hub at the core's centre, a balanced tree takes it to
# four region taps, and under each tap every clock gate has a copy that
# drives mid and leaf buffers placed by bisecting their loads.
set start [clock milliseconds]
set db [ord::get_db]
set clk_net [$block findNet clk]

# Loads per leaf and per mid buffer, and the cells. In the LVT trials a
# BUFx8 leaf with 16 registers stayed under 30 ps of slew at TT and drew
# about 3.4 uW against the BUFx12's 5.5 uW at 11.7 registers. Every cell of
# clk's tree is SLVT: against the same tree in LVT the mean arrival at SS
# fell by 57 ps at this stage and 50 ps at global route, for 1.1 mW more
# clock power in the estimate at TT and about 900 more SLVT cells
# (trials t7 and t8, runs/clock_tree.rst).
set leaf_size 16
set mid_size 8
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]
set mid_master [$db findMaster BUFx12_ASAP7_75t_SL]

proc inst_center {inst} {
  return [box_center [$inst getBBox]]
}

# Items {x y object} split into the given number of groups, each cut at
# the point along the longer side that keeps the groups' sizes even
proc bisect {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set first [expr {$groups / 2}]
  set cut [expr {max(1, round([llength $sorted] * double($first) / $groups))}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc group_center {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [list [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
    [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]]
}

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# Mid and leaf levels for a list of register clock pins, the mids on the
# net given (a clock gate's output)
proc branch_tree {name pins input} {
  global leaf_size mid_size leaf_master mid_master
  set loads [lmap iterm $pins {list {*}[inst_center [$iterm getInst]] $iterm}]
  set leaf_groups [bisect $loads [expr {int(ceil([llength $loads] / double($leaf_size)))}]]
  set leaves {}
  set index 0
  foreach group $leaf_groups {
    lassign [group_center $group] gx gy
    lappend leaves [list $gx $gy $group]
  }
  set mid_groups [bisect $leaves [expr {int(ceil([llength $leaves] / double($mid_size)))}]]
  set mid_index 0
  foreach mid_group $mid_groups {
    lassign [group_center $mid_group] mx my
    set mid_net [clock_buffer $mid_master mid_${name}_$mid_index $mx $my $input]
    incr mid_index
    foreach leaf $mid_group {
      lassign $leaf lx ly group
      set leaf_net [clock_buffer $leaf_master leaf_${name}_$index $lx $ly $mid_net]
      incr index
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
  return [list $mid_index $index]
}

# Sinks of clk: the clock gates with the register clock pins behind each,
# and the registers on clk itself
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set gates {}
set free_pins {}
foreach iterm [input_pins $clk_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_pins $iterm
  }
}
foreach iterm [input_pins $clk_net] {
  $iterm disconnect
}

# Regions. Every large unit spreads over 170 to 230 um of the block's
# length (the lanes from x = 160 to 345 um), so one tree per gate left
# 100-um unbuffered wires from its root and 141 ps of spread inside the
# window writer's branch in a trial. The core is cut into four regions
# along its length instead, each with a tap of the distribution below,
# and each gate is split into one copy per region that holds enough of
# its registers. A copy is the same cell on the same enable, so the
# registers it clocks see the same gated clock.
set core [$block getCoreArea]
set regions 4
set region_width [expr {([$core xMax] - [$core xMin]) / double($regions)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc region_of {x} {
  global core regions region_width
  return [expr {min($regions - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
}

# Distribution: a balanced binary tree from the hub at the core's centre
# to the four region taps, so that every tap sits the same wire length
# (one half and one quarter of a region width apart) from the hub.
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y $middle_y
set tap_master [$db findMaster BUFx24_ASAP7_75t_SL]

# Trunk from the pin: a driver beside the pin, then east along the pin's
# row and south to the hub, cut into equal segments no longer than the
# pitch, with the hub buffer as the last stage. An optimally repeated wire
# at SS uses BUFx12f every 133 um on M5 and every 200 um on M7
# (runs/clock_tree.rst, The floor); the trunk is routed on both.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set trunk_pitch 140
set clk_port [lindex [$clk_net getBTerms] 0]
lassign [box_center [$clk_port getBBox]] pin_x pin_y
set start_x [expr {$pin_x + [ord::microns_to_dbu 2]}]
set run_x [expr {$hub_x - $start_x}]
set length [expr {$run_x + abs($pin_y - $hub_y)}]
set segments [expr {int(ceil([ord::dbu_to_microns $length] / $trunk_pitch))}]
set upstream $clk_net
for {set segment 0} {$segment < $segments} {incr segment} {
  set along [expr {round($length * double($segment) / $segments)}]
  if {$along <= $run_x} {
    set point [list [expr {$start_x + $along}] $pin_y]
  } else {
    set down [expr {$along - $run_x}]
    set point [list $hub_x [expr {$pin_y > $hub_y ? $pin_y - $down : $pin_y + $down}]]
  }
  set upstream [clock_buffer $trunk_master trunk_$segment {*}$point $upstream]
}
set hub [clock_buffer $tap_master hub $hub_x $hub_y $upstream]
set region_taps {}
foreach half {0 1} {
  set half_x [expr {round([$core xMin] + (2 * $half + 1) * $region_width)}]
  set half_net [clock_buffer $tap_master half_$half $half_x $middle_y $hub]
  foreach quarter {0 1} {
    set region [expr {2 * $half + $quarter}]
    set tap_x [expr {round([$core xMin] + ($region + 0.5) * $region_width)}]
    lappend region_taps [clock_buffer $tap_master tap_$region $tap_x $middle_y $half_net]
  }
}
puts [format "cts: trunk of %d segments of %.0f um from the pin to the hub; taps %.0f um apart" \
  $segments [expr {[ord::dbu_to_microns $length] / $segments}] [ord::dbu_to_microns [expr {round($region_width)}]]]

# A gate's registers in a region with fewer than this many go to the
# region nearest their centre that has a copy.
set copy_minimum $leaf_size

# Every gate copy is an SLVT ICGx5, which drives its mid buffers itself.
# The synthesized ICGx1 (RVT) took 39 ps at SS to drive one BUFx24 root
# buffer, which took another 37 ps; an ICGx5 drives seven BUFx12 mids in
# about the time of the two. The registers on clk itself get a BUFx12 in
# the gate's place.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set gate_stand_in [$db findMaster BUFx12_ASAP7_75t_SL]
foreach gate [concat $gates [list free]] {
  if {$gate eq "free"} {
    set pins $free_pins
    set name free
  } else {
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set pins [input_pins $gated]
    set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  }
  set by_region [dict create]
  foreach iterm $pins {
    lassign [inst_center [$iterm getInst]] x y
    dict lappend by_region [region_of $x] $iterm
  }
  # The registers on clk itself get a stand-in buffer in every region that
  # has any, since the first routed tree clocked two of them from leaves
  # 300 um away, at 105 ps of slew at TT.
  set minimum [expr {$gate eq "free" ? 1 : $copy_minimum}]
  set kept [dict filter $by_region script {region members} {expr {[llength $members] >= $minimum}}]
  if {![dict size $kept]} {
    set largest ""
    dict for {region members} $by_region {
      if {$largest eq "" || [llength $members] > [llength [dict get $by_region $largest]]} {
        set largest $region
      }
    }
    set kept [dict create $largest $pins]
  } else {
    dict for {region members} $by_region {
      if {[dict exists $kept $region]} {
        continue
      }
      set nearest ""
      foreach candidate [dict keys $kept] {
        if {$nearest eq "" || abs($candidate - $region) < abs($nearest - $region)} {
          set nearest $candidate
        }
      }
      dict lappend kept $nearest {*}$members
    }
  }

  set copy 0
  dict for {region members} $kept {
    lassign [group_center [lmap iterm $members {inst_center [$iterm getInst]}]] x y
    set tap [lindex $region_taps $region]
    if {$gate eq "free"} {
      set input [clock_buffer $gate_stand_in free_$region $x $y $tap]
      set label "clk's own registers"
    } elseif {$copy == 0} {
      $gate swapMaster $gate_master
      $gate setLocation $x $y
      [$gate findITerm CLK] connect $tap
      set input $gated
      set label [$gate getName]
    } else {
      set twin [odb::dbInst_create $block $gate_master [$gate getName]_region$region]
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$twin findITerm CLK] connect $tap
      set input [odb::dbNet_create $block [$gated getName]_region$region]
      $input setSigType CLOCK
      [$twin findITerm GCLK] connect $input
      set label [$twin getName]
    }
    foreach iterm $members {
      $iterm disconnect
    }
    lassign [branch_tree ${name}_$region $members $input] mids leaves
    puts [format "cts: %s in region %d at (%.1f, %.1f), %d registers, %d mid and %d leaf buffers" \
      $label $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members] $mids $leaves]
    incr copy
  }
}
detailed_placement

# hclk, by the tree builder
clock_tree_synthesis \
  -clk_nets hclk \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load
report_cts -out_file $report_dir/cts.txt
estimate_parasitics -placement
repair_clock_nets
detailed_placement
stage_time cts "clock trees" $start

# Clock nets need parasitics estimated with the clocks propagated, or they get none.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance. Routed, the scripted tree's branches (a clock gate copy with its
# mids and leaves) reached their registers at means from 303.5 to 361.7 ps
# at SS, while inside a branch the registers spread by 25 ps at most
# (runs/clock_tree.rst, The routed tree): the spread came from unequal
# loads and wires above the mids. The stage's placement estimates do not
# rank the branches as the router does (region 1 was 22 ps later at global
# route than at placement, against the other regions), so the tree is
# routed globally here and each branch head (gate copy or stand-in) and then
# each mid buffer is resized a step at a time towards the mean arrival of
# all registers. Heads and mids only move along these ladders.
set start [clock milliseconds]
set head_ladders [dict create \
  ICG [lmap size {1 2 3 4 5} {string cat ICGx${size}_ASAP7_75t_SL}] \
  BUF [lmap size {2 3 4f 6f 8 10 12 12f 16f} {string cat BUFx${size}_ASAP7_75t_SL}]]
set mid_ladder [lmap size {2 3 4f 6f 8 10 12 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]
set balance_step 6.0

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The instance that drives a net
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driving cell"
}

# Registers of clk by mid buffer, and the mids of each head, from the names
# that the tree above gave its cells
set mid_of_leaf {}
set head_of_mid {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name]} {
    dict set mid_of_leaf [[[$inst findITerm Y] getNet] getName] \
      [[net_driver_inst [[$inst findITerm A] getNet]] getName]
  } elseif {[string match clkbuf_mid_* $name]} {
    dict set head_of_mid $name [[net_driver_inst [[$inst findITerm A] getNet]] getName]
  }
}

proc step_master {inst ladder direction} {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $ladder $master]
  if {$index < 0} {
    error "cts: [$inst getName] is a $master, which its ladder does not hold"
  }
  set next [expr {$index + $direction}]
  if {$next < 0 || $next >= [llength $ladder]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $ladder $next]
  return 1
}

# Mean arrival (ps, SS) of clk's registers, by mid buffer and by head
proc branch_arrivals {} {
  global mid_of_leaf head_of_mid
  set by_mid {}
  set by_head {}
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    lappend all $time
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![dict exists $mid_of_leaf $leaf]} {
      error "cts: [get_full_name $pin] is on $leaf, which is no leaf of the tree"
    }
    set mid [dict get $mid_of_leaf $leaf]
    dict lappend by_mid $mid $time
    dict lappend by_head [dict get $head_of_mid $mid] $time
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  return [list [average $all] $spread \
    [dict map {key times} $by_head {average $times}] \
    [dict map {key times} $by_mid {average $times}]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion

# A resized cell's nets lose their global-route parasitics, so they are
# estimated again from the routes before each measurement. The heads' and
# mids' cells of the round with the least spread are kept.
proc tree_masters {} {
  global head_of_mid
  set masters {}
  dict for {mid head} $head_of_mid {
    foreach name [list $mid $head] {
      dict set masters $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
  }
  return $masters
}
set best_spread ""
foreach {level rounds} {head 5 mid 3 final 1} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    lassign [branch_arrivals] mean spread head_means mid_means
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set best_masters [tree_masters]
    }
    if {$level eq "final"} {
      break
    }
    set moved 0
    dict for {name branch_mean} [expr {$level eq "head" ? $head_means : $mid_means}] {
      set error [expr {$branch_mean - $mean}]
      if {abs($error) < $balance_step} {
        continue
      }
      set inst [$block findInst $name]
      if {$level eq "head"} {
        set ladder [dict get $head_ladders [string range [[$inst getMaster] getName] 0 2]]
      } else {
        set ladder $mid_ladder
      }
      # a late branch gets a stronger cell, an early one a weaker one
      incr moved [step_master $inst $ladder [expr {$error > 0 ? 1 : -1}]]
    }
    puts [format "cts: balance, %s round %d: mean %.1f ps, spread %.1f ps at global route; %d resized" \
      $level $round $mean $spread $moved]
  }
}
dict for {name master} $best_masters {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    replace_cell $name $master
  }
}
estimate_parasitics -global_routing
lassign [branch_arrivals] mean spread
puts [format "cts: balanced: mean %.1f ps, spread %.1f ps at global route" $mean $spread]
detailed_placement
estimate_parasitics -placement
stage_time cts "balance" $start

# Arrival (ps, midway between early and late) of a rising clock at a pin at the slow corner
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival $clock slow]]
}

# The output pin that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Free (ungated) nets of a clock, each with its driver's place and arrival
# On clk only the region taps serve: with the faster tree, the trunk and
# half nets met the east macros' targets, and a 270 um branch from the
# trunk to u_win_l1_b loaded every register's path (trial at the clock-tree
# stage, runs/clock_tree.rst).
proc clock_taps {clock} {
  set taps {}
  foreach net [clock_tree_nets [[ord::get_db_block] findNet $clock] 0] {
    set driver [net_driver $net]
    if {$clock eq "clk" && ![string match clknet_tap_* [$net getName]]} {
      continue
    }
    if {$driver ne ""} {
      lappend taps [list $net {*}[box_center [[$driver getInst] getBBox]] [slow_arrival [pin_name $driver] $clock]]
    }
  }
  return $taps
}

# The SRAMs' hold time is 50 ps at every corner, and at placement their input
# paths had about 180 ps of setup slack at SS. Each macro is therefore clocked
# about 60 ps (SS) ahead of the mean register arrival, which covers most of the
# hold without buffers. A buffer of its own, placed at a free (ungated) net of
# its clock, drives the wire to the macro. The net is first chosen with a
# rough delay for that buffer and wire (35 ps and 0.65 ps/um at SS, from
# earlier runs). Once the wire's delay is known, the buffer's input moves to
# the free net within a short reach that gives the macro its target arrival.
set start [clock milliseconds]
set macro_lead 60
set buffer_delay 35
set wire_delay_per_um 0.65
set tap_reach 25
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

set macro_buffers {}
foreach {name clock} $macro_clocks {
  if {![info exists taps($clock)]} {
    set taps($clock) [clock_taps $clock]
    set target($clock) [expr {[mean_clock_arrival $clock slow] - $macro_lead}]
  }
  set pin [[$block findInst $name] findITerm clk]
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set best ""
  foreach tap $taps($clock) {
    lassign $tap net x y arrival
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set error [expr {$arrival + $buffer_delay + $wire_delay_per_um * $distance - $target($clock)}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $tap
      set best_error $error
    }
  }
  lassign $best net x y

  set index [expr {[llength $macro_buffers] / 3}]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  lappend macro_buffers $name $clock $buffer
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

foreach {name clock buffer} $macro_buffers {
  set input [$buffer findITerm A]
  set wire_delay [expr {[slow_arrival $name/clk $clock] - [slow_arrival [pin_name [net_driver [$input getNet]]] $clock]}]
  lassign [box_center [$buffer getBBox]] buffer_x buffer_y
  set best ""
  foreach tap $taps($clock) {
    lassign $tap net x y
    if {[ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] > $tap_reach} {
      continue
    }
    set error [expr {[slow_arrival [pin_name [net_driver $net]] $clock] + $wire_delay - $target($clock)}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $input connect $best
  puts [format "cts: %s clocked from %s, %+.1f ps from its target" $name [$best getName] $best_error]
}
detailed_placement
estimate_parasitics -placement
stage_time cts "macro clocks" $start
write_db $out_dir/tree.odb

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement

# Registers on port paths: those that a data input reaches and those that
# reach an output, by instance name. Clock, reset and test-control ports are
# left out, as are the macros, which have their own clock buffers.
proc port_registers {} {
  set inputs [get_ports {window_* command_* original_* result_ready h* scan_in*}]
  set outputs [all_outputs]
  set found [dict create]
  foreach {side ports} [list -from $inputs -to $outputs] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes slow] {
      set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# The sign-off holds registers on port paths within 5% of the period of the
# mean arrival at every corner (47 ps on clk, 125 ps on hclk). A port
# register further than two thirds of that from the mean moves to the leaf
# net of its own branch (the same clock gate) whose registers' mean arrival is
# nearest the mean, among the leaf nets driven from within a short reach.
proc balance_port_registers {reach} {
  set block [ord::get_db_block]
  set moved 0

  # Each leaf takes a few port registers at most, so that it keeps its slew.
  set leaf_extra 4
  set taken [dict create]
  set leaves [dict create]
  foreach clock {clk hclk} {
    set period [get_property [get_clocks $clock] period]
    set target($clock) [mean_clock_arrival $clock slow]
    set allowed($clock) [expr {2.0 / 3.0 * 0.05 * $period}]
  }

  # leaf nets by clock and branch, with their registers' mean arrival at SS
  foreach clock {clk hclk} {
    foreach net [clock_tree_nets [$block findNet $clock] 1] {
      if {![clock_leaf $net]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set times {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend times [slow_arrival [pin_name $iterm] $clock]
        }
      }
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict lappend leaves "$clock [clock_branch $net]" [list $net {*}[box_center [[$driver getInst] getBBox]] $mean]
    }
  }

  foreach inst [port_registers] {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set clock [scan_clock_root $net]
    if {$clock ni {clk hclk}} {
      continue
    }
    set error [expr {[slow_arrival [pin_name $pin] $clock] - $target($clock)}]
    if {abs($error) <= $allowed($clock)} {
      continue
    }
    lassign [box_center [$inst getBBox]] x y
    set best ""
    foreach leaf [dict get $leaves "$clock [clock_branch $net]"] {
      lassign $leaf candidate leaf_x leaf_y mean
      if {[ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > $reach} {
        continue
      }
      if {[dict exists $taken [$candidate getName]] && [dict get $taken [$candidate getName]] >= $leaf_extra} {
        continue
      }
      set leaf_error [expr {$mean - $target($clock)}]
      if {$best eq "" || abs($leaf_error) < abs($best_error)} {
        set best $candidate
        set best_error $leaf_error
      }
    }
    if {$best ne "" && abs($best_error) < abs($error) && $best ne $net} {
      $pin disconnect
      $pin connect $best
      dict incr taken [$best getName]
      incr moved
      puts [format "cts: %s from %+.1f ps to about %+.1f ps of the mean, on %s" \
        [$inst getName] $error $best_error [$best getName]]
    } else {
      puts [format "cts: %s stays %+.1f ps from the mean, no nearer leaf within %.0f um" \
        [$inst getName] $error $reach]
    }
  }
  return $moved
}

set start [clock milliseconds]
set moved [balance_port_registers 40]
puts "cts: $moved port registers moved to other leaf nets"
if {$moved} {
  estimate_parasitics -placement
  read_sdc $project_dir/constraints/func.sdc
  estimate_parasitics -placement
}
stage_time cts "port registers" $start

set summary [open $report_dir/summary.txt w]
puts $summary "before repair, placement parasitics (ps)"
report_corner_slack $summary

# Setup first, then hold at both corners. The hold margin covers the loss
# from placement to global-route parasitics, 8.5 ps at the worst endpoint at
# FF in the second pass (+7.5 to -1.0 ps).
set start [clock milliseconds]
repair_timing -setup -setup_margin 0 -repair_tns 100
stage_time cts "setup repair" $start

set start [clock milliseconds]
set hold_margin 10
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
stage_time cts "hold repair" $start

set start [clock milliseconds]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_time cts "legalization" $start

# Double spacing on the trunk (every clock net that clocks no register or
# macro) on the layers that carry it. Leaf nets keep the default rule so that
# they reach the cells' pins. Double width as well broke the kit's rect-only
# rule on M4 and M5 wherever a wide wire met a via (some 900 router markers
# that cleared only slowly), so the width stays at the default.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach root {clk hclk} {
  foreach net [clock_tree_nets [$block findNet $root] 1] {
    if {![clock_leaf $net]} {
      $net setNonDefaultRule $trunk_rule
      incr trunk_nets
    }
  }
}
puts "cts: $trunk_nets trunk nets on the rule clock_trunk"

write_db $out_dir/$design.odb

# reports
puts $summary "after repair (hold margin $hold_margin ps), placement parasitics (ps)"
report_corner_slack $summary
report_clock_arrival $summary
report_cells $summary
close $summary

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/skew_$corner.txt
  report_clock_latency -scenes $corner > $report_dir/latency_$corner.txt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $report_dir/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $report_dir/hold_$corner.txt
}
