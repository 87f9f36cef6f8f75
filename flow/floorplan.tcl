source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design lis
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {$die_width - 2*$core_margin}]
set core_height [expr {$die_height - 2*$core_margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 0.001 || abs($rows * $row_height - $core_height) > 0.001} {
  error "floorplan: core $core_width x $core_height um is not whole sites and rows"
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLOT
# Every level keeps the slot of release 1.0, whose macros and pins the DEF that FLOW_SLOT names gives: release 1.0
# itself from the slot file written from its first floorplan, a speed grade from release 1.0's floorplan. They are
# placed exactly as they stand there. The DEF is read as text, since its cells and nets are another netlist's.
set slot_def [expr {[info exists ::env(FLOW_SLOT)] ? $::env(FLOW_SLOT) : ""}]
if {$slot_def ne ""} {
  set channel [open $slot_def]
  set def_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $def_text -> def_units] || $def_units != $dbu} {
    error "floorplan: $slot_def is not in $dbu units a micron"
  }
  set def_orientations {N R0 FN MY S R180 FS MX}
  set macros 0
  foreach {-> name master x y orientation} [regexp -all -inline -line \
      {^ *- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;} $def_text] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne $master} { error "floorplan: $name is a $master in $slot_def" }
    $inst setOrient [dict get $def_orientations $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr macros
  }
  set pins 0
  set tech [[ord::get_db] getTech]
  foreach {-> name layer x0 y0 x1 y1 status x y} [regexp -all -inline \
      {\n *- (\S+) \+ NET \S+[^\n]*\n *\+ PORT\n *\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\n *\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
      $def_text] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: the netlist has no port $name of $slot_def" }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr pins
  }
  set signal_ports [llength [lmap term [$block getBTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]
  if {$macros != 16 || $pins != $signal_ports} {
    error "floorplan: $slot_def gave $macros macros and $pins pins, for 16 macros and $signal_ports ports"
  }
  puts "floorplan: $macros macros and $pins pins placed as in $slot_def"
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Starting utilization of the netlist placed here, macros by their LEF footprint
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: die %.3f x %.2f um, core %.3f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# COLUMNS
# A bank is the hierarchy that holds its two payload macros, whose names give its number. Each bank gets a column
# as wide as its share of cells and macros, and the front end takes the rest, in the middle.
proc instance_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set payload_insts {{} {} {} {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $payload_macro} continue
  set bank [bank_of [$inst getName]]
  if {$bank < 0 || $bank > 3} { error "payload macro [$inst getName] names no bank" }
  lset payload_insts $bank [lsort -dictionary [concat [lindex $payload_insts $bank] [list [$inst getName]]]]
}
set bank_prefixes {}
foreach names $payload_insts {
  if {[llength $names] != 2} { error "expected 2 $payload_macro macros in each bank, found $payload_insts" }
  set common [lindex $names 0]
  while {[string first $common [lindex $names 1]] != 0} { set common [string range $common 0 end-1] }
  lappend bank_prefixes [string range $common 0 [expr {max([string last . $common], [string last / $common])}]]
}
puts "floorplan: banks $bank_prefixes"

# Synthesis keeps hierarchical names only on registers and instantiated cells, so each bank's share of the
# standard-cell area is taken as its share of the named cells' area.
set bank_area {0 0 0 0}
set named_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {[./]} $name]} continue
  set named_area [expr {$named_area + [instance_area $inst]}]
  for {set bank 0} {$bank < 4} {incr bank} {
    if {[string first [lindex $bank_prefixes $bank] $name] == 0} {
      lset bank_area $bank [expr {[lindex $bank_area $bank] + [instance_area $inst]}]
      break
    }
  }
}
set payload_master [[ord::get_db] findMaster $payload_macro]
set payload_area [expr {double([$payload_master getWidth]) * [$payload_master getHeight] / $dbu / $dbu}]
set bank_area [lmap area $bank_area { expr {$cell_area * $area / $named_area + 2 * $payload_area} }]
set total_area [expr {$cell_area + $macro_area}]
set column_edges [list $core_lx]
set x $core_lx
foreach bank {0 1} {
  set x [expr {$x + ($core_ux - $core_lx) * [lindex $bank_area $bank] / $total_area}]
  lappend column_edges $x
}
set x $core_ux
set east_edges {}
foreach bank {3 2} {
  set x [expr {$x - ($core_ux - $core_lx) * [lindex $bank_area $bank] / $total_area}]
  set east_edges [linsert $east_edges 0 $x]
}
lappend column_edges {*}$east_edges $core_ux ;# banks 0 and 1, front end, banks 2 and 3
set bank_columns [list \
  [lrange $column_edges 0 1] [lrange $column_edges 1 2] [lrange $column_edges 3 4] [lrange $column_edges 4 5]]
