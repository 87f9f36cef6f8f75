source [file join [file dirname [info script]] .. flow settings.tcl]

# KIT UPDATE
set kit_dir $::env(ECO_KIT)
set channel [open $kit_dir/dont_use.txt]
set banned_cells [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $banned_cells]} { error "eco: $kit_dir/dont_use.txt names no banned cell" }
set extraction_rules $kit_dir/rcx_patterns.rules

# CORNERS
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
set block [ord::get_db_block]

# The port budgets count from the register nearest the mean clock arrival, so the wires are extracted before the
# constraints are read.
extract_for_timing $platform_dir/rcx_patterns.rules

# MODES
# Both of sign-off's modes are loaded at both corners, so that every repair sees functional and scan-shift paths.
# The kit's own layer RC, which read_constraints sources, is replaced by the updated one once both are read.
set_mode func
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
set_mode shift
set ::env(SIGNOFF_MODE) shift
read_constraints
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $slow_lib_files
define_scene shift_fast -mode shift -liberty [lmap lib $slow_lib_files { string map {_SS_ _FF_} $lib }]
set_mode func
source $kit_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $banned_cells]
set_wire_rc -clock -layer M5

# START STATE
# Standard cells are what the netlist counts: taps, fillers and macros aside.
proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach term [$net getBTerms] { lappend pins [$term getName] }
  return [lsort $pins]
}

set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# TIMING BEFORE THE ECO
proc report_slack {summary label} {
  foreach {scene name} {slow "func SS" fast "func FF" shift_slow "shift SS" shift_fast "shift FF"} {
    puts $summary [format "%-22s %-9s setup %8.1f ps, hold %6.1f ps" $label $name \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

set summary [open $reports_dir/eco_summary.rpt w]
extract_for_timing $platform_dir/rcx_patterns.rules
report_slack $summary "frozen kit"
extract_for_timing $extraction_rules
report_slack $summary "updated kit"
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_electrical_before.rpt

# BANNED CELLS
# An SLVT adder cell becomes its LVT twin, which has the same footprint. A nine-input cell keeps its first two groups
# in a seven-input cell of its kind, whose last input is the third group made by a three-input gate. An inverting
# cell gets an inverter behind, since the seven-input inverting cells come only in the sizes that the flow bars.
# Repair then sizes the new cells.
remove_fillers
global_route -start_incremental

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: the kit has no $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned_cells} continue
  incr replaced
  if {[regexp {^(FA|HA|MAJI?)(x[0-9p]+)_ASAP7_75t_SL$} $master_name -> kind size]} {
    $inst swapMaster [[ord::get_db] findMaster ${kind}${size}_ASAP7_75t_L]
    continue
  }
  if {![regexp {^(AO|OA)(I?)333x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master_name -> family inverting flavour]} {
    error "eco: no replacement for [$inst getName] ($master_name)"
  }
  set location [$inst getLocation]
  set name eco_nine_input_$replaced
  set group [new_cell [dict get {AO AND3x1 OA OR3x1} $family]_ASAP7_75t_$flavour ${name}_group $location]
  set join [new_cell ${family}331x1_ASAP7_75t_$flavour ${name}_join $location]
  foreach index {1 2 3} pin {A B C} {
    [$group findITerm $pin] connect [[$inst findITerm C$index] getNet]
  }
  set group_net [odb::dbNet_create $block ${name}_group_y]
  [$group findITerm Y] connect $group_net
  foreach pin {A1 A2 A3 B1 B2 B3} {
    [$join findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$join findITerm [dict get {AO C OA C1} $family]] connect $group_net
  set output [[$inst findITerm Y] getNet]
  if {$inverting eq "I"} {
    set inverter [new_cell INVx1_ASAP7_75t_$flavour ${name}_invert $location]
    set join_net [odb::dbNet_create $block ${name}_join_y]
    [$join findITerm Y] connect $join_net
    [$inverter findITerm A] connect $join_net
    [$inverter findITerm Y] connect $output
  } else {
    [$join findITerm Y] connect $output
  }
  odb::dbInst_destroy $inst
}

# REPAIR
# The logic stays as it was frozen: buffers and Vt change, but no pin is swapped and no cone rebuilt. Start cells
# keep their width, so that none has to move, and cells that the frozen flow marked untouchable stay so.
set setup_margin 25 ;# an aim of 5 ps read +6 ps in the repair and -9.6 ps once routed (run 041)
set hold_margin 5 ;# under the frozen flow's 12 ps, since every hold buffer counts as a change
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
repair_keeping_logic $setup_margin $hold_margin $held

# LEGALIZATION
# Start cells go back to their start places, since the slew repair moved some drivers. Those that keep their
# width are locked, whatever their status, so that only new cells and cells sized wider find sites. The legalizer
# had moved two clock cells by a site and two resized cells by 5 um.
proc legalize_keeping_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![dict exists $::start_masters $name] || $status in {LOCKED FIXED COVER NONE UNPLACED}} continue
    if {[dict get $::start_places $name] ne [$inst getLocation]} {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[dict get $::start_places $name]
      $inst setPlacementStatus $status
    }
    set start_width [[[ord::get_db] findMaster [dict get $::start_masters $name]] getWidth]
    if {$start_width != [[$inst getMaster] getWidth]} continue
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
  detailed_placement
  foreach pair $locked { [lindex $pair 0] setPlacementStatus [lindex $pair 1] }
  check_placement -verbose -report_file_name $::reports_dir/eco_check_placement.rpt
}

legalize_keeping_start_cells

# ROUTING
# Only nets whose pins changed, or that reach a new, resized or moved cell, lose their wires and are routed again.
set changed_cells [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    dict set changed_cells $name 1
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { dict set changed_cells $name 1 }
  if {[dict get $start_places $name] ne [$inst getLocation]} {
    dict set changed_cells $name 1
    incr moved
  }
}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
  if {!$touched} {
    foreach term [$net getITerms] {
      if {[dict exists $changed_cells [[$term getInst] getName]]} { set touched 1 }
    }
  }
  if {!$touched} continue
  lappend touched_nets $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set route_markers [finish_routing]

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supplies

# CHECKS
set markers [routing_markers $reports_dir/eco_final_drc.rpt]
set wiring_faults [wiring_faults]

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
proc write_views {} {
  write_db $::results_dir/final.odb
  write_def $::results_dir/final.def
  set filler_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]]} { lappend filler_masters [$master getName] }
    }
  }
  write_verilog -remove_cells $filler_masters $::results_dir/final.v
}

