lassign $argv in_path out_path
if {$out_path eq ""} {
  puts stderr "usage: tclsh scripts/sdf_absorb.tcl IN.sdf OUT.sdf"
  exit 2
}

# Output rise comes from input rise through a positive-unate gate, from input fall through a negative-unate one.
proc input_edge {cell_type output_edge} {
  if {[regexp {^(INV|NAND|NOR|AOI|OAI|MAJI|XNOR|XOR)} $cell_type]} {
    if {[regexp {^X} $cell_type]} { return "" }
    return [expr {1 - $output_edge}]
  }
  if {[regexp {^[AO][0-9]+[AO0-9]*Ixp} $cell_type]} { return [expr {1 - $output_edge}] }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA|MAJ)} $cell_type]} { return $output_edge }
  return ""
}

# Values of one delay: a triple (min:typ:max) or one value for all three.
proc triple {text} {
  set parts [split $text ":"]
  if {[llength $parts] == 1} { return [list $text $text $text] }
  return $parts
}

proc join_triple {values} {
  lassign $values low typical high
  if {$low eq $typical && $typical eq $high} { return $low }
  return [join $values ":"]
}

set iopath_pattern {^(\s*)\(IOPATH (\S+) (\S+) \(([-0-9.:]*)\) \(([-0-9.:]*)\)(.*)$}
set wire_pattern {^(\s*)\(INTERCONNECT (\S+) (\S+) \(([-0-9.:]*)\) \(([-0-9.:]*)\)(.*)$}

# FIRST PASS: NEGATIVE ARCS
# A gate driven through a long wire can switch before its input crosses half the supply, so its table delay is
# negative, and the simulator would set it to zero and delay every path through the gate. Where the wire into that
# input is long enough, the negative part moves from the gate onto the wire for that input edge, and every arc of
# that input and output edge takes it, so each path keeps its delay. A delay that no wire can take stays negative.
# need(instance/pin,input edge) holds the delay to move, for min, typ and max.
array set need {}
set cell_type ""
set instance ""
set negative_arcs 0
set file [open $in_path r]
while {[gets $file line] >= 0} {
  if {[string first "(CELLTYPE" $line] >= 0} {
    regexp {\(CELLTYPE "([^"]+)"} $line -> cell_type
    continue
  }
  if {[string first "(INSTANCE" $line] >= 0} {
    regexp {\(INSTANCE ?([^)]*)\)} $line -> instance
    continue
  }
  if {[string first "(IOPATH" $line] < 0 || [string first "(-" $line] < 0} { continue }
  if {![regexp $iopath_pattern $line -> indent from to rise fall]} { continue }
  foreach output_edge {0 1} text [list $rise $fall] {
    set values [triple $text]
    if {[string first "-" $text] < 0} { continue }
    incr negative_arcs
    set edge [input_edge $cell_type $output_edge]
    if {$edge eq ""} { continue }
    set key "$instance/$from,$edge"
    if {![info exists need($key)]} { set need($key) {0 0 0} }
    set moved {}
    foreach value $values old $need($key) {
      if {$value ne "" && $value < 0 && -$value > $old} { lappend moved [expr {-$value}] } else { lappend moved $old }
    }
    set need($key) $moved
  }
}
close $file

# SECOND PASS: REWRITE
# A wire takes the delay only where each of its values can; taken(instance/pin,edge) then shifts the arcs.
array set taken {}
array set needed_pin {}
array set taken_instance {}
foreach key [array names need] { set needed_pin([lindex [split $key ","] 0]) 1 }
set wires_taken 0
set arcs_shifted 0
set cell_type ""
set instance ""
set file [open $in_path r]
set out [open $out_path w]
while {[gets $file line] >= 0} {
  if {[string first "(CELLTYPE" $line] >= 0} {
    regexp {\(CELLTYPE "([^"]+)"} $line -> cell_type
    puts $out $line
    continue
  }
  if {[string first "(INSTANCE" $line] >= 0} {
    regexp {\(INSTANCE ?([^)]*)\)} $line -> instance
    puts $out $line
    continue
  }
  if {[string first "(INTERCONNECT" $line] >= 0 && [info exists needed_pin([lindex [split [string trim $line] " "] 2])]
      && [regexp $wire_pattern $line -> indent from to rise fall rest]} {
    set edges [list $rise $fall]
    set changed 0
    foreach edge {0 1} {
      set key "$to,$edge"
      if {![info exists need($key)]} { continue }
      set values [triple [lindex $edges $edge]]
      set fits 1
      set shorter {}
      foreach value $values amount $need($key) {
        if {$value eq ""} { lappend shorter ""; continue }
        set left [expr {$value - $amount}]
        if {$left < 0} { set fits 0 }
        lappend shorter [format %.3f $left]
      }
      if {!$fits} { continue }
      set taken($key) $need($key)
      set taken_instance([file dirname $to]) 1
      lset edges $edge [join_triple $shorter]
      set changed 1
      incr wires_taken
    }
    if {$changed} {
      set line "${indent}(INTERCONNECT $from $to ([lindex $edges 0]) ([lindex $edges 1])$rest"
    }
    puts $out $line
    continue
  }
  if {[info exists taken_instance($instance)] && [string first "(IOPATH" $line] >= 0 && [regexp $iopath_pattern $line -> indent from to rise fall rest]} {
    set delays [list $rise $fall]
    set changed 0
    foreach output_edge {0 1} {
      set edge [input_edge $cell_type $output_edge]
      if {$edge eq "" || ![info exists taken($instance/$from,$edge)]} { continue }
      set longer {}
      foreach value [triple [lindex $delays $output_edge]] amount $taken($instance/$from,$edge) {
        if {$value eq ""} { lappend longer ""; continue }
        lappend longer [format %.3f [expr {$value + $amount}]]
      }
      lset delays $output_edge [join_triple $longer]
      set changed 1
    }
    if {$changed} {
      incr arcs_shifted
      set line "${indent}(IOPATH $from $to ([lindex $delays 0]) ([lindex $delays 1])$rest"
    }
    puts $out $line
    continue
  }
  puts $out $line
}
close $file
close $out

puts "sdf_absorb: $negative_arcs negative cell delays, [array size need] input edges,\
  $wires_taken taken by their wire, $arcs_shifted arcs shifted"
