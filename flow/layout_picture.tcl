# The viewer stays open after an error in its script, so every error ends the session here.
if {[catch {
  source [file join [file dirname [info script]] settings.tcl]

  foreach lef $lef_files { read_lef $lef }
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]

  # Signal routing on M2 to M7, without the supply mesh, which would hide it.
  gui::fit
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 800 \
    $::env(FLOW_IMAGE)
} message]} {
  puts "Error: $message"
  exit 1
}
exit
