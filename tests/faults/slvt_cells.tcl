# Deliberate test bug: every LVT and RVT cell of FAULT_DB swapped for its SLVT twin

set database $::env(FAULT_DB)
read_db $database
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "fault: $swapped cells swapped to SLVT in $database"

# a new file renamed over the old, so that a linked copy is never written through
write_db $database.fault
file rename -force $database.fault $database
