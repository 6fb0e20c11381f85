# Hand-off views against the netlist, the planned pin edges and the block's own port slack (sta)
#
# VIEWS_PART picks what one session judges:
#   layout       the LEF against the netlist's ports and the planned edges
#   model        the late and early models of VIEWS_MODE at VIEWS_CORNER in a
#                top level, port by port against the block's own slack
#   constraints  the constraint view of VIEWS_MODE: it reads no other file
#                and gives the block's own slack at every port and corner
# VIEWS_LEF, VIEWS_LATE, VIEWS_EARLY and VIEWS_SDC name a view other than the
# built one, for the broken views that must fail.

source [file join [file dirname [info script]] .. flow setup.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set part $::env(VIEWS_PART)
set check_dir $views_dir/check
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set check_dir [file normalize $::env(VIEWS_CHECK_DIR)]
}
file mkdir $check_dir
set mode ""
set corner ""
if {$part ne "layout"} {
  set mode $::env(VIEWS_MODE)
}
if {$part eq "model"} {
  set corner [string tolower $::env(VIEWS_CORNER)]
}
foreach {key file} [list lef $design.lef netlist $design.v late ${design}_${mode}_${corner}_late.lib \
  early ${design}_${mode}_${corner}_early.lib] {
  set env_name VIEWS_[string toupper $key]
  if {[info exists ::env($env_name)]} {
    set view($key) [file normalize $::env($env_name)]
  } else {
    set view($key) $views_dir/$file
  }
}

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "check: $name pass, $detail"
  } else {
    puts "check: $name FAIL, $detail"
    incr failures
  }
}
proc finish {} {
  global failures part mode corner
  set label [string trim "$part $mode $corner"]
  if {$failures} {
    puts "views check ($label): $failures failed"
    exit 1
  }
  puts "views check ($label): all passed"
  exit 0
}

# Edges of the specification's floorplan, first match wins
set planned_edges {
  window_*   north
  command_*  south
  original_* south
  result_*   south
  clk        west
  rst_n      west
  h*         west
  scan_*     west
  test_mode  west
}
set edge_layers {west {M4} east {M4} north {M5 M7} south {M5 M7}}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer $grid_pin_layer

# netlist ports, one bit each
set channel [open $view(netlist)]
set ports {}
set direction_of {}
set header_done 0
while {[gets $channel line] >= 0} {
  if {!$header_done} {
    set header_done [regexp {\);\s*$} $line]
    continue
  }
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction msb lsb name]} {
    break
  }
  if {$msb eq ""} {
    lappend ports $name
    dict set direction_of $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
      dict set direction_of "$name\[$bit\]" $direction
    }
  }
}
close $channel
check netlist_ports [expr {[llength $ports] > 0}] "[llength $ports] port bits in [file tail $view(netlist)]"

if {$part eq "layout"} {
# LEF abstract. A statement that this reader does not know fails the check.
set channel [open $view(lef)]
set unknown {}
set pins {}
set obstructions {}
set macro ""
set section ""
set layer ""
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE MICRONS|END UNITS|FOREIGN|CLASS|END LIBRARY)\M} $line]} {
  } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
  } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction "" use "" shapes {}}
  } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
    dict set pins $pin direction [string tolower $value]
  } elseif {$section eq "pin" && [regexp {^USE (\S+) ;$} $line -> value]} {
    dict set pins $pin use [string tolower $value]
  } elseif {$line in {PORT END} || [regexp {^END (\S+)$} $line]} {
    set layer ""
  } elseif {$line eq "OBS"} {
    set section obstruction
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1] && $layer ne ""} {
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    } elseif {$section eq "obstruction"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  } else {
    lappend unknown "$line_number: $line"
  }
}
close $channel
check lef_read [expr {![llength $unknown] && $macro eq $design && [info exists width]}] \
  "macro '$macro', [dict size $pins] pins, [llength $unknown] unread lines [lrange $unknown 0 2]"

