source [file join [file dirname [info script]] netlist_cells.tcl]

# The kit update bans the nine-input AO, AOI, OA and OAI cells in every Vt, and the SLVT full-adder, half-adder
# and majority cells. Replacing a nine-input cell takes three changes, four for an inverting one, and an SLVT adder
# cell one. The estimate must stay under 5% of the standard-cell instances. A netlist built on the updated kit
# (a second argument, none) must hold no banned cell at all.
lassign $argv path rule
if {$rule ni {"" none}} {
  puts "banned_cells: FAIL: unknown rule $rule"
  exit 1
}
if {[catch {netlist_cells $path} counts]} {
  puts "banned_cells: FAIL: $counts"
  exit 1
}
set total 0
set nine_input 0
set inverting 0
set adders 0
set found {}
dict for {cell count} $counts {
  incr total $count
  set banned 0
  if {[regexp {^(AOI|OAI|AO|OA)([0-9]+)x} $cell -> family groups]} {
    if {[tcl::mathop::+ {*}[split $groups {}]] == 9} {
      incr nine_input $count
      if {[string index $family end] eq "I"} { incr inverting $count }
      set banned 1
    }
  }
  if {[regexp {^(FA|HA|MAJI|MAJ)x.*_ASAP7_75t_SL$} $cell]} {
    incr adders $count
    set banned 1
  }
  if {$banned} { lappend found "$cell $count" }
}
set changes [expr {3 * $nine_input + $inverting + $adders}]
set budget [expr {0.05 * $total}]
puts [format "banned_cells: %s: %d standard cells, %d nine-input AO/AOI/OA/OAI (%d inverting), %d SLVT adder cells" \
  $path $total $nine_input $inverting $adders]
if {[llength $found]} { puts "banned_cells: [join $found {, }]" }
if {$rule eq "none"} {
  set verdict [expr {[llength $found] ? "FAIL" : "PASS"}]
  puts [format "banned_cells: %s: %d banned cells on the updated kit, where none may stand" $verdict \
    [expr {$nine_input + $adders}]]
} else {
  set verdict [expr {$changes <= $budget ? "PASS" : "FAIL"}]
  puts [format "banned_cells: %s: estimated ECO changes %d against %.0f (5%% of the instances)" $verdict $changes $budget]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
