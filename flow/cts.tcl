source [file join [file dirname [info script]] settings.tcl]

# CORNERS
# Setup is repaired at SS and hold at FF in one session. The register files have a typical view only, which
# serves both corners.
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $results_dir/6_place.odb
read_constraints

# The platform estimates clock wires at 51 ohm/um, nearly three times M5's, which the tree's upper levels use.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# COLUMNS
# A bank's column is centred on its two payload macros, and neighbouring bank columns meet halfway between their
# facing macros. The front end takes the rest, in the middle, in two halves: as one column its 3,470 registers
# spread over 60 ps below their tap, and the routed setup slack was +9 ps against +38 ps with two. The register
# ring shares bank 0's column.
set payload_edges {{} {} {} {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $payload_macro} continue
  set bank [bank_of [$inst getName]]
  if {$bank < 0 || $bank > 3} { error "payload macro [$inst getName] names no bank" }
  set box [$inst getBBox]
  lset payload_edges $bank [lsort -real [concat [lindex $payload_edges $bank] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
}
foreach edges $payload_edges {
  if {[llength $edges] != 4} { error "expected 2 $payload_macro macros in each bank" }
}
set bank_1_middle [expr {([lindex $payload_edges 1 0] + [lindex $payload_edges 1 end]) / 2}]
set bank_2_middle [expr {([lindex $payload_edges 2 0] + [lindex $payload_edges 2 end]) / 2}]
set west_boundary [expr {([lindex $payload_edges 0 end] + [lindex $payload_edges 1 0]) / 2}]
set east_boundary [expr {([lindex $payload_edges 2 end] + [lindex $payload_edges 3 0]) / 2}]
set front_west [expr {2 * $bank_1_middle - $west_boundary}]
set front_east [expr {2 * $bank_2_middle - $east_boundary}]
set column_edges [list [expr {[$core xMin] / double($dbu)}] $west_boundary $front_west \
  [expr {($front_west + $front_east) / 2}] $front_east $east_boundary [expr {[$core xMax] / double($dbu)}]]
if {$column_edges ne [lsort -real $column_edges]} { error "columns out of order: $column_edges" }
set columns {bank0 bank1 front_west front_east bank2 bank3}
puts "cts: column edges [lmap x $column_edges { format %.2f $x }]"
set last_column [expr {[llength $columns] - 1}]

# CLOCK GATES
# Each gate moves to the middle of the registers that it drives, so that it joins their column and its own branch
# stays short. The placer had left some gates 100 um from their registers, and those branches set the latency.
# A gate of a single register-file clock pin stays beside its macro.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set term
  }]
  if {[llength $loads] < 2} continue
  set x 0
  set y 0
  foreach term $loads {
    set box [[$term getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# GATE COPIES
# A gate whose registers lie in several columns gets a copy in each, placed at the middle of that column's
# registers, so that no gated branch crosses columns. One gate for the re-steer registers of bank 2 spanned 110 um,
# and its branch arrived 54 ps after the registers' mean on the routed grade, at the port registers' limit (run 052).
if {$split_clock_gates} {
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set column_loads [dict create]
    foreach term [$gated_net getITerms] {
      if {[$term isOutputSignal]} continue
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set column 0
      while {$column < $last_column && $x >= [lindex $column_edges $column+1]} { incr column }
      dict lappend column_loads $column $term
    }
    if {[dict size $column_loads] < 2} continue
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap {column loads} $column_loads { list $column [llength $loads] }]]] 0]
    dict for {column loads} $column_loads {
      if {$column == $kept} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_[lindex $columns $column]"]
        set net [odb::dbNet_create $block "[$gated_net getName]_[lindex $columns $column]"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        [$gate findITerm GCLK] connect $net
        foreach term $loads {
          $term disconnect
          $term connect $net
        }
        incr copies
      }
      set x 0
      set y 0
      foreach term $loads {
        set box [[$term getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $gate setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $gate setPlacementStatus PLACED
    }
  }

  # A gate whose registers all lie in one placement group joins it, since the legalization below would otherwise push
  # it out of their region. The dispatch input gates had landed below the stride macros, 20 um south of their
  # registers in the channel, and clocked them 145 ps after the mean arrival on the routed grade.
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    set groups [lsort -unique [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      [$term getInst] getGroup
    }]]
    if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} continue
    [lindex $groups 0] addInst $inst
    incr joined
  }
  puts "cts: $joined clock gates joined the placement group of their registers"
  puts "cts: $copies clock gate copies"
  global_connect
  detailed_placement
}

