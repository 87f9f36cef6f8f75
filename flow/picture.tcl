# The viewer stays open after an error in its script, so every error ends the session here.
if {[catch {
  source [file join [file dirname [info script]] settings.tcl]

  foreach lef $lef_files { read_lef $lef }
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]

  # Registers of each bank in a colour of their own, the other registers of the front end in a fifth.
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set bank [bank_of [$inst getName]]
    gui::highlight_inst [$inst getName] [expr {$bank >= 0 && $bank < 4 ? $bank : 4}]
  }

  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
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
