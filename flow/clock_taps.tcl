source [file join [file dirname [info script]] settings.tcl]

# CORNERS
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(FLOW_DATABASE)
set ::clock_tree_built 1

# The wires are extracted before the constraints are read, as in the final stage.
extract_for_timing $extraction_rules
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_count 40

# TAP OF A CELL
# A cell's clock is followed up the tree, through buffers and clock gates, to the first column tap.
proc clock_input {cell} {
  foreach name {CLK A rclk wclk} {
    set term [$cell findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}
proc tap_of {cell} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [clock_input $cell]
    if {$input eq ""} { return none }
    set driver ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return none }
    if {[string match clock_tap_* [$driver getName]]} { return [string range [$driver getName] 10 end] }
    set cell $driver
  }
  error "clock_taps: no tap within 40 cells above [$cell getName]"
}

# The late arrival of the rising core_clk edge at a pin, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_taps: no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

# The clock pin of a path's register or macro end, with its tap and arrival; a port has neither.
proc clock_end {pin corner} {
  global block
  if {[get_property $pin is_port]} { return {port -} }
  set cell [$block findInst [get_full_name [$pin instance]]]
  set input [clock_input $cell]
  if {$input eq ""} { error "clock_taps: [$cell getName] has no clock pin" }
  set clock_pin [get_pins "[get_full_name [$pin instance]]/[[$input getMTerm] getName]"]
  return [list [tap_of $cell] [clock_arrival $clock_pin $corner]]
}

# WORST PATHS
set report [open $::env(FLOW_REPORT) w]
puts $report "Worst $path_count setup paths of core_clk at SS, extracted wires: launch and capture tap and clock arrival (ps)"
puts $report [format "%8s  %-11s %7s  %-11s %7s  %s" slack launch arrival capture arrival "path"]
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "core_clk"} continue
  lappend rows [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 $path_count-1] {
  lassign $row slack start end
  lassign [clock_end $start slow] launch_tap launch
  lassign [clock_end $end slow] capture_tap capture
  puts $report [format "%8.1f  %-11s %7s  %-11s %7s  %s -> %s" $slack $launch_tap $launch $capture_tap $capture \
    [get_full_name $start] [get_full_name $end]]
}

# TAPS
puts $report "\nRegisters under each tap (ps)"
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set latencies {}
  dict for {pin time} $pins {
    dict lappend latencies [tap_of [$block findInst [get_full_name [$pin instance]]]] $time
  }
  foreach tap [lsort [dict keys $latencies]] {
    set times [dict get $latencies $tap]
    set tap_arrival [expr {$tap eq "none" ? "-" : [clock_arrival [get_pins clock_tap_$tap/Y] $corner]}]
    puts $report [format "%-5s %-11s tap at %6s, registers %5d, %.1f to %.1f, mean %.1f" $corner $tap $tap_arrival \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# GATED BRANCHES
# The clock gates that are clocked earliest against their registers, with the span of those registers.
puts $report "\nClock gates reached earliest before their registers at SS (ps, um)"
set gates {}
foreach cell [$block getInsts] {
  if {![string match ICG* [[$cell getMaster] getName]]} continue
  set gate_arrival [clock_arrival [get_pins "[$cell getName]/CLK"] slow]
  set west 1e9
  set east -1e9
  set registers 0
  set pending [list [[$cell findITerm GCLK] getNet]]
  set latest $gate_arrival
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
        continue
      }
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
      incr registers
      set pin [get_pins "[$load getName]/[[$term getMTerm] getName]"]
      set latest [expr {max($latest, [clock_arrival $pin slow])}]
    }
  }
  if {!$registers} continue
  lappend gates [list [expr {$latest - $gate_arrival}] [$cell getName] [tap_of $cell] $gate_arrival $registers \
    [expr {$east - $west}]]
}
foreach gate [lrange [lsort -real -decreasing -index 0 $gates] 0 9] {
  lassign $gate lead name tap arrival registers span
  puts $report [format "%-60s tap %-11s at %6.1f, %4d loads over %5.1f um, last load %.1f later" $name $tap $arrival \
    $registers $span $lead]
}
close $report