# TAPS
# A tap on the core's middle row at the centre of each column drives every sink of the clock port's net that lies
# in that column. The taps are kept untouched, so that the tree builder buffers the trunk from the port to them
# and builds and balances each column below its tap. Left free, it rebuilt over them and moved them. A tap's net
# takes a name of its own, since a netlist can't give a cell and a wire one name.
set tap_cell BUFx12f_ASAP7_75t_R
set tap_master [[ord::get_db] findMaster $tap_cell]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle_row [expr {[$core yMin] + ([$core dy] / 2 / $row_height) * $row_height}]
set clock_net [[$block findBTerm core_clk] getNet]
set column_sinks {}
foreach term [$clock_net getITerms] {
  set box [[$term getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column 0
  while {$column < $last_column && $x >= [lindex $column_edges $column+1]} { incr column }
  dict lappend column_sinks $column $term
}
set column 0
foreach name $columns {
  if {![dict exists $column_sinks $column]} { error "column $name holds no sink of core_clk" }
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  $tap_net setSigType CLOCK
  foreach term [dict get $column_sinks $column] {
    $term disconnect
    $term connect $tap_net
  }
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  set x [expr {([lindex $column_edges $column] + [lindex $column_edges $column+1]) / 2}]
  $tap setLocation [expr {round($x * $dbu) - [$tap_master getWidth] / 2}] $middle_row
  $tap setPlacementStatus PLACED
  puts "cts: tap $name at x [format %.2f $x], [llength [dict get $column_sinks $column]] sinks"
  incr column
}
global_connect
detailed_placement
set_dont_touch [get_cells clock_tap_*]
estimate_parasitics -placement

# REGISTER-FILE CLOCK PINS
# A register-file clock pin that shares a net with registers would get a tree of its own from the builder, clocked
# well ahead of the registers. Such pins are taken off before the tree and put back on the net after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && [[$term getMTerm] getName] ni {wclk rclk}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set shared 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { set shared 1 }
    }
    if {$shared} {
      lappend macro_clock_pins [list $term $net]
      $term disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] register-file clock pins share a net with registers"

# TREE
# Skew is bounded, since the port budgets count from the mean arrival and sign-off holds port registers within 5% of
# the period of it (62.5 ps, and 55.55 ps for the grade). The slew aim at SS keeps the clock pins well under the 60 ps
# limit at the typical corner.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R -apply_ndr root_only \
  {*}[clock_tree_limits 25 55]

# GATED BRANCHES IN A GROUP
# The buffers below a gate that joined a placement group join it too, and each moves to the middle of its loads,
# leaves first. The tree builder had put them at the channel's south end, so the branch of a dispatch slot ran out of
# its channel and back, and its registers arrived 71 ps after the mean on the routed grade.
set grouped_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] eq "NULL"} continue
  set group [$inst getGroup]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {[$term isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
      if {[$load getGroup] eq "NULL"} { $group addInst $load }
      lappend grouped_buffers $load
      lappend nets [[$load findITerm Y] getNet]
    }
  }
}
foreach buffer [lreverse $grouped_buffers] {
  set x 0
  set y 0
  set loads 0
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set box [[$term getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads} { $buffer setLocation [expr {$x / $loads}] [expr {$y / $loads}] }
}
puts "cts: [llength $grouped_buffers] clock buffers joined the placement group of their gate"

foreach pair $macro_clock_pins {
  lassign $pair term net
  $term connect $net
}
report_cts -out_file $reports_dir/cts_tree.rpt

# SPARE FLOPS
# A spare flop takes no clock from a leaf that clocks port registers, since a flop that an ECO takes later would
# load that leaf and move their arrival. It moves to the nearest leaf of ungated registers that clocks none.
proc leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
proc ungated {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set cell [leaf_driver $net]
    if {$cell eq "" || [string match ICG* [[$cell getMaster] getName]]} { return 0 }
    if {[string match clock_tap_* [$cell getName]]} { return 1 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}
set port_registers [port_registers]
set spare_flops [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}]
set free_leaves {}
set clock_leaves [dict create]
foreach inst $spare_flops { dict set clock_leaves [[$inst findITerm CLK] getNet] 1 }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $clock_leaves $net]} continue
  dict set clock_leaves $net 1
}
foreach net [dict keys $clock_leaves] {
  set driver [leaf_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || ![ungated $net]} continue
  set clean 1
  foreach term [$net getITerms] {
    if {[dict exists $port_registers [[$term getInst] getName]]} { set clean 0 }
  }
  if {$clean} { lappend free_leaves [list $net {*}[$driver getLocation]] }
}
set moved 0
foreach inst $spare_flops {
  set term [$inst findITerm CLK]
  set shared 0
  foreach other [[$term getNet] getITerms] {
    if {[dict exists $port_registers [[$other getInst] getName]]} { set shared 1 }
  }
  if {!$shared} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach leaf $free_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no leaf without port registers for [$inst getName]" }
  $term disconnect
  $term connect $best
  incr moved
}
puts "cts: [llength $spare_flops] spare flops, $moved moved off leaves of port registers"

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
set setup_margin 20 ;# kept for routing and extraction
set hold_margin 15 ;# kept for the extracted wires of the fast corner
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $reports_dir/cts_check_placement.rpt

