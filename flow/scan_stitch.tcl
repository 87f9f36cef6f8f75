source [file join [file dirname [info script]] settings.tcl]

read_libraries
# The first placement, with the spare cells where the level has them
read_db $results_dir/$::env(FLOW_STITCH_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# CLOCK DOMAINS
# Each scan flop belongs to the clock whose network, through buffers, inverters and clock gates, reaches its CLK.
proc clock_sinks {port} {
  set sinks {}
  set queue [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[is_scan_flop $inst]} {
        if {[[$term getMTerm] getName] eq "CLK"} { lappend sinks $inst }
      } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $sinks
}
set domain [dict create]
foreach clock {core_clk ring_clk} {
  foreach inst [clock_sinks $clock] {
    if {[dict exists $domain $inst]} { error "scan flop [$inst getName] is on both clocks" }
    dict set domain $inst $clock
  }
}
set flops [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]
foreach inst $flops {
  if {![dict exists $domain $inst]} { error "scan flop [$inst getName] is on neither clock" }
  if {[string match SDFL* [[$inst getMaster] getName]]} { error "falling-edge flop [$inst getName] needs a lockup" }
}

# SYNCHRONIZER FIRST STAGES
# A first stage samples an asynchronous reset port or a flop of the other clock. Its D comes through a few gates
# (a synchronous reset, a test bypass), so the search runs through up to sync_search_depth gates, buffers and
# inverters not counted. Flops that sample held data of a qualified crossing are found too, which only keeps them
# off chain ends.
proc cone_sources {net depth} {
  set sources {}
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { lappend sources [list port [$term getName]] }
  }
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set driver [$term getInst]
    if {[is_scan_flop $driver] || [[$driver getMaster] isBlock]} {
      lappend sources [list inst $driver]
    } elseif {$depth > 0} {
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
set first_stages [dict create]
foreach inst $flops {
  # The synchronizer wrappers name their sampling register first_stage, whatever gates lie ahead of its D.
  if {[string match *first_stage* [$inst getName]]} {
    dict set first_stages $inst 1
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach source [cone_sources $net $sync_search_depth] {
    lassign $source kind object
    if {($kind eq "port" && $object in $asynchronous_ports) ||
        ($kind eq "inst" && [dict exists $domain $object] && [dict get $domain $object] ne [dict get $domain $inst])} {
      dict set first_stages $inst 1
      break
    }
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# CHAIN ORDER
# Core flops are cut into horizontal bands of equal count, one chain each. A chain runs west along the lower half
# of its band and back east along the upper half, so both of its ends lie near its ports on the east edge.
proc serpentine {insts} {
  set placed [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[center $inst] }]]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -increasing -index 1 [lrange $placed $half end]]
  lmap item [concat $lower $upper] { lindex $item 0 }
}
set core_flops [lsort -integer -index 1 [lmap inst $flops {
  if {[dict get $domain $inst] ne "core_clk"} continue
  list $inst [lindex [center $inst] 1]
}]]
set chains {}
set size [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lmap item [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $item 0 }]
  lappend chains [serpentine $band]
}
lappend chains [serpentine [lmap inst $flops { if {[dict get $domain $inst] ne "ring_clk"} continue; set inst }]]

# No chain may end on a first stage, whose output would then be captured at the scan port.
set ordered {}
foreach chain $chains {
  if {![llength $chain]} { error "a scan chain has no flops" }
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [dict exists $first_stages [lindex $chain $last]]} {incr last -1} {}
  if {$last < 0} { error "a scan chain holds only synchronizer first stages" }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend ordered $chain
}

# STITCH
set buffer_master [$db findMaster $buffer_cell]
set chain_file [open $results_dir/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set insts [lindex $ordered $chain]
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  # Synthesis ties the scan outputs low, through buffers: that driver goes and the last flop drives the port.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach term [$port_net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set driver [$term getInst]
    set inputs [lmap input [$driver getITerms] { if {[$input getIoType] ne "INPUT"} continue; $input getNet }]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      if {$net eq "NULL"} continue
      set loads [lmap load [$net getITerms] { if {[$load getIoType] ne "INPUT"} continue; set load }]
      if {[llength $loads]} continue
      foreach tie [$net getITerms] { odb::dbInst_destroy [$tie getInst] }
      odb::dbNet_destroy $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [center [lindex $insts end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $chain_file "chain $chain [dict get $domain [lindex $insts 0]] scan_in\[$chain\] scan_out\[$chain\] [llength $insts]"
  foreach inst $insts { puts $chain_file [$inst getName] }
  puts "scan_stitch: chain $chain on [dict get $domain [lindex $insts 0]], [llength $insts] flops"
}
close $chain_file

# SCAN ENABLE TREE
# The enable gets its own tree: loads are split by location into groups of at most scan_buffer_fanout, each
# group gets a buffer at its centre, and the buffers are grouped the same way up to the port.
proc split_by_location {terms} {
  if {[llength $terms] <= $::scan_buffer_fanout} { return [list $terms] }
  set placed [lmap term $terms { list $term {*}[center [$term getInst]] }]
  set xs [lmap item $placed { lindex $item 1 }]
  set ys [lmap item $placed { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis $placed] { lindex $item 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] [split_by_location [lrange $sorted $half end]]
}
set enable_net [[$block findBTerm scan_en] getNet]
set loads [lmap term [$enable_net getITerms] { if {[$term getIoType] ne "INPUT"} continue; set term }]
set level 0
set tree_insts {}
while {[llength $loads] > $scan_buffer_fanout} {
  set inputs {}
  set index 0
  foreach group [split_by_location $loads] {
    set name scan_enable_buffer_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set xs [lmap term $group { lindex [center [$term getInst]] 0 }]
    set ys [lmap term $group { lindex [center [$term getInst]] 1 }]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend inputs [$buffer findITerm A]
    lappend tree_insts $name
    incr index
  }
  set loads $inputs
  incr level
}
puts "scan_stitch: scan enable tree of [llength $tree_insts] buffers in $level levels"
global_connect
set_dont_touch [get_cells $tree_insts]

write_db $results_dir/5_stitch.odb
