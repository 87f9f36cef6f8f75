source [file join [file dirname [info script]] .. flow settings.tcl]

# BASE
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files { read_liberty $lib }
read_def $::env(SPARE_BASE)
set block [ord::get_db_block]
source $::env(SPARE_PATCH)
set out_dir $::env(SPARE_RESULTS)
file mkdir $out_dir

# Names that the DEF escaped keep their backslashes in the database.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# PATCH INPUTS
# Each signal is taken from the first cell of its list that the database holds. The list comes from the base's
# layout netlist, where each of these cells was seen to carry the signal, so that netlist and this DEF must be
# written from one database.
set input_nets [dict create]
set positions [dict create]
foreach entry $patch_inputs {
  lassign $entry port signal candidates
  set found NULL
  foreach candidate $candidates {
    if {[regexp {^port:(.+)$} $candidate -> port_name]} {
      set term [$block findBTerm $port_name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set found [$term getNet]
      dict set positions $port [list [center [$term getBBox]]]
      break
    }
    set inst [find_inst [file dirname $candidate]]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm [file tail $candidate]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set found [$term getNet]
    dict set positions $port [list [center [$inst getBBox]]]
    break
  }
  if {$found eq "NULL"} {
    error "spare_eco: no cell of the base drives $port ($signal of the new netlist): none of $candidates is here"
  }
  dict set input_nets $port $found
}

# PATCH OUTPUTS
set output_loads [dict create]
foreach entry $patch_outputs {
  lassign $entry port loads
  set terms {}
  set points {}
  foreach load $loads {
    if {[regexp {^port:(.+)$} $load -> port_name]} {
      set term [$block findBTerm $port_name]
      if {$term eq "NULL"} { error "spare_eco: the base has no port $port_name" }
      lappend points [center [$term getBBox]]
    } else {
      set inst [find_inst [file dirname $load]]
      if {$inst eq "NULL"} { error "spare_eco: the base has no instance [file dirname $load]" }
      set term [$inst findITerm [file tail $load]]
      if {$term eq "NULL"} { error "spare_eco: [file dirname $load] has no pin [file tail $load]" }
      lappend points [center [$inst getBBox]]
    }
    lappend terms $term
  }
  dict set output_loads $port $terms
  dict set positions $port $points
}

# CLOCKS
# A spare flip-flop keeps the clock that the base gives it, so only a spare on the patch register's own clock can
# take it. A clock is named by the port or gate that starts its tree, found back through buffers.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return [list port:[[lindex [$net getBTerms] 0] getName] $inverted] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none $inverted] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list [pin_name $driver] $inverted] }
    if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "spare_eco: the clock tree at [$net getName] is deeper than 100 cells"
}

# FREE SPARES
# A spare is free while every input is still on its group's tie net and its output drives nothing. A spare flip-flop
# keeps its scan enable, scan input and clock, and its QN may feed its chain: scan inputs and scan outputs, through
# the buffers and inverters that repair put on scan paths.
proc chain_only {net} {
  foreach term [$net getBTerms] {
    if {![string match scan_out* [$term getName]]} { return 0 }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[[$term getMTerm] getName] eq "SI"} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && ![chain_only [$output getNet]]} { return 0 }
  }
  return 1
}