set front_column [lrange $column_edges 2 3]
puts "floorplan: bank columns $bank_columns, front end $front_column"

# place_macro puts a macro on the tracks, which can push it a few nanometres past the core's edge, so it is moved
# back in.
proc place_in_core {name x y orientation} {
  for {set try 0} {$try < 4} {incr try} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$::block findInst $name] getBBox]
    set core [$::block getCoreArea]
    set dx [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
    set dy [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
    if {$dx == 0 && $dy == 0} return
    [$::block findInst $name] setPlacementStatus PLACED
    set x [expr {$x + ($dx + ($dx > 0 ? 24 : -24)) / double($::dbu)}]
    set y [expr {$y + ($dy + ($dy > 0 ? 24 : -24)) / double($::dbu)}]
  }
  error "macro $name does not fit in the core at $x $y"
}

# STRIDE TABLE
# Replica s, read by dispatch slot s, is the pair of macros 2s and 2s+1 in name order. The two face each other
# across a channel that holds the replica's read logic, and the backs of neighbouring replicas touch, so no short
# row is left between them.
set stride_width [expr {[[[ord::get_db] findMaster $stride_macro] getWidth] / double($dbu)}]
set stride_height [expr {[[[ord::get_db] findMaster $stride_macro] getHeight] / double($dbu)}]
set stride_insts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stride_macro} continue
  $inst getName
}]]
if {[llength $stride_insts] != 8} { error "expected 8 $stride_macro macros, found [llength $stride_insts]" }
set row_width [expr {4 * (2*$stride_width + $stride_channel)}]
set front_middle [expr {([lindex $front_column 0] + [lindex $front_column 1]) / 2}]
set x [expr {$front_middle - $row_width / 2}]
set y [expr {$core_uy - $stride_height}]
set channels {}
foreach {west east} $stride_insts {
  if {$slot_def ne ""} {
    set west_x [expr {[[[$block findInst $west] getBBox] xMax] / double($dbu)}]
    set east_x [expr {[[[$block findInst $east] getBBox] xMin] / double($dbu)}]
    lappend channels [list $west_x $east_x]
    set y [expr {[[[$block findInst $west] getBBox] yMin] / double($dbu)}]
    continue
  }
  place_in_core $west $x $y MY
  lappend channels [list [expr {$x + $stride_width}] [expr {$x + $stride_width + $stride_channel}]]
  set x [expr {$x + $stride_width + $stride_channel}]
  place_in_core $east $x $y R0
  set x [expr {$x + $stride_width}]
}

# READ LOGIC
# Left free, the placer pulled one replica's read multiplexer into the next replica's channel, where its wires
# crossed a macro and the pins faced away from it. The cells that read a replica's macros are held in its own
# channel by a region. The placer closes a region that holds cells to all other cells, whatever its type.
foreach {west east} $stride_insts channel $channels replica {0 1 2 3} {
  lassign $channel west_x east_x
  set region [odb::dbRegion_create $block stride_read_$replica]
  odb::dbBox_create $region [expr {round(($west_x + $macro_halo) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($east_x - $macro_halo) * $dbu)}] [expr {round($core_uy * $dbu)}]
  set group [odb::dbGroup_create $region stride_read_$replica]
  set readers {}
  foreach name [list $west $east] {
    foreach term [[$block findInst $name] getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach reader [[$term getNet] getITerms] {
        set cell [$reader getInst]
        if {[[$cell getMaster] isBlock] || [dict exists $readers [$cell getName]]} continue
        dict set readers [$cell getName] 1
        $group addInst $cell
      }
    }
  }
  puts "floorplan: [dict size $readers] cells read stride-table replica $replica, held in its channel"
}

