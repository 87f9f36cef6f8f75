source $::env(FLOW_SETTINGS)

# Each fault is written as its own bad input for check_floorplan, from the good layout, and undone after.
foreach lef $lef_files { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set out $::env(FLOW_FAULTS)
set faults {}

proc write_fault {name} {
  write_def $::out/$name.def
  lappend ::faults $name
}

# MACRO TURNED AWAY FROM ITS LOGIC
set macro [lindex [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }] 0]
set orientation [$macro getOrient]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient [expr {$orientation eq "MY" ? "R0" : "MY"}]
$macro setLocation [$box xMin] [$box yMin]
write_fault macro_orientation
$macro setOrient $orientation
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM

# CELL IN A HALO
set cell [lindex [lmap inst [$block getInsts] { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }] 0]
lassign [$cell getLocation] cell_x cell_y
$cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth]}] [$box yMin]
write_fault cell_in_halo
$cell setLocation $cell_x $cell_y

# BANK 0 EAST OF THE STRIDE TABLE
# The named cells of bank 0 move by 200 um, into the east half, and back.
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [bank_of [lindex [split [$inst getName] .] 0]] != 0} continue
  lappend moved [list $inst {*}[$inst getLocation]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
}
write_fault bank_cells
foreach entry $moved {
  lassign $entry inst x y
  $inst setLocation $x $y
}

# PORT ON THE WRONG EDGE AND LAYER
set pin [lindex [[$block findBTerm {dsp_valid[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] lx ly ux uy
odb::dbBox_destroy $shape
odb::dbBox_create $pin [[$block getTech] findLayer M3] $lx $ly $ux $uy
write_fault port_layer
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer $lx $ly $ux $uy

# CHAIN ENDING ON A SYNCHRONIZER
# The last flop of chain 0 trades its scan and output connections with the first stage of the core reset
# synchronizer, which then ends the chain.
proc sampled_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
    set inputs [lmap term [$driver getITerms] { if {[$term getIoType] ne "INPUT"} continue; set term }]
    if {![llength $inputs]} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set channel [open $::env(FLOW_CHAINS)]
set lines [split [read $channel] \n]
close $channel
set chain_end [$block findInst [lindex $lines [expr {[lindex [lindex $lines 0] 5]}]]]
set first_stage ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [sampled_port $inst] eq "core_rst_n"} { set first_stage $inst; break }
}
if {$first_stage eq ""} { error "no first stage of the core reset synchronizer found" }
proc trade {a b} {
  foreach pin {SI QN} {
    set net_a [[$a findITerm $pin] getNet]
    set net_b [[$b findITerm $pin] getNet]
    [$a findITerm $pin] disconnect
    [$b findITerm $pin] disconnect
    [$a findITerm $pin] connect $net_b
    [$b findITerm $pin] connect $net_a
  }
}
trade $chain_end $first_stage
write_fault chain_end
trade $chain_end $first_stage

# The last flop of the ring chain trades places with the first stage of the ring domain's core-reset synchronizer,
# whose D lies two gates behind the other domain.
set header [lsearch -regexp $lines {^chain 7 }]
set ring_end [$block findInst [lindex $lines [expr {$header + [lindex [lindex $lines $header] 5]}]]]
set deep_stage ""
foreach inst [$block getInsts] {
  if {[string match *u_core_reset_sync.first_stage* [$inst getName]]} { set deep_stage $inst }
}
if {$deep_stage eq "" || $ring_end eq "NULL"} { error "no ring chain end or ring-domain core-reset first stage found" }
trade $ring_end $deep_stage
write_fault ring_chain_end
trade $ring_end $deep_stage

# SIGNALS ABOVE M7
set channel [open $::env(FLOW_SETTINGS)]
set text [read $channel]
close $channel
set channel [open $out/signal_layers.tcl w]
puts -nonewline $channel [regsub {set signal_layers M([0-9])-M7} $text {set signal_layers M\1-M8}]
close $channel
lappend faults signal_layers

# UTILIZATION
# Every instance of the synthesized netlist counted twice.
set input [open $::env(FLOW_NETLIST)]
set output [open $out/utilization.v w]
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+\S+\s*\($} $line] && ![string match *module* $line]} { puts $output $line }
}
close $input
close $output
lappend faults utilization

set channel [open $out/faults.txt w]
puts $channel [join $faults \n]
close $channel