write_db $results_dir/7_cts.odb

# REPORTS
report_worst_slack -max > $reports_dir/cts_slack.rpt
report_tns >> $reports_dir/cts_slack.rpt
report_worst_slack -min >> $reports_dir/cts_slack.rpt
report_tns -min >> $reports_dir/cts_slack.rpt
report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_skew -hold >> $reports_dir/cts_skew.rpt
report_clock_latency >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/cts_hold_paths.rpt
report_design_area > $reports_dir/cts_area.rpt

# TAPS AND TRUNK
# Each register is counted under the tap that its clock passes, and the trunk is every cell from the port to a tap.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
proc tap_above {net} {
  set passed {}
  while {![info exists ::tap_of_net([$net getName])]} {
    lappend passed [$net getName]
    set cell [driver_of $net]
    if {$cell eq "" || [string match clock_tap_* [$cell getName]]} {
      set ::tap_of_net([$net getName]) [expr {$cell eq "" ? "none" : [$cell getName]}]
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    set net [$input getNet]
  }
  set tap $::tap_of_net([$net getName])
  foreach name $passed { set ::tap_of_net($name) $tap }
  return $tap
}
set taps_report [open $reports_dir/cts_taps.rpt w]
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set latencies {}
  dict for {pin time} $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set tap [tap_above [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    dict lappend latencies $tap $time
    dict lappend latencies all $time
  }
  set mean [::clock_arrival::mean $pins]
  set port_deviation 0.0
  dict for {pin time} $pins {
    if {![dict exists $port_registers [[$block findInst [get_full_name [$pin instance]]] getName]]} continue
    set port_deviation [expr {max($port_deviation, abs($time - $mean))}]
  }
  puts $taps_report [format "%-5s port registers within %.1f ps of the mean arrival of all registers" $corner \
    $port_deviation]
  foreach tap [concat [lmap name $columns { string cat clock_tap_ $name }] none all] {
    if {![dict exists $latencies $tap]} continue
    set times [dict get $latencies $tap]
    puts $taps_report [format "%-5s %-16s registers %5d, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $corner $tap [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
foreach name $columns {
  set cell [$block findInst clock_tap_$name]
  set path {}
  while {$cell ne ""} {
    set box [$cell getBBox]
    set path [linsert $path 0 [format "%s %s (%.1f, %.1f)" [$cell getName] [[$cell getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  puts $taps_report "trunk to clock_tap_$name: [join $path {, }]"
}
close $taps_report
