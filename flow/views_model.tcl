# Late and early Liberty models of the routed block, one corner and one mode a session (openroad)

# write_timing_model sets the block's derates aside while it measures and
# writes the late clock-to-output arcs only, which leaves a top level's hold
# check on an output with the late arrival. We keep its header, pins and
# clock pins and measure every data pin's arcs here, in the mode's sign-off
# constraints with their derates, counted from the clock pin. A top level
# therefore applies no derate to the model's arcs.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] views_timing.tcl]

set from_dir [file normalize $::env(VIEWS_FROM)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set corner [string toupper $::env(VIEWS_CORNER)]
set mode $::env(VIEWS_MODE)
set name ${design}_${mode}_[string tolower $corner]

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Only this corner's Liberty is read: with several corners loaded, the
# early arcs would take another corner's delays.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $from_dir/$design.odb

set start [clock milliseconds]
set spef $from_dir/$design.spef
read_block_timing $project_dir/constraints/$mode.sdc $spef
stage_time views "$corner $mode constraints and parasitics" $start

# clk and hclk have no common period, and their crossings are bounded by set_max_delay.
suppress_message STA 1010

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# clock ports
set clock_ports {}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    lappend clock_ports $port_name
    dict set clock_of_port $port_name [get_name $clock]
  }
}

set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$port_name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    lappend data_inputs $port_name
  } elseif {$direction eq "output"} {
    lappend data_outputs $port_name
  }
}

# A path from an input to an output would need a combinational arc, which
# this writer does not make: none may exist.
set through [find_timing_paths -from [get_ports $data_inputs] -to [get_ports $data_outputs] \
  -path_delay min_max -group_path_count 1]
if {[llength $through]} {
  error "views: [llength $through] paths from an input to an output, which the model can't carry"
}

# Launch and capture edge of a path end, from its data path's tag
proc launch_clock {path_end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock edge]} {
    error "views: unread tag [[$path_end path] tag]"
  }
  return [list $clock $edge]
}

# Input checks, measured from the port: {port clock role rf side bound delay margin latency}
set bounded_ports {rst_n}
set roles {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising}
set raw_checks {}
set start [clock milliseconds]
foreach port_name $data_inputs {
  foreach side {max min} {
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from [get_ports $port_name] -path_delay $side -group_path_count 1] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set role [$path_end check_role]
        if {![dict exists $roles $role]} {
          error "views: $port_name $rf: a $role check, which the model can't carry"
        }
        # A bound ending at a pin without a clocked check (rst_n falling
        # into a register's D) has no capture clock: the arc takes the
        # input's own clock, which the bound reads no latency of either.
        if {[$path_end target_clk] eq "NULL"} {
          if {![$path_end is_path_delay]} {
            error "views: $port_name $rf: a check without a capture clock"
          }
          set clock_name [get_name [get_property $path_end startpoint_clock]]
        } else {
          set clock_name [get_name [$path_end target_clk]]
          if {[[$path_end target_clk_edge] transition] ne "^"} {
            error "views: $port_name: captured on a falling edge of $clock_name"
          }
        }
        # The path's first point is the port at its input delay. Its driving
        # cell's delay and the port net's wire come off later, once the
        # parent's share (the driving cell into the pin's capacitance) is known.
        set points [get_property $path_end points]
        if {[llength $points] < 2} {
          error "views: $port_name reaches a check at the port itself"
        }
        if {[$path_end is_path_delay] && $port_name ni $bounded_ports} {
          error "views: $port_name $rf: a bound that the parent's constraints do not keep"
        }
        lappend raw_checks [list $port_name $clock_name $role $rf $side [$path_end is_path_delay] \
          [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] \
          [ps [$path_end margin]] [ps [$path_end target_clk_delay]]]
      }
    }
  }
}
stage_time views "$corner $mode input checks" $start