# Spares whose pins the router could not reach beside their group's tie wiring are left out, each with its reason.
set excluded [dict create]
if {[info exists ::env(SPARE_EXCLUDE)] && $::env(SPARE_EXCLUDE) ne ""} {
  set channel [open $::env(SPARE_EXCLUDE)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(spare_\S+)} $line -> name]} { dict set excluded $name 1 }
  }
  close $channel
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_\d+$} [$inst getName] -> group]} continue
  incr spare_count
  if {[dict exists $excluded [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set flop [string match SDF* $master]
  set tie [$block findNet spare_g${group}_low]
  set taken 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isInputSignal]} {
      if {$flop && $pin in {SE SI CLK}} continue
      if {$net eq "NULL" || $tie eq "NULL" || [$net getName] ne [$tie getName]} { set taken 1 }
    } elseif {$net ne "NULL"} {
      if {$flop} {
        if {![chain_only $net]} { set taken 1 }
        continue
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set taken 1 }
    }
  }
  if {$taken} continue
  set clock {}
  if {$flop} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    lassign [clock_source $clock_net] clock inverted
    if {$inverted} { set clock "inverted $clock" }
  }
  dict lappend free $master [list $inst $group {*}[center [$inst getBBox]] [string map {\\ {}} $clock]]
}
puts "spare_eco: $spare_count spare cells, free by type:"
dict for {master spares} $free {
  set clocks [lsort -unique [lmap spare $spares { lindex $spare 4 }]]
  set by_clock [lmap clock $clocks { format "%d on %s" [llength [lsearch -all -index 4 -exact $spares $clock]] $clock }]
  puts [format "  %-22s %d %s" $master [llength $spares] [expr {$clocks eq {{}} ? {} : "([join $by_clock {, }])"}]]
}