# pins against ports, edges and layers
set missing {}
set extra {}
set misplaced {}
set signal_pins {}
dict for {pin fields} $pins {
  if {[dict get $fields use] eq "signal"} {
    lappend signal_pins $pin
  }
}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend missing $port
  }
}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend extra $pin
    continue
  }
  set planned ""
  foreach {pattern edge} $planned_edges {
    if {[string match $pattern $pin]} {
      set planned $edge
      break
    }
  }
  set direction [dict get $pins $pin direction]
  set shapes [dict get $pins $pin shapes]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    if {[llength $edges] != 1 || [lindex $edges 0] ne $planned || $layer ni [dict get $edge_layers $planned]} {
      lappend misplaced "$pin: $layer [join $edges /], planned $planned on [dict get $edge_layers $planned]"
    }
  }
  if {![llength $shapes]} {
    lappend misplaced "$pin: no shape"
  }
  if {$direction ne [dict get $direction_of $pin]} {
    lappend misplaced "$pin: $direction in the LEF, [dict get $direction_of $pin] in the netlist"
  }
}
check lef_pins [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $signal_pins] signal pins for [llength $ports] ports; missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
check lef_edges [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their planned edge or layer [lrange $misplaced 0 4]"

# supply pins on the top straps, and obstructions over the signal layers
foreach {supply use} {VDD power VSS ground} {
  set layers {}
  set count 0
  if {[dict exists $pins $supply]} {
    foreach shape [dict get $pins $supply shapes] {
      dict incr layers [lindex $shape 0]
      incr count
    }
    set use_found [dict get $pins $supply use]
  } else {
    set use_found none
  }
  check lef_$supply [expr {$count > 0 && [dict keys $layers] eq $supply_layer && $use_found eq $use}] \
    "$count shapes on [dict keys $layers], use $use_found"
}
set uncovered {}
foreach layer $obstruction_layers {
  set area 0.0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {$area < 0.99 * $width * $height} {
    lappend uncovered [format "%s %.1f%%" $layer [expr {100 * $area / ($width * $height)}]]
  }
}
check lef_obstructions [expr {![llength $uncovered]}] \
  "$obstruction_layers each covered over 99% of $width x $height um; short: $uncovered"
finish
}

# The constraint view: a file that stands alone reads no other file, runs
# no program and names no path of any machine; and read on the block's
# netlist and extraction it gives the block's own slack at every port
# (view_ports_MODE_CORNER.txt, from flow/views_ports.tcl, against
# block_ports_MODE_CORNER.txt at SS, TT and FF).
proc read_ports {file} {
  set slack {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^#|^reference } $line]} {
      continue
    } elseif {[regexp {^port (\S+) (input|output) setup (\S+) hold (\S+)$} $line -> port direction setup hold]} {
      dict set slack $port [list $direction $setup $hold]
    } else {
      check ports_read 0 "[file tail $file]: unread line: $line"
    }
  }
  close $channel
  return $slack
}