# Clock-to-output delays over the kit's load axis:
# {{port clock side rf} {{delay transition} ...}}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set start [clock milliseconds]
set arcs {}
foreach load $loads {
  # OpenSTA times a load set after the extraction wrongly until the
  # extraction is read again.
  set_load $load [get_ports $data_outputs]
  read_spef $spef
  foreach port_name $data_outputs {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach side {max min} {
        foreach rf {rise fall} {
          set path_ends [find_timing_paths -from $clock -${rf}_to [get_ports $port_name] -path_delay $side \
            -group_path_count 1]
          set value ""
          foreach path_end $path_ends {
            if {[$path_end is_unconstrained]} {
              continue
            }
            lassign [launch_clock $path_end] launch edge
            if {$launch ne $clock_name || $edge ne "^"} {
              error "views: $port_name: launched by $launch $edge, not by a rising $clock_name"
            }
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            if {$value eq "" || ($side eq "max" ? $arrival > $value : $arrival < $value)} {
              set value $arrival
            }
          }
          if {$value ne ""} {
            set transition [get_property [get_ports $port_name] slew_${side}_$rf]
            dict lappend arcs [list $port_name $clock_name $side $rf] [list $value $transition]
          }
        }
      }
    }
  }
}
stage_time views "$corner $mode clock-to-output" $start

# Every output arc has a value at every load, and the late and early
# models have the same arcs: OpenSTA pairs the two models' arcs, and one
# missing from the early model would leave the late one in its place.
dict for {key values} $arcs {
  if {[llength $values] != [llength $loads]} {
    error "views: $key has [llength $values] of [llength $loads] loads"
  }
  lassign $key port_name clock_name side rf
  set other [list $port_name $clock_name [expr {$side eq "max" ? "min" : "max"}] $rf]
  if {![dict exists $arcs $other]} {
    error "views: $key has no [lindex $other 2] arc"
  }
}

# The stock model, for the header, pins, capacitances and clock pins. It
# comes after the measurements, since it sets the port delays aside while
# it works.
set stock $views_dir/stock_$name.lib
write_timing_model -library_name $name -cell_name $design $stock
set channel [open $stock]
set stock_lines [split [read $channel] \n]
close $channel
set capacitance {}
set pin ""
foreach line $stock_lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^      capacitance : ([0-9.]+);$} $line -> value]} {
    dict set capacitance $pin $value
    set pin ""
  }
}

# The parent sees an input pin as its capacitance, which its own driver
# charges, while the block's path from the port also holds the wire to the
# first cells (67 um on command_valid). Each input net is made lumped at the
# pin's capacitance, and the arrival at its loads then gives the part of the
# path that the parent times itself: the driving cell into that
# capacitance. The arcs carry the rest, the wire included.
set start [clock milliseconds]
set loads_of {}
foreach port_name [concat $clock_ports $data_inputs] {
  if {![dict exists $capacitance $port_name]} {
    error "views: no capacitance of $port_name in $stock"
  }
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set loads_of $port_name $pins
  sta::set_pi_model $port_name [dict get $capacitance $port_name] 0 0
  foreach load $pins {
    sta::set_elmore $port_name $load 0
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# the parent's share at each clock pin, rising
set pin_arrival {}
foreach port_name $clock_ports {
  set clock_name [dict get $clock_of_port $port_name]
  foreach side {min max} {
    set found {}
    foreach load [dict get $loads_of $port_name] {
      foreach vertex [[sta::find_pin $load] vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\S+ $clock_name \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [ps [$path arrival]]
          }
        }
        $paths finish
      }
    }
    if {![llength $found]} {
      error "views: no propagated arrival of $clock_name at the loads of $port_name"
    }
    dict set pin_arrival $clock_name $side [tcl::mathfunc::max {*}$found]
  }
}

