# The block's own timing for the views (openroad)

# The block's constraints and extraction, read as sign-off reads them: the
# extraction first, so that the reference registers of the port budgets are
# chosen on extracted arrivals, then again after the constraints, since
# OpenSTA times a load set after the extraction wrongly until it is read
# again. Clocks are propagated, as on the routed block.
proc read_block_timing {sdc spef} {
  read_spef $spef
  set ::free_test_controls 0
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
