source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/4_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE GROUP
# Enough for a control bit with its read-back, a few gates on a steering or pick path, or a counter's enable. The
# logic is LVT, since a spare can't change its threshold voltage on metal alone; the flops are RVT like the design's.
set group_masters {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_R

# TILES
# The core is cut into tiles of about 20 by 26 um. A tile gets a group for ordinary logic density, two where its
# logic is dense, and none where macros leave little logic.
set tile_columns 16
set tile_rows 3
set sparse_share 0.25
set dense_share 1.5

set tile_width [expr {[$core dx] / double($tile_columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}
}
proc tile_of {x y} {
  set column [expr {min($::tile_columns - 1, max(0, int(($x - [$::core xMin]) / $::tile_width)))}]
  set row [expr {min($::tile_rows - 1, max(0, int(($y - [$::core yMin]) / $::tile_height)))}]
  list $column $row
}

set tile_cells [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  lassign [center $inst] x y
  dict lappend tile_cells [tile_of $x $y] [list $x $y [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]]
}
set areas [lmap {tile cells} $tile_cells { tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }] }]
set mean_area [expr {[tcl::mathop::+ {*}$areas] / double($tile_columns * $tile_rows)}]

# The area-weighted centre of a list of {x y area}.
proc centroid {cells} {
  set sum_x 0.0
  set sum_y 0.0
  set sum 0.0
  foreach cell $cells {
    lassign $cell x y area
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set sum [expr {$sum + $area}]
  }
  list [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]
}

# GROUP SITES
# Each group sits at the centre of the logic that it serves: the tile's, or either half of a dense tile's. The CSR
# and the ring node at the west edge get a group of their own, since a control bit starts there.
set sites {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set tile [list $column $row]
    if {![dict exists $tile_cells $tile]} continue
    set cells [dict get $tile_cells $tile]
    set area [tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]]
    if {$area < $sparse_share * $mean_area} continue
    if {$area > $dense_share * $mean_area} {
      set sorted [lsort -integer -index 0 $cells]
      set half [expr {[llength $sorted] / 2}]
      lappend sites [centroid [lrange $sorted 0 [expr {$half - 1}]]] [centroid [lrange $sorted $half end]]
    } else {
      lappend sites [centroid $cells]
    }
  }
}
set control_cells {}
foreach inst [$block getInsts] {
  if {![standard_cell $inst] || ![regexp {^(u_csr|u_ring_node)[./]} [$inst getName]]} continue
  lappend control_cells [list {*}[center $inst] 1]
}
if {![llength $control_cells]} { error "spares: no cell of u_csr or u_ring_node found" }
lappend sites [centroid $control_cells]

# FREE SITES
# Spares are fixed before the final placement, so they may only take sites that no fixed cell, macro halo or
# placement blockage holds. The rest of the logic is placed around them later.
set row_list [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set site_width [[[lindex $row_list 0 0] getSite] getWidth]
set row_height [[[lindex $row_list 0 0] getSite] getHeight]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  foreach item $::row_list {
    lassign $item row y
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict lappend ::occupied $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} && [standard_cell $inst]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc is_free {y x0 x1} {
  if {$x0 < [$::core xMin] || $x1 > [$::core xMax]} { return 0 }
  if {![dict exists $::occupied $y]} { return 1 }
  foreach span [dict get $::occupied $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} { return 0 }
  }
  return 1
}

# The nearest free place for a cell of the given width, searched row by row outward from the target.
proc free_place {x y width} {
  set best {}
  foreach item $::row_list {
    lassign $item row row_y
    set distance_y [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} continue
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      set found 0
      foreach x0 [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {[is_free $row_y $x0 [expr {$x0 + $width}]]} {
          set distance [expr {$distance_y + abs($x0 + $width / 2 - $x)}]
          if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x0 $row_y $row] }
          set found 1
        }
      }
      if {$found || $step * $::site_width > [lindex [concat $best 1e12] 0]} break
    }
  }
  if {![llength $best]} { error "spares: no free site near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]" }
  lrange $best 1 3
}

# REGIONS
# For the record: the bank column or the front end between them, and the north, middle or south third.
set columns [bank_columns]
proc region_of {x y} {
  set name front
  dict for {bank span} $::columns {
    lassign $span west east
    if {$x >= $west * $::dbu && $x < $east * $::dbu} { set name bank$bank }
  }
  set third [expr {min(2, int(3.0 * ($y - [$::core yMin]) / [$::core dy]))}]
  return "$name/[lindex {south middle north} $third]"
}

# GROUPS
# Every logic input is tied low through the group's own tie cell, flop D pins too. Flops keep CLK on core_clk, so
# that the tree builder clocks them, and SE on scan_en; the chains are stitched after this stage. Gates and ties
# are dont_touch, flops are left free, since the tree builder stops on a dont_touch sink.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_cell [$db findMaster $tie_master]
set report [open $reports_dir/spares.rpt w]
set group 0
set total 0
foreach site $sites {
  lassign $site x y
  set name [format spare_g%02d $group]
  set low [odb::dbNet_create $block ${name}_low]
  set members [concat [list $tie_master] $group_masters]
  set index 0
  foreach master_name $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set inst_name [expr {$index == 0 ? "${name}_tie" : "${name}_$index"}]
    set inst [odb::dbInst_create $block $master $inst_name]
    lassign [free_place $x $y [$master getWidth]] x0 row_y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus FIRM
    occupy $x0 $row_y [expr {$x0 + [$master getWidth]}] [expr {$row_y + $row_height}]
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$term isOutputSignal]} {
        if {$index == 0} { $term connect $low }
        continue
      }
      switch $pin {
        CLK { $term connect $clock_net }
        SE { $term connect $scan_enable }
        SI { }
        default { $term connect $low }
      }
    }
    if {![string match SDF* $master_name]} { $inst setDoNotTouch 1 }
    incr index
  }
  puts $report [format "%-10s %-12s x %6.1f  y %5.1f  cells %d" $name [region_of $x $y] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$index - 1}]]
  incr total [expr {$index - 1}]
  incr group
}
global_connect
set standard_cells [llength [lmap inst [$block getInsts] { if {![standard_cell $inst]} continue; set inst }]]
puts $report [format "groups %d, spare cells %d, tie cells %d, standard cells %d" $group $total $group $standard_cells]
close $report
puts "spares: $group groups, $total spare cells"

write_db $results_dir/4_spares.odb
