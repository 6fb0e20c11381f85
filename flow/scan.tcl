# Scan insertion by odb: flop replacement before placement, chain stitching after it.
# OpenROAD's scan_replace crashes on this kit, and its chains may mix clocks.

set scan_chain_count 16
set scan_hclk_chain 15

# Every DFFHQN becomes the SDFH of the same drive and flavour. Both have
# only QN, and SDFH with SE low is the same flop, so D, CLK and QN keep their
# nets. odb refuses to swap masters with different pin counts, so each flop
# is made afresh under its own name. The reset synchronizers use DFFASRHQN,
# which has no scan twin, and stay out of the chains.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend flops $inst SDFHx${drive}_ASAP7_75t_$flavour
    }
  }
  foreach {inst scan_name} $flops {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: $scan_name is not in the kit"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
  }
  puts "scan: [expr {[llength $flops] / 2}] flops replaced by SDFH"
}

# The port that clocks a net, through clock gates and buffers
proc scan_clock_root {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
}

# Chains are stitched by location from the placed flops. Chains 0 to 14 share
# the clk flops in bands of equal count from south to north. Each runs east
# along the lower half of its band and back west along the upper half, so
# that it starts and ends near its ports on the west edge. Chain 15 takes the
# hclk flops the same way in one band. Each half is walked in windows of
# placement order along x, so that no scan-in net spans more than about two
# windows, and inside a window the flops of one clock-gate branch follow each
# other, starting with the branch that the window before ended on, so that
# launch and capture share a branch wherever the order allows.
proc scan_stitch_chains {} {
  global scan_chain_count scan_hclk_chain
  set block [ord::get_db_block]

  # scan flops by clock root
  set roots {}
  set flops(clk) {}
  set flops(hclk) {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [scan_clock_root $clock_net]
    }
    set root [dict get $roots $net_name]
    if {$root ni {clk hclk}} {
      error "scan: [$inst getName] is clocked from '$root', not clk or hclk"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y $net_name]
  }

  set chains {}
  set clk_chains [expr {$scan_chain_count - 1}]
  set by_height [lsort -integer -index 2 $flops(clk)]
  set count [llength $by_height]
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains $chain [scan_band_order [lrange $by_height $first $last]]
  }
  lappend chains $scan_hclk_chain [scan_band_order [lsort -integer -index 2 $flops(hclk)]]

  # stitch
  foreach {chain order} $chains {
    if {![llength $order]} {
      error "scan: chain $chain has no flops"
    }

    # A chain must not end on a synchronizer's first stage, whose output may
    # still be settling when scan_out is sampled.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match {*_sync.stage1*} [[lindex $order $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_drive_output "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on [expr {$chain == $scan_hclk_chain ? "hclk" : "clk"}], [llength $order] flops"
  }
}

# Order one band: east along its lower half, back west along its upper half.
proc scan_band_order {members} {
  set half [expr {[llength $members] / 2}]
  set lower [scan_window_order [lrange $members 0 [expr {$half - 1}]] -increasing]
  set upper [scan_window_order [lrange $members $half end] -decreasing]
  return [concat $lower $upper]
}

# One half band in windows of scan_window um along x. In each window the
# branches come in turn, the last one of the window before first and the
# rest by their first flop, and each branch's flops in order of x.
set scan_window 10.0

proc scan_window_order {members direction} {
  global scan_window
  set window_dbu [expr {int($scan_window * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set order {}
  set last_branch ""
  set window_members {}
  set window_index ""
  foreach member [concat [lsort -integer $direction -index 1 $members] [list {}]] {
    set index [expr {$member eq "" ? "end" : [lindex $member 1] / $window_dbu}]
    if {$index ne $window_index && [llength $window_members]} {
      set branches [dict create]
      foreach entry $window_members {
        dict lappend branches [lindex $entry 3] $entry
      }
      set names [dict keys $branches]
      if {[dict exists $branches $last_branch]} {
        set names [concat [list $last_branch] [lsearch -all -inline -not -exact $names $last_branch]]
      }
      foreach name $names {
        foreach entry [dict get $branches $name] {
          lappend order [lindex $entry 0]
        }
        set last_branch $name
      }
      set window_members {}
    }
    set window_index $index
    if {$member ne ""} {
      lappend window_members $member
    }
  }
  return $order
}

# The scan output port keeps the buffer that synthesis gave it; only the
# buffer's input moves from the tie cell to the chain's last flop.
proc scan_drive_output {port_name net} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan: $port_name has no driving buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $net

  # remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
