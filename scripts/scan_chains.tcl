# CHAIN FILE
# Returns a list of chains, each a dict of index, clock, length and the flops from scan_in to scan_out. Any line
# that is neither a chain header nor a flop name, a count that differs from its header, or a chain that is missing
# or given twice is an error.
proc read_chains {path chain_count} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

  set chains {}
  set chain {}
  set seen {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^chain ([0-9]+) ([A-Za-z_][A-Za-z0-9_]*) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([0-9]+)$} \
        $line -> index clock in_bit out_bit length]} {
      if {$chain ne ""} { lappend chains $chain }
      if {$in_bit != $index || $out_bit != $index} {
        error "$path:$number: chain $index is not on scan_in\[$index\] and scan_out\[$index\]"
      }
      if {$clock ni {core_clk ring_clk}} { error "$path:$number: chain $index on unknown clock $clock" }
      if {$length < 1} { error "$path:$number: chain $index is empty" }
      set chain [dict create index $index clock $clock length $length flops {}]
    } elseif {[regexp {^[^ \t]+$} $line] && ![string match chain* $line]} {
      if {$chain eq ""} { error "$path:$number: flop before the first chain header" }
      if {[dict exists $seen $line]} { error "$path:$number: flop $line is on a chain twice" }
      dict set seen $line 1
      dict lappend chain flops $line
    } else {
      error "$path:$number: line not understood: '$line'"
    }
  }
  if {$chain ne ""} { lappend chains $chain }

  set found {}
  foreach chain $chains {
    set index [dict get $chain index]
    set count [llength [dict get $chain flops]]
    if {$count != [dict get $chain length]} {
      error "$path: chain $index lists $count flops, its header says [dict get $chain length]"
    }
    if {$index in $found} { error "$path: chain $index is given twice" }
    lappend found $index
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    if {$index ni $found} { error "$path: chain $index is missing" }
  }
  if {[llength $found] != $chain_count} { error "$path: [llength $found] chains, the block has $chain_count" }
  return [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $chains]
}

# TESTBENCH INCLUDE
# Every scan flop of the kit drives its next scan input from QN, and the buffers and inverter pairs that
# placement puts on those nets keep the polarity, so a chain of odd length delivers its input inverted.
proc write_include {chains path} {
  set lengths {}
  set inverts {}
  set on_ring {}
  foreach chain $chains {
    lappend lengths [dict get $chain length]
    lappend inverts [expr {[dict get $chain length] % 2}]
    lappend on_ring [expr {[dict get $chain clock] eq "ring_clk"}]
  }
  set file [open $path w]
  puts $file "localparam int CHAIN_COUNT = [llength $chains];"
  puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
  puts $file "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
  puts $file "localparam bit CHAIN_ON_RING \[CHAIN_COUNT\] = '{[join $on_ring {, }]};"
  close $file
}

# BROKEN CHAIN
# A copy of the netlist with one scan input changed, for the self-test of the shift simulation:
#   cut   the scan input of the middle flop of the chain is tied low
#   skip  the middle flop takes the scan input of the flop two places before it, so the chain loses two flops and
#         keeps its polarity
proc netlist_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} { return $plain }
  return "\\$plain"
}

proc scan_pin_line {lines name} {
  set instance [netlist_name $name]
  set start -1
  set number 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] >= 2 && [lindex $words 1] eq $instance} {
      set start $number
      break
    }
    incr number
  }
  if {$start < 0} { error "flop $instance is not in the netlist" }
  for {set number $start} {$number < $start + 12} {incr number} {
    if {[regexp {\.SI\(([^()]*)\)} [lindex $lines $number] -> net]} { return [list $number $net] }
  }
  error "flop $instance has no SI pin"
}