write_views

# TIMING AFTER THE ECO
extract_for_timing $extraction_rules
report_slack $summary "after the ECO"

# SLEW AFTER ROUTING
# A chain of small buffers that the slew repair put on a long net can end on a wire that the router made longer than
# the estimate: a BUFx2 before a BUFx10 reached 412 ps at SS on the rebuilt layout. A buffer or inverter that the ECO
# added and that drives a pin over the limit is sized up two steps, and its nets are routed again. Start cells are
# left as they are, since a wider start cell would move.
set slew_misses [sta::max_slew_violation_count]
puts $summary "pins over their slew limit after routing: $slew_misses"
if {$slew_misses} {
  set sizes {BUF {2 4 6f 8 12f 16f} INV {1 2 3 4 6 8}}
  with_output_to_variable text { report_check_types -max_slew -violators }
  set sized [dict create]
  foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    if {![llength $driver]} continue
    set inst [$block findInst [get_full_name [$driver instance]]]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $start_masters [$inst getName]]
        || ![regexp {^(BUF|INV)x([0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind size vt]} {
      puts $summary "slew: $pin_name is driven by [$inst getName] ($master_name), left as it is"
      continue
    }
    set steps [dict get $sizes $kind]
    set next [lindex $steps [expr {min([llength $steps] - 1, max(0, [lsearch $steps $size]) + 2)}]]
    dict set sized [$inst getName] [list $inst ${kind}x$next$vt]
  }
  if {[dict size $sized]} {
    remove_fillers
    global_route -start_incremental
    dict for {name change} $sized {
      lassign $change inst master
      puts $summary "slew: $name [[$inst getMaster] getName] -> $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    legalize_keeping_start_cells
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
    set route_markers [finish_routing]
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_supplies
    set markers [routing_markers $reports_dir/eco_final_drc.rpt]
    set wiring_faults [wiring_faults]
    write_views
    extract_for_timing $extraction_rules
    puts $summary "pins over their slew limit after sizing: [sta::max_slew_violation_count]"
    report_slack $summary "after sizing"
  }
}
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} > $reports_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} > $reports_dir/eco_hold_paths.rpt

# CHANGES
# The budget is 10% of the frozen design's standard cells, counting every cell added, removed or resized.
set added 0
set resized 0
set standard_cells 0
set still_banned 0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  incr standard_cells
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $banned_cells} { incr still_banned }
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne $master_name} {
    incr resized
  }
}
set removed [expr {[dict size $start_masters] + $added - $standard_cells}]
set changes [expr {$added + $removed + $resized}]
set share [expr {100.0 * $changes / [dict size $start_masters]}]
puts $summary "banned cells: $replaced replaced, $still_banned left"
puts $summary [format "standard cells: %d frozen, %d after the ECO" [dict size $start_masters] $standard_cells]
puts $summary [format "changes: %d added, %d removed, %d resized, %d in all, %.2f%% of the frozen standard cells (at most 10%%)" \
  $added $removed $resized $changes $share]
puts $summary "start cells moved: $moved, nets routed again: [llength $touched_nets]"
puts $summary "router markers $route_markers after the route, $markers in the final check, wiring faults $wiring_faults"
close $summary
report_design_area >> $reports_dir/eco_summary.rpt

if {$still_banned || $markers || $wiring_faults || $share > 10.0} {
  error [format "eco: %d banned cells left, %d router markers, %d wiring faults, %.2f%% of the cells changed" \
    $still_banned $markers $wiring_faults $share]
}
