# Deliberate test bugs: broken copies of the delivered hand-off views, each
# of which make views-check-faults must see fail (tclsh)
#
# usage: tclsh tests/faults/break_views.tcl DELIVERED_DIR CONTROL_DIR FAULTS_DIR
#
# The broken views are made from the delivered ones (DELIVERED_DIR, the
# committed views/). The input to break is picked from the check of the
# unbroken func SS models (CONTROL_DIR/port_slack_func_ss.txt). Each fault
# gets FAULTS_DIR/NAME.env: the VIEWS_* settings that point the check at the
# broken view, and on a second line what its failure must name.

lassign $argv delivered_dir control_dir faults_dir
set delivered_dir [file normalize $delivered_dir]
set design fragaria_mmvd

proc slurp {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc spit {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
proc environment {name settings says} {
  global faults_dir
  spit $faults_dir/$name.env "$settings\n$says\n"
}

# The lines of one pin's block in a model, as write_timing_model lays it out
proc pin_range {lines pin} {
  set first [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$first < 0} {
    error "break_views: no pin $pin"
  }
  set last [lsearch -exact -start $first $lines "    \}"]
  return [list $first $last]
}

# 1. One input's setup 5 ps smaller in both func SS models: of the inputs
# with a setup arc, the one whose model slack stands nearest the block's in
# the unbroken check. A 5-ps error there must take it past the 2 ps allowed.
set late_text [slurp $delivered_dir/${design}_func_ss_late.lib]
set table [split [slurp $control_dir/port_slack_func_ss.txt] \n]
set best ""
foreach row $table {
  if {[regexp {^(\S+)\s+input\s+\S+\s+\S+\s+([-+][0-9.]+)} $row -> port difference]} {
    lassign [pin_range [split $late_text \n] $port] first last
    set block [join [lrange [split $late_text \n] $first $last] \n]
    if {![string match "*timing_type : setup_rising;*" $block]} {
      continue
    }
    if {$best eq "" || $difference > [lindex $best 1]} {
      set best [list $port $difference]
    }
  }
}
if {$best eq ""} {
  error "break_views: no input with a setup arc in port_slack_func_ss.txt"
}
if {[lindex $best 1] + 5.0 <= 2.0} {
  error "break_views: the models are so pessimistic at every input ([lindex $best 1] ps at best) that 5 ps more slack stays inside the bound"
}
set port [lindex $best 0]
set settings {}
foreach side {late early} {
  set lines [split [slurp $delivered_dir/${design}_func_ss_$side.lib] \n]
  lassign [pin_range $lines $port] first last
  set changed 0
  set in_setup 0
  for {set index $first} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      set in_setup [expr {$type eq "setup_rising"}]
    }
    if {$in_setup && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> before value after]} {
      lset lines $index "$before[format %.5f [expr {$value - 5.0}]]$after"
      incr changed
    }
  }
  if {!$changed} {
    error "break_views: $port has no setup arc"
  }
  spit $faults_dir/optimistic_input_$side.lib [join $lines \n]
  lappend settings VIEWS_[string toupper $side]=$faults_dir/optimistic_input_$side.lib
}
environment optimistic_input [join $settings " "] $port
puts "optimistic_input: setup of $port 5 ps smaller (model minus block was [lindex $best 1] ps)"

# 2. The early func FF model with hrdata[0]'s clock-to-output arcs taken
# from the late one
set port {hrdata[0]}
set early [split [slurp $delivered_dir/${design}_func_ff_early.lib] \n]
set late [split [slurp $delivered_dir/${design}_func_ff_late.lib] \n]
lassign [pin_range $early $port] early_first early_last
lassign [pin_range $late $port] late_first late_last
set lines [concat [lrange $early 0 $early_first-1] [lrange $late $late_first $late_last] [lrange $early $early_last+1 end]]
if {[lrange $late $late_first $late_last] eq [lrange $early $early_first $early_last]} {
  error "break_views: $port has the same arcs in both models"
}
spit $faults_dir/early_arc_late.lib [join $lines \n]
environment early_arc_late VIEWS_EARLY=$faults_dir/early_arc_late.lib $port
puts "early_arc_late: the early model's $port arcs are the late ones"

# 3. The func SS constraint view sourcing the sign-off tool's helper again
set text [slurp $delivered_dir/${design}_func_ss.sdc]
set count [regsub {\n# Port budgets} $text "\nsource /opt/signoff/sdc.tcl\n# Port budgets" text]
if {$count != 1} {
  error "break_views: no port budgets in ${design}_func_ss.sdc"
}
spit $faults_dir/outside_file.sdc $text
environment outside_file "VIEWS_SDC=$faults_dir/outside_file.sdc VIEWS_SDC_DIR=$delivered_dir" source
puts "outside_file: the func SS constraint view sources /opt/signoff/sdc.tcl"

# 4. window_valid moved to the south edge, and 5. the LEF without hresp
set lines [split [slurp $delivered_dir/$design.lef] \n]
set moved {}
set pin 0
foreach line $lines {
  if {$line eq "  PIN window_valid"} {
    set pin 1
  }
  if {$pin && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> before x0 y0 x1 y1 after]} {
    set line "$before$x0 0 $x1 [expr {$y1 - $y0}]$after"
    set pin 0
  }
  lappend moved $line
}
if {$moved eq $lines} {
  error "break_views: window_valid has no shape"
}
spit $faults_dir/moved_pin.lef [join $moved \n]
environment moved_pin VIEWS_LEF=$faults_dir/moved_pin.lef window_valid
puts "moved_pin: window_valid on the south edge"

set kept {}
set skip 0
foreach line $lines {
  if {$line eq "  PIN hresp"} {
    set skip 1
  }
  if {!$skip} {
    lappend kept $line
  }
  if {$line eq "  END hresp"} {
    set skip 0
  }
}
if {[llength $kept] == [llength $lines]} {
  error "break_views: no pin hresp"
}
spit $faults_dir/missing_pin.lef [join $kept \n]
environment missing_pin VIEWS_LEF=$faults_dir/missing_pin.lef hresp
puts "missing_pin: the LEF without hresp"

# 6. The func FF models given as the SS ones
environment fast_model "VIEWS_LATE=$delivered_dir/${design}_func_ff_late.lib VIEWS_EARLY=$delivered_dir/${design}_func_ff_early.lib" optimistic
puts "fast_model: the FF models as the SS ones"