proc write_fault {chains chain_index netlist kind path} {
  set file [open $netlist r]
  set lines [split [read $file] "\n"]
  close $file

  set chain [lindex $chains $chain_index]
  set flops [dict get $chain flops]
  set middle [expr {[llength $flops] / 2}]
  lassign [scan_pin_line $lines [lindex $flops $middle]] target old_net
  switch -- $kind {
    cut { set new_net "1'b0" }
    skip { set new_net [lindex [scan_pin_line $lines [lindex $flops [expr {$middle - 2}]]] 1] }
    default { error "unknown fault $kind" }
  }
  set line [lindex $lines $target]
  lset lines $target [string map [list ".SI($old_net)" ".SI($new_net)"] $line]

  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "scan_chains: $kind: chain $chain_index flop $middle of [llength $flops] ([lindex $flops $middle]),\
    SI $old_net -> $new_net"
}

# BROKEN TIMING
# A copy of an SDF with one timing fault at the middle flop of a chain, for the self-test of the timed shift:
#   clock  AMOUNT ps more on the wire into its clock pin
#   wire   AMOUNT ps more on the wire into its scan input
#   hold   every hold limit of its scan input set to AMOUNT ps
proc sdf_name {name} {
  regsub -all {([^A-Za-z0-9_])} [string map {\\ {}} $name] {\\\1}
}

proc add_to_values {text amount} {
  set result ""
  set start 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+\.[0-9]+} $text] {
    lassign $range first last
    append result [string range $text $start [expr {$first - 1}]]
    append result [format %.4f [expr {[string range $text $first $last] + $amount}]]
    set start [expr {$last + 1}]
  }
  append result [string range $text $start end]
}

proc write_sdf_fault {chains chain_index sdf kind amount path} {
  set chain [lindex $chains $chain_index]
  set flops [dict get $chain flops]
  set middle [expr {[llength $flops] / 2}]
  set flop [sdf_name [lindex $flops $middle]]
  switch -- $kind {
    clock { set load "$flop/CLK" }
    wire { set load "$flop/SI" }
    hold { set load "" }
    default { error "unknown timing fault $kind" }
  }

  set in [open $sdf r]
  set out [open $path w]
  set changed 0
  set in_flop 0
  while {[gets $in line] >= 0} {
    if {$load ne ""} {
      if {[string first $load $line] >= 0 && [regexp {^(\s*\(INTERCONNECT \S+ (\S+))(.*)$} $line -> head pin values]
          && $pin eq $load} {
        set line "$head[add_to_values $values $amount]"
        incr changed
      }
    } elseif {[regexp {^\s*\(INSTANCE ?(.*)\)$} $line -> instance]} {
      set in_flop [expr {$instance eq $flop}]
    } elseif {$in_flop && [regexp {^(\s*\(HOLD .*\((pos|neg)edge SI\).*) \([-0-9.:]+\)\)$} $line -> head]} {
      set line "$head ([format %.4f $amount]::[format %.4f $amount]))"
      incr changed
    }
    puts $out $line
  }
  close $in
  close $out
  if {$changed == 0 && $load eq ""} { error "$sdf has no hold limit on the SI of $flop" }
  if {$changed == 0} { error "$sdf has no wire into $load" }
  puts "scan_chains: $kind: chain $chain_index flop $middle of [llength $flops] ([lindex $flops $middle]),\
    $amount ps on $changed [expr {$changed == 1 ? {line} : {lines}}]"
}

# COMMANDS
#   table CHAIN_FILE INCLUDE
#   fault CHAIN_FILE NETLIST cut|skip CHAIN OUT_NETLIST
#   sdf CHAIN_FILE SDF clock|wire|hold AMOUNT CHAIN OUT_SDF
set chain_count 8
set command [lindex $argv 0]
if {[catch {
  set chains [read_chains [lindex $argv 1] $chain_count]
  switch -- $command {
    table {
      write_include $chains [lindex $argv 2]
      foreach chain $chains {
        puts [format "scan_chains: chain %d on %s, %d flops" \
          [dict get $chain index] [dict get $chain clock] [dict get $chain length]]
      }
    }
    fault {
      lassign [lrange $argv 2 end] netlist kind chain_index path
      write_fault $chains $chain_index $netlist $kind $path
    }
    sdf {
      lassign [lrange $argv 2 end] sdf kind amount chain_index path
      write_sdf_fault $chains $chain_index $sdf $kind $amount $path
    }
    default { error "unknown command '$command'" }
  }
} message]} {
  puts "scan_chains: FAIL: $message"
  exit 1
}
