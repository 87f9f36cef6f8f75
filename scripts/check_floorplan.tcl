source $::env(FLOW_SETTINGS)

foreach lef $lef_files { read_lef $lef }
read_def $::env(FLOW_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {item ok detail} {
  if {$ok} {
    puts "floorplan: PASS $item: $detail"
  } else {
    puts "floorplan: FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} { expr {double($value) / $::dbu} }
proc center_x {box} { expr {([$box xMin] + [$box xMax]) / 2.0} }
proc center_y {box} { expr {([$box yMin] + [$box yMax]) / 2.0} }
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# SETTINGS
# Outline fixed at RTL freeze
report settings_outline [expr {abs($die_width - 323.62) <= 0.005 && $die_height == 81.0}] \
  "die $die_width x $die_height um"
report settings_chains [expr {$core_chains == 7}] "$core_chains chains on core_clk and one on ring_clk"
proc layer_number {name} { expr {[regexp {^M([0-9]+)$} $name -> number] ? $number : 99} }
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  report settings_${kind}_layers [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7 && \
    [layer_number $low] <= [layer_number $high]}] "$kind routing on $range"
}
report settings_top_layer [expr {$top_signal_layer eq "M7"}] "top signal layer $top_signal_layer"

# UTILIZATION
# Cells and macros of the synthesized netlist over the core of this layout.
set netlist_area 0.0
set netlist_cells 0
set channel [open $::env(FLOW_NETLIST)]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master_name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} continue
  set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr netlist_cells
}
close $channel
set utilization [expr {$netlist_area / ($core_width * $core_height)}]
report utilization [expr {$netlist_cells > 0 && abs($utilization - 0.5) <= 0.02}] \
  [format "%d cells and macros of %.0f um2 in a core of %.2f x %.2f um: %.1f%%" \
    $netlist_cells $netlist_area $core_width $core_height [expr {100 * $utilization}]]
set die_x [microns [expr {[$die xMax] - [$die xMin]}]]
set die_y [microns [expr {[$die yMax] - [$die yMin]}]]
report outline [expr {abs($die_x - $die_width) < 0.001 && abs($die_y - $die_height) < 0.001 && \
  abs($die_x / $die_y - 4.0) <= 0.05}] [format "die %.3f x %.3f um, aspect %.3f" $die_x $die_y [expr {$die_x / $die_y}]]

# MACROS
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set stride [lmap inst $macros { if {[[$inst getMaster] getName] ne $stride_macro} continue; set inst }]
set payload [lmap inst $macros { if {[[$inst getMaster] getName] ne $payload_macro} continue; set inst }]
report macro_count [expr {[llength $stride] == 8 && [llength $payload] == 8 && [llength $macros] == 16}] \
  "[llength $stride] $stride_macro, [llength $payload] $payload_macro, [llength $macros] in all"

set north_gap [tcl::mathfunc::max 0 {*}[lmap inst $stride { microns [expr {[$core yMax] - [[$inst getBBox] yMax]}] }]]
set south_gap [tcl::mathfunc::max 0 {*}[lmap inst $payload { microns [expr {[[$inst getBBox] yMin] - [$core yMin]}] }]]
report stride_north [expr {$north_gap < 0.1}] [format "stride-table macros within %.3f um of the north edge" $north_gap]
report payload_south [expr {$south_gap < 0.1}] [format "payload macros within %.3f um of the south edge" $south_gap]
set stride_west [tcl::mathfunc::min {*}[lmap inst $stride { [$inst getBBox] xMin }]]
set stride_east [tcl::mathfunc::max {*}[lmap inst $stride { [$inst getBBox] xMax }]]
set stride_offset [microns [expr {($stride_west + $stride_east) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0}]]
report stride_middle [expr {abs($stride_offset) <= 0.1 * $core_width}] \
  [format "stride-table row centred %.1f um from the middle" $stride_offset]

# Bank b is named in its payload macros' names; banks 0 and 1 lie west of the stride table, 2 and 3 east of it.
set bank_span {}
for {set bank 0} {$bank < 4} {incr bank} {
  set insts [lmap inst $payload { if {[bank_of [$inst getName]] != $bank} continue; set inst }]
  if {[llength $insts] != 2} {
    report payload_bank_$bank 0 "[llength $insts] payload macros name bank $bank"
    lappend bank_span {0 0}
    continue
  }
  lappend bank_span [list [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]] \
    [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]]]
}
set order_ok [expr {[lindex $bank_span 0 1] <= [lindex $bank_span 1 0] && [lindex $bank_span 1 1] <= $stride_west && \
  $stride_east <= [lindex $bank_span 2 0] && [lindex $bank_span 2 1] <= [lindex $bank_span 3 0]}]
