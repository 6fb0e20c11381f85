# Threshold-voltage shares and leakage at TT of the closed and the recovered databases (openroad)

source [file join [file dirname [info script]] .. flow setup.tcl]

# LEAKAGE_BEFORE and LEAKAGE_AFTER name the databases. LEAKAGE_SIGNOFF may
# name sign-off output folders, each compared with the database it judged.
proc fail {message} {
  puts "leakage-report: FAIL $message"
  exit 1
}
foreach {variable key} {before LEAKAGE_BEFORE after LEAKAGE_AFTER} {
  if {![info exists ::env($key)]} {
    fail "$key names no database"
  }
  set database($variable) [file normalize $::env($key)]
  if {![file isfile $database($variable)]} {
    fail "no database $database($variable)"
  }
}
set signoff_dirs {}
if {[info exists ::env(LEAKAGE_SIGNOFF)]} {
  set signoff_dirs $::env(LEAKAGE_SIGNOFF)
}

# Leakage (pW) of each cell at TT, 0.7 V and 25 C: the kit's figure without
# a state condition, which is the mean over the input states, and a macro's
# cell_leakage_power.
set leakage [dict create]
foreach file [corner_libs TT] {
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {leakage_power_unit\s*:\s*"1(p|n|u)W"} $text -> unit]} {
    fail "no leakage unit in $file"
  }
  set scale [dict get {p 1.0 n 1e3 u 1e6} $unit]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
  lappend starts [list [string length $text] 0] {}
  foreach {start name_range} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
    set body [string range $text [lindex $start 1] [lindex $next 0]]
    set total ""
    foreach {- group} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
      if {![string match *when* $group] && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value]} {
        set total [expr {($total eq "" ? 0.0 : $total) + $value}]
      }
    }
    if {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+)} $body -> value]} {
      set total [expr {($total eq "" ? 0.0 : $total) + $value}]
    }
    if {$total ne ""} {
      dict set leakage [string range $text {*}$name_range] [expr {$total * $scale}]
    }
  }
}

# Counts and leakage of one database. Taps (CORE WELLTAP) and fill and
# decaps (CORE SPACER) are left out, since they carry no transistor that
# leaks in the kit's Liberty; tie cells count as cells; macros are apart.
set flavours {SL L R}
proc measure {path} {
  global leakage flavours
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set figures [dict create cells 0 macros 0 macro_pw 0.0 taps 0 fill 0]
  foreach flavour $flavours {
    dict set figures count_$flavour 0
    dict set figures pw_$flavour 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {![dict exists $leakage $name]} {
        fail "macro $name in $path has no leakage at TT"
      }
      dict incr figures macros
      dict set figures macro_pw [expr {[dict get $figures macro_pw] + [dict get $leakage $name]}]
      continue
    }
    switch [$master getType] {
      CORE_WELLTAP {
        dict incr figures taps
        continue
      }
      CORE_SPACER {
        dict incr figures fill
        continue
      }
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      fail "[$inst getName] in $path is a $name, of no known flavour"
    }
    if {![dict exists $leakage $name]} {
      fail "$name in $path has no leakage at TT"
    }
    dict incr figures cells
    dict incr figures count_$flavour
    dict set figures pw_$flavour [expr {[dict get $figures pw_$flavour] + [dict get $leakage $name]}]
  }
  if {![dict get $figures cells]} {
    fail "$path holds no standard cell"
  }
  set cell_pw 0.0
  foreach flavour $flavours {
    set cell_pw [expr {$cell_pw + [dict get $figures pw_$flavour]}]
  }
  dict set figures cell_pw $cell_pw
  odb::dbDatabase_destroy $db
  return $figures
}
set closed [measure $database(before)]
set recovered [measure $database(after)]

# tables
set names {SL SLVT L LVT R RVT}
puts "leakage-report: closed    $database(before)"
puts "leakage-report: recovered $database(after)"
puts "leakage-report: cells by flavour, share of all standard cells (taps, fill and decaps left out, ties counted)"
puts [format "leakage-report: %-8s %16s %16s %10s" flavour closed recovered change]
foreach {flavour label} $names {
  set row [format "leakage-report: %-8s" $label]
  foreach figures [list $closed $recovered] {
    append row [format " %7d %7.2f%%" [dict get $figures count_$flavour] \
      [expr {100.0 * [dict get $figures count_$flavour] / [dict get $figures cells]}]]
  }
  append row [format " %+10d" [expr {[dict get $recovered count_$flavour] - [dict get $closed count_$flavour]}]]
  puts $row
}
puts [format "leakage-report: %-8s %16d %16d %+10d" cells [dict get $closed cells] [dict get $recovered cells] \
  [expr {[dict get $recovered cells] - [dict get $closed cells]}]]
