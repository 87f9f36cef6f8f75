# The viewer stays open after an error in its script, so every error ends the session here.
if {[catch {
  source [file join [file dirname [info script]] settings.tcl]

  foreach lef $lef_files { read_lef $lef }
  read_def $::env(FLOW_DEF)
  set block [ord::get_db_block]

  # Cells and clock wiring only: with the signal and supply wires hidden, the macros, the bank columns with their
  # own trees, the front end and the clock trunk along the middle row can be told apart.
  gui::fit
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # An ECO's picture also marks the nets that it routed, listed one a line in FLOW_HIGHLIGHT_NETS.
  if {[info exists ::env(FLOW_HIGHLIGHT_NETS)] && $::env(FLOW_HIGHLIGHT_NETS) ne ""} {
    set channel [open $::env(FLOW_HIGHLIGHT_NETS)]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {[$block findNet $name] ne "NULL"} { select -type Net -name $name -highlight 0 }
    }
    close $channel
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 800 \
    $::env(FLOW_IMAGE)
} message]} {
  puts "Error: $message"
  exit 1
}
exit