report bank_order $order_ok "payload macros of banks 0 and 1 west of the stride table, 2 and 3 east"

# The registers and clock gates of a bank keep its name after synthesis. The median x of each bank's lies west of the
# stride table for banks 0 and 1 and east of it for banks 2 and 3, in bank order, as its macros do.
set bank_median {}
for {set bank 0} {$bank < 4} {incr bank} {
  set xs [lsort -real [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [bank_of [lindex [split [$inst getName] .] 0]] != $bank} continue
    microns [center_x [$inst getBBox]]
  }]]
  lappend bank_median [expr {[llength $xs] ? [lindex $xs [expr {[llength $xs] / 2}]] : -1.0}]
}
lassign $bank_median median_0 median_1 median_2 median_3
set cells_ok [expr {$median_0 >= 0 && $median_0 < $median_1 && $median_1 < [microns $stride_west] && \
  [microns $stride_east] < $median_2 && $median_2 < $median_3}]
report bank_cells $cells_ok [format "median x of the named cells of banks 0 to 3: %.1f %.1f | %.1f %.1f um, stride table %.1f to %.1f um" \
  $median_0 $median_1 $median_2 $median_3 [microns $stride_west] [microns $stride_east]]

# A macro's pins face its logic: of the cells on its own signal nets (those that reach no other macro) beside it,
# within its height and within orientation_reach of its sides, the far side holds at most 1.5 times as many as the
# side of its pin edge. A near tie is no fault, since a replica's read logic may spread into the next channel.
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($orientation_reach * $dbu)}]
  set pin_x {}
  set west 0
  set east 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lappend pin_x [center_x [$term getBBox]]
    if {[llength [lmap other [$net getITerms] { if {![[[$other getInst] getMaster] isBlock]} continue; set other }]] > 1} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [string match TIE* [[$cell getMaster] getName]]} continue
      set x [center_x [$cell getBBox]]
      set y [center_y [$cell getBBox]]
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      if {$x < [$box xMin] && [$box xMin] - $x < $reach} { incr west }
      if {$x > [$box xMax] && $x - [$box xMax] < $reach} { incr east }
    }
  }
  if {![llength $pin_x] || $west + $east == 0} {
    report orientation 0 "[$inst getName] has no logic within $orientation_reach um"
    continue
  }
  set pins [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < [center_x $box] ? "west" : "east"}]
  set logic [expr {$west > 1.5 * $east ? "west" : $east > 1.5 * $west ? "east" : $pins}]
  if {$pins ne $logic} {
    report orientation 0 "[$inst getName] ([$inst getOrient]) has its pins $pins and $west cells west, $east east"
  }
}
report orientation 1 "checked [llength $macros] macros"

# Standard cells keep out of the halo around each macro.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [expr {round($macro_halo * $dbu)}]
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      if {$intruders < 5} { puts "floorplan: cell [$inst getName] lies in the halo of [$macro getName]" }
      incr intruders
    }
  }
}
report halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PINS
# Bit i of a bus of width w over four slots or ports belongs to slot i / (w / 4). The issue and AGU ports of bank b
# lie under its payload macros, between the west edge of the one and the east edge of the other.
set bus_width [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
    dict set bus_width $bus [expr {max([dict exists $bus_width $bus] ? [dict get $bus_width $bus] : 0, $index + 1)}]
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set quarter [expr {([$core xMax] - [$core xMin]) / 4.0}]
set misplaced 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set slot -1
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} { set slot [expr {$index / max(1, [dict get $bus_width $bus] / 4)}] }
  set pins [$term getBPins]
  if {![llength $pins]} { report pin_$name 0 "not placed"; continue }
  set box [[lindex $pins 0] getBBox]
  set layers [lsort -unique [lmap shape [[lindex $pins 0] getBoxes] { [$shape getTechLayer] getName }]]
  set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
                  [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  set x [center_x $box]
  if {[regexp {^(dsp_)} $name]} {
    set wanted north
    set placed [expr {abs($x - $middle) <= $quarter}]
  } elseif {[regexp {^(wku_|crd_|core_clk$|core_rst_n$)} $name]} {
    set wanted north
    set placed [expr {abs($x - $middle) <= 0.4 * $quarter}]
  } elseif {[regexp {^(iss_|agu_)} $name]} {
    set wanted south
    set placed [expr {$slot >= 0 && $x >= [lindex $bank_span $slot 0] && $x <= [lindex $bank_span $slot 1]}]
  } elseif {[regexp {^ring_} $name]} {
    set wanted west
    set placed 1
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set wanted east
    set placed 1
  } else {
    report pin_$name 0 "no edge is planned for this port"
    continue
  }
  set allowed [expr {$wanted in {north south} ? {M5 M7} : {M4 M6}}]
  set layer_ok [expr {[llength $layers] == 1 && [lindex $layers 0] in $allowed}]
  if {$edge ne $wanted || !$placed || !$layer_ok} {
    if {$misplaced < 10} { puts "floorplan: port $name on the $edge edge at x [microns $x] on $layers, wanted $wanted on $allowed" }
    incr misplaced
  }
}
report pins [expr {$misplaced == 0}] "$misplaced of [llength [$block getBTerms]] ports off their edge, span or layers"