foreach key {taps fill macros} {
  puts [format "leakage-report: %-8s %16d %16d   (not in the shares)" $key [dict get $closed $key] [dict get $recovered $key]]
}

puts "leakage-report: leakage at TT (uW), the kit's Liberty without state conditions, 0.7 V 25 C"
puts [format "leakage-report: %-8s %16s %16s %10s %8s" flavour closed recovered change ""]
proc leakage_row {label before after} {
  set change [expr {$after - $before}]
  set percent [expr {$before > 0 ? 100.0 * $change / $before : 0.0}]
  puts [format "leakage-report: %-8s %16.2f %16.2f %+10.2f %+7.1f%%" $label [expr {$before / 1e6}] \
    [expr {$after / 1e6}] [expr {$change / 1e6}] $percent]
}
foreach {flavour label} $names {
  leakage_row $label [dict get $closed pw_$flavour] [dict get $recovered pw_$flavour]
}
leakage_row cells [dict get $closed cell_pw] [dict get $recovered cell_pw]
leakage_row macros [dict get $closed macro_pw] [dict get $recovered macro_pw]
leakage_row total [expr {[dict get $closed cell_pw] + [dict get $closed macro_pw]}] \
  [expr {[dict get $recovered cell_pw] + [dict get $recovered macro_pw]}]

# Sign-off's power check gives leakage from its own workload, weighting each
# state-dependent Liberty figure by the simulated time in that state.
foreach dir $signoff_dirs {
  set report $dir/report.json
  set instances $dir/power/instances.tsv
  if {![file isfile $report] || ![file isfile $instances]} {
    fail "no sign-off report.json and power/instances.tsv in $dir"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"leakage_power_mw"\s*:\s*([-0-9.eE+]+)} $text -> signoff_mw]} {
    fail "$report gives no leakage_power_mw"
  }
  set judged ""
  foreach {variable figures} [list before $closed after $recovered] {
    set digest [lindex [exec sha256sum $database($variable)] 0]
    if {[string match "*\"$digest\"*" $text]} {
      set judged $variable
      set ours $figures
    }
  }
  if {$judged eq ""} {
    puts "leakage-report: sign-off in $dir judged neither database, not compared"
    continue
  }
  set by_flavour [dict create SL 0.0 L 0.0 R 0.0 macros 0.0]
  set channel [open $instances]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] - cell - - watts
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      dict set by_flavour $flavour [expr {[dict get $by_flavour $flavour] + $watts * 1e12}]
    } else {
      dict set by_flavour macros [expr {[dict get $by_flavour macros] + $watts * 1e12}]
    }
  }
  close $channel
  puts "leakage-report: sign-off power in $dir, which judged the [expr {$judged eq "before" ? "closed" : "recovered"}] database (uW)"
  puts [format "leakage-report: %-8s %16s %16s %10s" flavour sign-off "kit figure" ratio]
  set signoff_total 0.0
  foreach {flavour label} [concat $names macros macros] {
    set theirs [dict get $by_flavour $flavour]
    set signoff_total [expr {$signoff_total + $theirs}]
    set mine [dict get $ours [expr {$flavour eq "macros" ? "macro_pw" : "pw_$flavour"}]]
    puts [format "leakage-report: %-8s %16.2f %16.2f %10.3f" $label [expr {$theirs / 1e6}] [expr {$mine / 1e6}] \
      [expr {$mine > 0 ? $theirs / $mine : 0.0}]]
  }
  puts [format "leakage-report: %-8s %16.2f %16.2f   (report.json leakage_power_mw %.4f)" total \
    [expr {$signoff_total / 1e6}] [expr {([dict get $ours cell_pw] + [dict get $ours macro_pw]) / 1e6}] $signoff_mw]
}

# The specification's shares after recovery
set slvt [expr {100.0 * [dict get $recovered count_SL] / [dict get $recovered cells]}]
set rvt [expr {100.0 * [dict get $recovered count_R] / [dict get $recovered cells]}]
set status passed
if {$slvt > 35.0} {
  puts [format "leakage-report: FAIL SLVT %.2f%% of the recovered cells, at most 35%%" $slvt]
  set status failed
}
if {$rvt < 30.0} {
  puts [format "leakage-report: FAIL RVT %.2f%% of the recovered cells, at least 30%%" $rvt]
  set status failed
}
puts [format "leakage-report: %s (SLVT %.2f%% at most 35%%, RVT %.2f%% at least 30%%)" $status $slvt $rvt]
if {$status ne "passed"} {
  exit 1
}
