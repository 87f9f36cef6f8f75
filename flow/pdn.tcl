source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 straps. The M5 straps reach the M8 mesh through via stacks, so M6 and M7 carry only
# the stacks' landing pads and stay free for signals. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -spacing [expr {$mesh_pitch / 2 - $mesh_m8_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing [expr {$mesh_pitch / 2 - $mesh_m9_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches that the kit's spacing rules for V6 and V8 need, since pdngen's defaults stand closer. A stack of at
# most four rows of cuts keeps its M6 and M7 pads to a few tracks, where a full array under the 1.6 um M8 strap
# would block 25 M6 tracks at every stack.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# A macro draws its current through the M4 straps of its supply pins, so it gets M5 straps of its own, denser than
# the core's, stacked straight up to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing [expr {$macro_strap_pitch / 2 - 0.12}] \
  -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# M8 and M9 have no resistance in the platform, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/pdn_$net.rpt
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { error "supply pin [$inst getName]/[$mterm getName] has no net" }
  }
}

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