if {$part eq "constraints"} {
  set sdc_dir $views_dir
  if {[info exists ::env(VIEWS_SDC_DIR)]} {
    set sdc_dir [file normalize $::env(VIEWS_SDC_DIR)]
  }
  set compared 0
  set largest 0.0
  foreach view_corner {ss tt ff} {
    set sdc_file $sdc_dir/${design}_${mode}_$view_corner.sdc
    if {$view_corner eq "ss" && [info exists ::env(VIEWS_SDC)]} {
      set sdc_file [file normalize $::env(VIEWS_SDC)]
    }
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set outside {}
    set number 0
    foreach line [split $text \n] {
      incr number
      set code [regsub {#.*$} $line {}]
      if {[regexp {(^|[;\[\{]\s*)(source|open|exec|load|glob|file|package|cd|read_\w+|sta::\w+|ord::\w+)(\s|$)} $code -> - command]} {
        lappend outside "$number: $command"
      }
      if {[regexp {(^|[\s"\{\[])(/[A-Za-z0-9_.-]+)+} $code path]} {
        lappend outside "$number: path [string trim $path]"
      }
      if {[regexp {\$::?env\(|\$HOME|~/} $code]} {
        lappend outside "$number: environment"
      }
    }
    check sdc_alone_$view_corner [expr {![llength $outside]}] \
      "[file tail $sdc_file]: [llength $outside] lines that read or name something outside it [lrange $outside 0 4]"

    set own_file $views_dir/block_ports_${mode}_$view_corner.txt
    set view_file $views_dir/view_ports_${mode}_$view_corner.txt
    if {![file exists $view_file]} {
      check sdc_slack_$view_corner 0 "[file tail $view_file] is missing"
      continue
    }
    set own [read_ports $own_file]
    set seen [read_ports $view_file]
    set off {}
    dict for {port fields} $own {
      if {![dict exists $seen $port]} {
        lappend off "$port missing"
        continue
      }
      foreach index {1 2} check {setup hold} {
        set a [lindex $fields $index]
        set b [lindex [dict get $seen $port] $index]
        incr compared
        if {$a eq "none" || $b eq "none"} {
          if {$a ne $b} {
            lappend off "$port $check $a/$b"
          }
          continue
        }
        set difference [expr {$b - $a}]
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > 0.01} {
          lappend off [format "%s %s %+.2f" $port $check $difference]
        }
      }
    }
    if {[dict size $seen] != [dict size $own]} {
      lappend off "[dict size $seen] ports for [dict size $own]"
    }
    check sdc_slack_$view_corner [expr {![llength $off] && [dict size $own] > 0}] \
      "[llength $off] port checks off the block's own by more than 0.01 ps [lrange $off 0 4]"
  }
  puts [format "report: constraint views of %s, %d port checks at three corners, largest difference %.3f ps" \
    $mode $compared $largest]
  finish
}

# The model part: the block's own port slack in this mode at this corner
# and the reference arrivals that its budgets count from
set block_slack {}
set reference {}
set ports_file $views_dir/block_ports_${mode}_$corner.txt
set channel [open $ports_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^reference (\S+) \S+ late (\S+) early (\S+)$} $line -> clock late early]} {
    dict set reference $clock [list $late $early]
  }
}
close $channel
dict for {port fields} [read_ports $ports_file] {
  dict set block_slack $port [lrange $fields 1 2]
}

# A top level with one instance of the macro, its ports wired straight out
set wrapper $check_dir/views_top.v
set channel [open $wrapper w]
set buses {}
foreach port $ports {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> name bit]} {
    dict lappend buses $name $bit
  } else {
    dict set buses $port {}
  }
}
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  if {[llength $bits]} {
    set first [lindex $bits 0]
    puts $channel "  [dict get $direction_of $name\[$first\]] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    puts $channel "  [dict get $direction_of $name] $name;"
  }
}
set connections {}
foreach name [dict keys $buses] {
  lappend connections ".$name\($name\)"
}
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# The corner's Liberty, then the late model for max and the early one for
# min delays, as the integration notes say a top level reads them. Each
# model's library must name its mode, corner and side.
suppress_msg 1212
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
foreach side {late early} minmax {-max -min} {
  set channel [open $view($side)]
  set head [read $channel 400]
  close $channel
  set expected ${design}_${mode}_${corner}_$side
  check model_${side}_name [regexp "^library \\($expected\\)" $head] \
    "[file tail $view($side)] holds library [lindex [regexp -inline {^library \((\S+)\)} $head] 1], $expected expected"
  read_liberty $minmax $view($side)
}
read_verilog $wrapper
link_design views_top

# The mode's constraints up to the crossings, which name pins inside the block
set channel [open $project_dir/constraints/$mode.sdc]
set lines [split [read $channel] \n]
close $channel
set kept {}
set inside 0
set ports_after 0
foreach line $lines {
  if {[regexp {get_pins} $line]} {
    set inside 1
  }
  if {$inside} {
    incr ports_after [regexp {get_ports} $line]
  } elseif {![regexp {get_lib_cells|^source } $line]} {
    lappend kept $line
  }
}
check top_constraints [expr {$inside && !$ports_after}] \
  "[llength $kept] of [llength $lines] lines of $mode.sdc, none after the crossings names a port ($ports_after)"
set top_sdc $check_dir/views_top.sdc
set channel [open $top_sdc w]
puts $channel [join $kept \n]
close $channel

# The block's budgets count from the clock arrival at a register near the
# mean, while the model's arcs count from its clock pin. So each budget is
# set against a virtual clock whose source latency is that register's
# arrival in the block. The block's analysis takes the register's late
# arrival for an input's setup and an output's setup, and its early arrival
# for the two holds; a capture clock takes its early latency for setup. So
# the outputs count from a second virtual clock with the two swapped.
proc at_mean_arrival {clock} {
  global reference
  lassign [dict get $reference $clock] late early
  set period [get_property [get_clocks $clock] period]
  create_clock -name ${clock}_inputs -period $period
  set_clock_latency -source -late $late [get_clocks ${clock}_inputs]
  set_clock_latency -source -early $early [get_clocks ${clock}_inputs]
  create_clock -name ${clock}_outputs -period $period
  set_clock_latency -source -late $early [get_clocks ${clock}_outputs]
  set_clock_latency -source -early $late [get_clocks ${clock}_outputs]
  return [list -clock ${clock}_inputs]
}
rename set_output_delay set_block_output_delay
proc set_output_delay {args} {
  set_block_output_delay {*}[lmap word $args {regsub {^(\w+)_inputs$} $word {\1_outputs}}]
}

set ::free_test_controls 0
read_sdc $top_sdc

# The models carry the block's derates: the top level applies none to
# their arcs (integration notes, Clocks).
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$design]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$design]

foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}
foreach line $kept {
  if {[regexp {^set_clock_uncertainty (.*) \[get_clocks (\S+)\]$} $line -> options clock]} {
    set_clock_uncertainty {*}$options [get_clocks ${clock}_outputs]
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

# Model minus block, port by port. clk and hclk have no common period, and
# their crossings are bounded inside the block.
suppress_msg 1010
set table [open $check_dir/port_slack_${mode}_$corner.txt w]
puts $table "# $mode mode at [string toupper $corner]: port slack of the top level with the models against the block's own (ps)"
puts $table [format "%-20s %-6s %9s %9s %7s %9s %9s %7s" port dir "setup blk" model diff "hold blk" model diff]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unmatched {}
set differences {}
foreach port $ports {
  if {$port in $clock_ports} {
    continue
  }
  if {![dict exists $block_slack $port]} {
    lappend unmatched "$port: not in the block's report"
    continue
  }
  set row [format "%-20s %-6s" $port [dict get $direction_of $port]]
  foreach side {max min} check {setup hold} block [dict get $block_slack $port] {
    set model [port_slack $port $side]
    if {$block eq "none" || $model eq "none"} {
      if {$block ne $model} {
        lappend unmatched "$port $check: block $block, model $model"
      }
      append row [format " %9s %9s %7s" $block $model ""]
      continue
    }
    set difference [expr {$model - $block}]
    set group "[dict get $direction_of $port] $check"
    if {$port eq "rst_n"} {
      set group "rst_n bound"
    }
    dict lappend differences $group [list $difference $port]
    append row [format " %9.2f %9.2f %+7.2f" $block $model $difference]
  }
  puts $table $row
}
close $table
check port_paths [expr {![llength $unmatched]}] \
  "[llength $unmatched] ports timed on one side only [lrange $unmatched 0 4]"

# Each port check may read at most 2 ps more slack in the model than in the
# block (optimistic) and at most 20 ps less (pessimistic).
set optimistic 2.0
set pessimistic 20.0
set beyond {}
foreach key [lsort [dict keys $differences]] {
  set values [lsort -real -index 0 [dict get $differences $key]]
  set least [lindex $values 0]
  set greatest [lindex $values end]
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
    if {[lindex $value 0] > $optimistic || [lindex $value 0] < -$pessimistic} {
      lappend beyond "$key [lindex $value 1] [format %+.1f [lindex $value 0]]"
    }
  }
  puts [format "report: %s %s %-13s %4d ports, model minus block %+7.2f to %+7.2f ps (mean %+6.2f), least at %s, greatest at %s" \
    $mode [string toupper $corner] $key [llength $values] [lindex $least 0] [lindex $greatest 0] \
    [expr {$total / [llength $values]}] [lindex $least 1] [lindex $greatest 1]]
}
set groups {"input setup" "input hold" "output setup" "output hold"}
set present [llength [lmap group $groups {expr {[dict exists $differences $group] ? 1 : [continue]}}]]
check model_timing [expr {$present == 4 && ![llength $beyond]}] \
  [format "%d of 4 groups timed; %d port checks more than %.0f ps optimistic or %.0f ps pessimistic %s" \
    $present [llength $beyond] $optimistic $pessimistic [lrange $beyond 0 4]]
finish