# SCAN CHAINS
# Clock domains are traced from the clock ports through buffers, inverters and clock gates.
set domain [dict create]
foreach clock {core_clk ring_clk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "CLK"} {
        dict lappend domain $inst $clock
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
}
set flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
set unclocked [llength [lmap inst $flops { if {[dict exists $domain $inst] && [llength [dict get $domain $inst]] == 1} continue; set inst }]]
report scan_clocks [expr {$unclocked == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $unclocked not on exactly one clock"
set plain [llength [lmap inst [$block getInsts] { if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue; set inst }]]
report scan_swap [expr {$plain == 0}] "$plain registers without scan"

# A first stage has an asynchronous reset port or a flop of the other clock within sync_search_depth gates of its D,
# where buffers and inverters do not count as gates, or is a synchronizer wrapper's register named first_stage.
proc cone_sources {net depth} {
  set sources {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { lappend sources [list port [$term getName]] }
  }
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set driver [$term getInst]
    if {[is_scan_flop $driver]} {
      lappend sources [list inst $driver]
    } elseif {$depth > 0 && ![[$driver getMaster] isBlock]} {
      foreach input [$driver getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        if {[[$input getNet] getSigType] ni {SIGNAL CLOCK}} continue
        set level [expr {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] ? 0 : 1}]
        lappend sources {*}[cone_sources [$input getNet] [expr {$depth - $level}]]
      }
    }
  }
  return $sources
}
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || ![dict exists $::domain $inst]} { return 0 }
  if {[string match *first_stage* [$inst getName]]} { return 1 }
  foreach source [cone_sources $net $::sync_search_depth] {
    lassign $source kind object
    if {$kind eq "port" && $object in $::asynchronous_ports} { return 1 }
    if {$kind eq "inst" && [dict exists $::domain $object] && [dict get $::domain $object] ne [dict get $::domain $inst]} { return 1 }
  }
  return 0
}

# The chain after a net: the SI pins and scan output ports that it reaches through buffers and inverters, each
# with the number of inversions on the way, which must be even.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName] $inversions]
      }
    }
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}
set chained [dict create]
set chain_file {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set order {}
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { set end "a net with [llength $loads] scan loads"; break }
    lassign [lindex $loads 0] kind object inversions
    if {$inversions % 2} { set end "an odd number of inverters after [expr {[llength $order] ? [[lindex $order end] getName] : "the port"}]"; break }
    if {$kind eq "port"} { set end $object; break }
    if {[dict exists $chained $object]} { set end "a loop at [$object getName]"; break }
    dict set chained $object $chain
    lappend order $object
    set net [[$object findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $order { dict get $domain $inst }]]
  set wanted [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set last [lindex $order end]
  report chain_$chain [expr {$end eq "scan_out\[$chain\]" && $clocks eq $wanted && [llength $order] > 0 && ![is_first_stage $last]}] \
    "[llength $order] flops on $clocks from scan_in\[$chain\] to $end, last [expr {$last eq "" ? "none" : [$last getName]}]"
  lappend chain_file $order
}
report scan_coverage [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] scan flops on a chain"

# The chain file for the scan-shift simulation matches the chains in the layout.
set recorded {}
set channel [open $::env(FLOW_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match "chain *" $line]} { lappend recorded {} } else { lset recorded end [concat [lindex $recorded end] [list $line]] }
}
close $channel
set same [expr {[llength $recorded] == 8}]
for {set chain 0} {$same && $chain < 8} {incr chain} {
  set same [expr {[lmap inst [lindex $chain_file $chain] { $inst getName }] eq [lindex $recorded $chain]}]
}
report chain_file $same "the recorded chain order matches the layout"

if {$failures} { error "check_floorplan: $failures failed" }
puts "floorplan: all checks pass"
