# Liberty timing model of the routed block at one corner (openroad)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_stage.tcl]

set from_dir [file normalize $::env(VIEWS_FROM)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set corner [string toupper $::env(VIEWS_CORNER)]
set name ${design}_[string tolower $corner]

# Only this corner's Liberty is read. With several corners loaded, the
# model's clock-to-output arcs take the slowest corner's arrival.
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $from_dir/$design.odb

# functional mode without driving cells, on the stage's extraction
set start [clock milliseconds]
set ::free_test_controls 0
set ::clock_tree_built 1
read_sdc $views_dir/timing_model.sdc
read_spef $from_dir/$design.spef
stage_time views "$corner constraints and parasitics" $start

set start [clock milliseconds]
write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib
stage_time views "$corner timing model" $start

# The model lists the block's supply ports as plain inputs. They become
# pg_pins on the voltage map of the kit's cells, so that the model's pins
# match the netlist without supply pins. The cell's area also lacks its
# closing semicolon, which stricter Liberty readers require.
set channel [open $views_dir/$name.lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nominal voltage in $name.lib"
}
set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"
set count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text]
incr count [regsub {(\n    area : [0-9.]+) \n} $text "\\1;\n" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}"
  set pg_pin "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  incr count [regsub $pin $text $pg_pin text]
}
if {$count != 4} {
  error "views: $name.lib is not laid out as write_timing_model writes it"
}
set channel [open $views_dir/$name.lib w]
puts -nonewline $channel $text
close $channel