# PAYLOAD
# The two macros of a bank stand on the south edge at a quarter and three quarters of the bank's column, facing its
# middle for now, with rows wide enough for taps on both sides. The macros at the core's ends stand flush with it.
set payload_width [expr {[[[ord::get_db] findMaster $payload_macro] getWidth] / double($dbu)}]
for {set bank 0} {$bank < 4 && $slot_def eq ""} {incr bank} {
  lassign [lindex $payload_insts $bank] west east
  lassign [lindex $bank_columns $bank] west_x east_x
  set quarter [expr {($east_x - $west_x) / 4}]
  set west_at [expr {$bank == 0 ? $west_x : $west_x + $quarter - $payload_width / 2}]
  set east_at [expr {$bank == 3 ? $east_x - $payload_width : $east_x - $quarter - $payload_width / 2}]
  place_in_core $west $west_at $core_ly MY
  place_in_core $east $east_at $core_ly R0
}

# MACRO CHECKS
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIES
# Synthesis shares one tie cell among many loads, the macros' write masks among them, so each load gets its own.
set tie_masters [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match TIE* $name]} continue
  set name
}]]
foreach master $tie_masters {
  set output [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout [get_full_name [lindex [get_lib_cells */$master] 0]]/$output
}

# PINS
# Bus bits are grouped by slot or port: bit i of a bus of width w over n slots belongs to slot i / (w / n). A level
# that keeps the pins and the macros' orientation of a slot skips the placement of both. The slot file of release
# 1.0 was written from the floorplan that this section placed (scripts/slot_def.py).
if {$slot_def eq ""} {
  proc port_base {name} { regsub {\\?\[[0-9]+\\?\]$} $name {} }
  proc port_index {name} { expr {[regexp {\[([0-9]+)\\?\]$} $name -> index] ? $index : 0} }
  proc ports_with_prefix {prefix} {
    lsort -dictionary [lmap term [$::block getBTerms] {
      set name [$term getName]
      if {[string first $prefix $name] != 0} continue
      set name
    }]
  }
  proc slot_bits {bus slot {slots 4}} {
    set bits [lmap name [ports_with_prefix $bus] { if {[port_base $name] ne $bus} continue; set name }]
    set width [llength $bits]
    lmap name $bits { if {[port_index $name] / ($width / $slots) != $slot} continue; set name }
  }
  set core_width [expr {$core_ux - $core_lx}]
  set middle [expr {($core_lx + $core_ux) / 2}]
  set north_middle [concat [ports_with_prefix wku_] [ports_with_prefix crd_] [ports_with_prefix core_]]
  set middle_span [expr {0.25 * [llength $north_middle]}]
  set_io_pin_constraint -region top:[expr {$middle - $middle_span/2}]-[expr {$middle + $middle_span/2}] -pin_names $north_middle

  # Dispatch slot s enters above the channel of stride-table replica s, which its PC addresses.
  for {set slot 0} {$slot < 4} {incr slot} {
    set slot_pins {}
    foreach bus [lsort -unique [lmap name [ports_with_prefix dsp_] { port_base $name }]] {
      lappend slot_pins {*}[slot_bits $bus $slot]
    }
    lassign [lindex $channels $slot] west_x east_x
    set_io_pin_constraint -region top:$west_x-$east_x -pin_names $slot_pins
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    set bank_pins {}
    foreach bus {iss_valid iss_word agu_valid agu_addr agu_word} {
      lappend bank_pins {*}[slot_bits $bus $bank]
    }
    set west_x [expr {[[[$block findInst [lindex $payload_insts $bank 0]] getBBox] xMin] / double($dbu)}]
    set east_x [expr {[[[$block findInst [lindex $payload_insts $bank 1]] getBBox] xMax] / double($dbu)}]
    set_io_pin_constraint -region bottom:$west_x-$east_x -pin_names $bank_pins
  }
  set_io_pin_constraint -region left:* -pin_names [ports_with_prefix ring_]
  set_io_pin_constraint -region right:* -pin_names [concat [ports_with_prefix scan_en] [ports_with_prefix test_mode]]

  # Scan ports sit on the east edge at the height of the band that their chain runs through.
  set band_height [expr {($core_uy - $core_ly) / $core_chains}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set band [expr {min($chain, $core_chains - 1)}]
    set y [expr {$core_ly + ($band + 0.5) * $band_height}]
    if {$chain == $core_chains} { set y [expr {$core_ly + 0.25 * $band_height}] }
    place_pin -pin_name scan_in\[$chain\] -layer M4 -location [list $die_width [expr {$y - 0.6}]] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M6 -location [list $die_width [expr {$y + 0.6}]] -force_to_die_boundary
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

  # PAYLOAD ORIENTATION
  # A trial placement shows on which side of each payload macro its logic lands, since the placer may stack two
  # banks rather than set them side by side. The pins are turned to the side that holds more of the cells on the
  # macro's own nets (those shared with no other macro) beside it, within its height and orientation_reach; a macro
  # at the core's end faces inward. The trial placement is then undone.
  global_placement -density $place_density
  proc near_cells {inst} {
    set box [$inst getBBox]
    set reach [expr {round($::orientation_reach * $::dbu)}]
    set west 0
    set east 0
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
      set others [[$term getNet] getITerms]
      if {[llength [lmap other $others { if {![[[$other getInst] getMaster] isBlock]} continue; set other }]] > 1} continue
      foreach other $others {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock] || [string match TIE* [[$cell getMaster] getName]]} continue
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        if {$x < [$box xMin] && [$box xMin] - $x < $reach} { incr west }
        if {$x > [$box xMax] && $x - [$box xMax] < $reach} { incr east }
      }
    }
    list $west $east
  }
  foreach names $payload_insts {
    foreach name $names {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      lassign [near_cells $inst] west east
      set orientation [expr {$west > $east ? "R0" : "MY"}]
      if {[$box xMin] == [$core xMin]} { set orientation MY }
      if {[$box xMax] == [$core xMax]} { set orientation R0 }
      puts "floorplan: $name has $west cells west and $east east, faces [expr {$orientation eq "R0" ? "west" : "east"}]"
      if {$orientation ne [$inst getOrient]} {
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
  }
}

# Every port must have landed on the edge that its interface names.
foreach term [$block getBTerms] {
  set name [$term getName]
  set box [[lindex [$term getBPins] 0] getBBox]
  set edge [expr {[$box yMin] <= 0 ? "bottom" : [$box yMax] >= round($die_height * $dbu) ? "top" :
                  [$box xMin] <= 0 ? "left" : "right"}]
  set wanted [expr {[string match {ring_*} $name] ? "left" :
                    [string match {scan_*} $name] || $name eq "test_mode" ? "right" :
                    [string match {iss_*} $name] || [string match {agu_*} $name] ? "bottom" : "top"}]
  if {$edge ne $wanted} { error "port $name is on the $edge edge, not the $wanted" }
}

# DISPATCH INPUT REGISTERS
# Dispatch slot s enters above channel s, where the macros leave no rows under its pins. Left free, the placer put
# many input registers at the top of the bank columns beside the stride row, and their wires crossed the macros on
# M6, the only horizontal layer there, until global routing overflowed (run 058). Each slot's input registers are
# held in its channel with the read logic, so that their wires run down the channel.
set held 0
foreach term [$block getBTerms] {
  if {![string match dsp_* [$term getName]]} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  # A pin at a channel's edge can stand a pin's width beyond it.
  set group NULL
  foreach channel $channels replica {0 1 2 3} {
    lassign $channel west_x east_x
    if {$x >= $west_x - 0.1 && $x <= $east_x + 0.1} { set group [$block findGroup stride_read_$replica] }
  }
  if {$group eq "NULL"} { error "floorplan: port [$term getName] at x $x stands above no stride-table channel" }
  foreach load [[$term getNet] getITerms] {
    if {[[$load getMTerm] getName] ne "D"} continue
    $group addInst [$load getInst]
    incr held
  }
}
puts "floorplan: $held dispatch input registers held in the channels under their pins"

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