# the parent's share at each data input, by side and transition
set drive {}
foreach entry $raw_checks {
  lassign $entry port_name clock_name role rf side
  if {[dict exists $drive $port_name $side $rf]} {
    continue
  }
  set path_end [lindex [find_timing_paths -${rf}_from [get_ports $port_name] -path_delay $side -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "views: no $side $rf path from $port_name with its net lumped"
  }
  set points [get_property $path_end points]
  dict set drive $port_name $side $rf \
    [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
}
stage_time views "$corner $mode lumped input nets" $start

# Input checks: {port {clock role rf} value}
set checks {}
foreach entry $raw_checks {
  lassign $entry port_name clock_name role rf side bound delay margin latency
  set data [expr {$delay - [dict get $drive $port_name $side $rf]}]
  if {$bound} {
    # The parent keeps rst_n's set_max_delay -ignore_clock_latency, which
    # reads no latency.
    set value [expr {$data + $margin}]
  } elseif {$side eq "max"} {
    set value [expr {$data + $margin - ($latency - [dict get $pin_arrival $clock_name min])}]
  } else {
    set value [expr {($latency - [dict get $pin_arrival $clock_name max]) + $margin - $data}]
  }
  set key [list $clock_name $role $rf]
  if {![dict exists $checks $port_name $key] || $value > [dict get $checks $port_name $key]} {
    dict set checks $port_name $key $value
  }
}

# Clock-to-output arcs count from the clock pin.
dict for {key values} $arcs {
  lassign $key port_name clock_name side rf
  dict set arcs $key [lmap pair $values {
    list [expr {[lindex $pair 0] - [dict get $pin_arrival $clock_name $side]}] [lindex $pair 1]
  }]
}

# Liberty text of a pin's arcs in one model
proc number {value} {
  return [format %.5f $value]
}
proc input_arcs {port_name} {
  global checks roles
  set text ""
  if {![dict exists $checks $port_name]} {
    return $text
  }
  set groups {}
  dict for {key value} [dict get $checks $port_name] {
    lassign $key clock_name role rf
    dict set groups [list $clock_name $role] $rf $value
  }
  foreach group [lsort [dict keys $groups]] {
    lassign $group clock_name role
    append text "      timing() {\n"
    append text "        related_pin : \"$clock_name\";\n"
    append text "        timing_type : [dict get $roles $role];\n"
    foreach rf {rise fall} {
      if {[dict exists $groups $group $rf]} {
        append text "        ${rf}_constraint(scalar) {\n"
        append text "          values(\"[number [dict get $groups $group $rf]]\");\n"
        append text "        }\n"
      }
    }
    append text "      }\n"
  }
  return $text
}
proc output_arcs {port_name side} {
  global arcs loads
  set text ""
  set clocks {}
  dict for {key values} $arcs {
    lassign $key key_port clock_name key_side rf
    if {$key_port eq $port_name && $key_side eq $side} {
      dict set clocks $clock_name $rf $values
    }
  }
  set index "index_1(\"[join [lmap load $loads {number $load}] {, }]\");"
  foreach clock_name [lsort [dict keys $clocks]] {
    append text "      timing() {\n"
    append text "        related_pin : \"$clock_name\";\n"
    append text "        timing_type : rising_edge;\n"
    foreach rf {rise fall} {
      if {![dict exists $clocks $clock_name $rf]} {
        continue
      }
      set values [dict get $clocks $clock_name $rf]
      append text "        cell_$rf\(load_template) {\n"
      append text "          $index\n"
      append text "          values(\"[join [lmap pair $values {number [lindex $pair 0]}] {, }]\");\n"
      append text "        }\n"
      append text "        ${rf}_transition(load_template) {\n"
      append text "          $index\n"
      append text "          values(\"[join [lmap pair $values {number [lindex $pair 1]}] {, }]\");\n"
      append text "        }\n"
    }
    append text "      }\n"
  }
  return $text
}

# The two models: the stock text with the data pins' arcs replaced. The
# writer lays a pin out as '    pin("NAME") {' and each of its arcs as
# '      timing() {', closed at the same indent.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} [join $stock_lines \n] -> voltage]} {
  error "views: no nominal voltage in $stock"
}
foreach side {late early} {
  set lib_name ${name}_$side
  set path_side [expr {$side eq "late" ? "max" : "min"}]
  set out {}
  set pin ""
  set skipping 0
  set replaced 0
  set supplies 0
  foreach line $stock_lines {
    if {[regexp {^library \(} $line]} {
      lappend out "library ($lib_name) \{"
      continue
    }
    if {[regexp {^  comment\s*:} $line]} {
      lappend out "  comment                        : \"$design, $mode mode, $corner, $side arcs ([expr {$side eq "late" ? "read_liberty -max" : "read_liberty -min"}]); written by flow/views_model.tcl\";"
      continue
    }
    if {[regexp {^  nom_voltage} $line]} {
      lappend out $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0);" \
        "" "  lu_table_template(load_template) {" "    variable_1 : total_output_net_capacitance;" \
        "    index_1(\"[join [lmap load $loads {number $load}] {, }]\");" "  }"
      continue
    }
    if {[regexp {^(    area : [0-9.]+) ?$} $line -> area]} {
      lappend out "$area;"
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      lappend out $line
      continue
    }
    # The stock writer gives an output pin the block's own port net, which
    # the clock-to-output tables already hold; the parent would add it to
    # its load again.
    if {$pin in $data_outputs && [regexp {^      capacitance : } $line]} {
      lappend out "      capacitance : 0.0000;"
      continue
    }
    if {$pin ne "" && $line eq "      timing() \{" && $pin ni $clock_ports} {
      set skipping 1
      continue
    }
    if {$skipping} {
      if {$line eq "      \}"} {
        set skipping 0
      }
      continue
    }
    if {$pin ne "" && $line eq "    \}"} {
      if {$pin in {VDD VSS}} {
        # The supply ports become pg_pins on the kit's voltage map, so that
        # the model's pins match the netlist without supply pins.
        set out [lrange $out 0 end-3]
        set type [expr {$pin eq "VDD" ? "primary_power" : "primary_ground"}]
        lappend out "    pg_pin(\"$pin\") \{" "      voltage_name : $pin;" "      pg_type : $type;"
        incr supplies
      } elseif {$pin in $data_inputs} {
        lappend out {*}[split [string trimright [input_arcs $pin] \n] \n]
        incr replaced
      } elseif {$pin in $data_outputs} {
        lappend out {*}[split [string trimright [output_arcs $pin $path_side] \n] \n]
        incr replaced
      }
      lappend out $line
      set pin ""
      continue
    }
    lappend out $line
  }
  if {$replaced != [llength $data_inputs] + [llength $data_outputs] || $supplies != 2} {
    error "views: $stock is not laid out as write_timing_model writes it ($replaced pins, $supplies supplies)"
  }
  # empty timing() groups of pins without arcs leave nothing behind
  set text [join [lsearch -all -inline -not -exact $out ""] \n]
  regsub -all {\n\s*\n} $text \n text
  set channel [open $views_dir/$lib_name.lib w]
  puts $channel $text
  close $channel
}
file delete $stock

# What the session found, for the record
set summary [open $views_dir/model_$name.txt w]
puts $summary "# $name: clock pin arrivals (ps) and arcs written by flow/views_model.tcl"
dict for {clock_name sides} $pin_arrival {
  puts $summary [format "clock %s early %.2f late %.2f" $clock_name [dict get $sides min] [dict get $sides max]]
}
set counts {}
dict for {port_name keys} $checks {
  dict for {key value} $keys {
    dict incr counts "[lindex $key 1] [lindex $key 2]"
  }
}
dict for {key values} $arcs {
  dict incr counts "clock-to-output [lindex $key 2] [lindex $key 3]"
}
foreach key [lsort [dict keys $counts]] {
  puts $summary "arcs $key [dict get $counts $key]"
}
close $summary
