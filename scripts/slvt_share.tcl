source [file join [file dirname [info script]] netlist_cells.tcl]

set path [lindex $argv 0]
if {[catch {netlist_cells $path} counts]} {
  puts "slvt_share: FAIL: $counts"
  exit 1
}
set total 0
set slvt 0
dict for {cell count} $counts {
  incr total $count
  if {[string match *_ASAP7_75t_SL $cell]} { incr slvt $count }
}
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s: %s: %d of %d standard cells are SLVT (%.1f%%, limit 25%%)" $verdict $path $slvt $total $share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
