# Power grid: M1 and M2 rails, the kit's M5 and M6 straps, M7 straps and an M8 and M9 mesh (openroad)

source [file join [file dirname [info script]] setup.tcl]
read_kit

set out_dir $build_dir/floorplan
read_db $out_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M8 and M9 mesh carries the supply from the bumps
# at a 50-um pitch. Most of the static drop was in M9 and M8 between the
# bumps, so both carry 2-um straps (the kit's widest) at 12.5 and 10.8 um,
# four and two pairs to a bump pitch, with the wide-metal spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 6.0

# V6 and V8 cuts at the kit's default pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The macros' supply pins are M4 bars across their whole width, which the
# core's M5 straps reach from above.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/$design.odb