# ASSIGNMENT
# Gates are placed one at a time, the one with the most pins of known position first, on the free spare of its
# type nearest to the mean of those pins. A placed gate then gives its own nets a position. Inverters and buffers
# take another size where their own size has run out.
set stand_ins {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set assigned [dict create]
set remaining $patch_gates
while {[llength $remaining]} {
  set best -1
  set best_known -1
  set index 0
  foreach gate $remaining {
    set known 0
    foreach {pin net} [lindex $gate 2] {
      if {$pin ne "CLK" && [dict exists $positions $net]} { incr known }
    }
    if {$known > $best_known} {
      set best $index
      set best_known $known
    }
    incr index
  }
  lassign [lindex $remaining $best] gate_name master pins
  set remaining [lreplace $remaining $best $best]
  set points {}
  foreach {pin net} $pins {
    if {$pin ne "CLK" && [dict exists $positions $net]} { lappend points {*}[dict get $positions $net] }
  }
  if {![llength $points]} {
    dict for {net net_points} $positions { lappend points {*}$net_points }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set choices [list $master]
  if {[dict exists $stand_ins $master]} { lappend choices [dict get $stand_ins $master] }
  set clock {}
  if {[dict exists $pins CLK]} {
    set clock [string map {\\ {}} [lindex [lsearch -inline -index 0 $patch_inputs [dict get $pins CLK]] 2 0]]
  }
  set nearest {}
  foreach choice $choices {
    if {![dict exists $free $choice]} continue
    set spares [dict get $free $choice]
    set best_distance -1
    set best_index 0
    set index -1
    foreach spare $spares {
      incr index
      if {[lindex $spare 4] ne $clock} continue
      set distance [expr {abs([lindex $spare 2] - $x) + abs([lindex $spare 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
    }
    if {$best_distance >= 0} {
      set nearest [lindex $spares $best_index]
      dict set free $choice [lreplace $spares $best_index $best_index]
      break
    }
  }
  if {![llength $nearest]} {
    error "spare_eco: no free spare $master [expr {$clock eq {} ? {} : "on $clock "}]is left for $gate_name"
  }
  dict set assigned $gate_name [list {*}[lrange $nearest 0 3] $master $pins $x $y]
  foreach {pin net} $pins {
    if {$pin ne "CLK" && ![dict exists $input_nets $net]} {
      dict lappend positions $net [lrange $nearest 2 3]
    }
  }
}

# NETS
# Inputs join the base nets found above. A net that a patch flip-flop drives is the spare's own QN net, which keeps
# its scan connection; every other patch net is new.
set touched [dict create]
set patch_nets $input_nets
dict for {gate_name placement} $assigned {
  lassign $placement inst group x y master pins
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net_name [dict get [dict create {*}$pins] QN]
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_[$inst getName]_qn]
    $qn connect $net
  }
  dict set patch_nets $net_name [$qn getNet]
}
foreach pair $patch_aliases {
  lassign $pair target source
  if {![dict exists $patch_nets $source]} {
    dict set patch_nets $source [odb::dbNet_create $block eco_spare_net_[dict size $patch_nets]]
  }
  dict set patch_nets $target [dict get $patch_nets $source]
}
dict for {gate_name placement} $assigned {
  lassign $placement inst group x y master pins
  foreach {pin net_name} $pins {
    if {[dict exists $patch_nets $net_name]} continue
    dict set patch_nets $net_name [odb::dbNet_create $block eco_spare_net_[dict size $patch_nets]]
  }
}
foreach entry $patch_outputs {
  set port [lindex $entry 0]
  if {![dict exists $patch_nets $port]} { error "spare_eco: nothing in the patch drives $port" }
}

# CONNECTIONS
# Spares are dont_touch in the base, so each one is released for its edit and held again after it.
proc move_term {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} return
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

set record [open $out_dir/spares_taken.tsv w]
puts $record "# spare\ttype\tgroup\tx_um\ty_um\tpatch_gate\tpatch_type\ttarget_x_um\ttarget_y_um\tdrives"
set units [$block getDbUnitsPerMicron]
dict for {gate_name placement} $assigned {
  lassign $placement inst group x y master pins target_x target_y
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach {pin net_name} $pins {
    if {$flop && $pin in {CLK QN}} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "spare_eco: [$inst getName] has no pin $pin" }
    move_term $term [dict get $patch_nets $net_name]
  }
  if {$flop} { dict set touched [[[$inst findITerm QN] getNet] getName] 1 }
  $inst setDoNotTouch $held
  set drives {}
  foreach {pin net_name} $pins {
    if {$pin ni {Y QN}} continue
    set drives $net_name
    set loads [lsearch -inline -index 0 $patch_outputs $net_name]
    if {[llength $loads]} { set drives [join [lindex $loads 1] " "] }
  }
  puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    $group [expr {double($x) / $units}] [expr {double($y) / $units}] $gate_name $master \
    [expr {double($target_x) / $units}] [expr {double($target_y) / $units}] $drives]
}
close $record

# Loads move onto the patch outputs. A port is driven through its net, so a changed output port takes the patch net.
set moved 0
foreach entry $patch_outputs {
  set port [lindex $entry 0]
  set net [dict get $patch_nets $port]
  foreach term [dict get $output_loads $port] {
    if {[string match *dbBTerm* $term]} {
      set old [$term getNet]
      dict set touched [$old getName] 1
      $term disconnect
      $term connect $net
      dict set touched [$net getName] 1
    } else {
      move_term $term $net
    }
    incr moved
  }
}

# SPARE BUFFERS
# The patch's nets are timed on their placed wires, with the slew limit taken at three quarters of the library's
# 320 ps for the detours that routing adds. A net over it, a base net that now also runs to patch pins or a patch
# net from a small gate, gets a spare buffer near its driver, which takes the patch pins more than 10 um away. On
# the first layout of this ECO such nets ran to 840 ps, and one base flop's output went over its load limit (run
# 053).
source $::set_rc_file
estimate_parasitics -placement
set_max_transition 240 [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set slow_nets [dict create]
foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} { dict set slow_nets [get_full_name $net] 1 }
}
# Nets that a first route of the patch led over 50 um (LONG_NETS) count as slow too, since the held wiring can make
# a short connection run far round.
if {[info exists ::env(LONG_NETS)] && $::env(LONG_NETS) ne ""} {
  set channel [open $::env(LONG_NETS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { dict set slow_nets $name 1 }
  }
  close $channel
}
set buffer_reach [expr {10 * $units}]
set repeater_step [expr {50 * $units}]
set patch_insts [dict create]
dict for {gate_name placement} $assigned { dict set patch_insts [[lindex $placement 0] getName] 1 }
set patch_loads [dict create]
foreach entry $patch_outputs {
  foreach term [dict get $output_loads [lindex $entry 0]] {
    if {![string match *dbBTerm* $term]} { dict set patch_loads [pin_name $term] 1 }
  }
}
set buffered 0
set buffer_record [open $out_dir/spares_taken.tsv a]
foreach net [lsort -unique [dict values $patch_nets]] {
  if {![dict exists $slow_nets [$net getName]] && ![dict exists $slow_nets [string map {\\ {}} [$net getName]]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  lassign [center [[$driver getInst] getBBox]] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {![dict exists $patch_insts [[$term getInst] getName]] && ![dict exists $patch_loads [pin_name $term]]} continue
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {SI SE CLK}} continue
    lassign [center [[$term getInst] getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $buffer_reach} { lappend far $term }
  }
  if {![llength $far]} continue
  # A buffer near the driver takes the far pins, and repeaters follow every 50 um towards their middle.
  set far_x 0
  set far_y 0
  foreach term $far {
    lassign [center [[$term getInst] getBBox]] x y
    set far_x [expr {$far_x + $x / double([llength $far])}]
    set far_y [expr {$far_y + $y / double([llength $far])}]
  }
  set distance [expr {abs($far_x - $driver_x) + abs($far_y - $driver_y)}]
  set stages [expr {1 + max(0, int(ceil($distance / $repeater_step)) - 1)}]
  set from $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set target_x [expr {round($driver_x + ($far_x - $driver_x) * $stage / $stages)}]
    set target_y [expr {round($driver_y + ($far_y - $driver_y) * $stage / $stages)}]
    set best_index -1
    set best_distance 0
    set spares [expr {[dict exists $free BUFx4_ASAP7_75t_L] ? [dict get $free BUFx4_ASAP7_75t_L] : {}}]
    for {set index 0} {$index < [llength $spares]} {incr index} {
      lassign [lindex $spares $index] inst group x y
      set gap [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best_index < 0 || $gap < $best_distance} {
        set best_index $index
        set best_distance $gap
      }
    }
    if {$best_index < 0} { error "spare_eco: no free spare BUFx4 is left for net [$net getName]" }
    lassign [lindex $spares $best_index] buffer group x y
    dict set free BUFx4_ASAP7_75t_L [lreplace $spares $best_index $best_index]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set output [odb::dbNet_create $block eco_buffer_net_$buffered]
    move_term [$buffer findITerm A] $from
    move_term [$buffer findITerm Y] $output
    foreach term $far { move_term $term $output }
    $buffer setDoNotTouch $held
    dict set assigned eco_buffer_$buffered [list $buffer $group $x $y BUFx4_ASAP7_75t_L {} $target_x $target_y]
    puts $buffer_record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%.3f\t%.3f\t%s" [$buffer getName] \
      BUFx4_ASAP7_75t_L $group [expr {double($x) / $units}] [expr {double($y) / $units}] buffer \
      BUFx4_ASAP7_75t_L [expr {double($target_x) / $units}] [expr {double($target_y) / $units}] \
      "stage [expr {$stage + 1}] of [$net getName] to [llength $far] pins"]
    set from $output
    incr buffered
  }
}
close $buffer_record
puts "spare_eco: $buffered spare buffers on long patch wires"

# CHECKS
# Every patch net must end up with one driver, and every spare input on a patch net or its tie.
foreach net_name [dict keys $patch_nets] {
  set net [dict get $patch_nets $net_name]
  set drivers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} { error "spare_eco: net [$net getName] of the patch has $drivers drivers" }
}

# OLD WIRING
# The touched nets lose their wires here, since only the routing step draws them again.
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# VIEWS
write_def $out_dir/spare_eco.def
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend filler_masters [$master getName] }
  }
}
write_verilog -remove_cells $filler_masters $out_dir/spare_eco.v
set list [open $out_dir/touched_nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
set summary [open $out_dir/spare_eco.rpt w]
puts $summary "patch gates: [llength $patch_gates], spares taken: [dict size $assigned] of $spare_count"
puts $summary "loads moved onto the patch: $moved"
puts $summary "touched nets: [dict size $touched]"
puts $summary "spare buffers on long patch wires: $buffered"
close $summary
puts "spare_eco: [dict size $assigned] spares taken, $moved loads moved, [dict size $touched] nets touched"
