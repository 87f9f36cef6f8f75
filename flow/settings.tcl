# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_32x46.lef]
set slow_lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_lib_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_lib_files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set buffer_cell BUFx4_ASAP7_75t_R

# KIT
# Release 1.0 is built on the kit as it stood before its update. A build on the updated kit (FLOW_KIT names the
# folder of its views) leaves out the banned cells and takes the updated layer RC and extraction rules.
set set_rc_file $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set banned_cells {}
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  set set_rc_file $::env(FLOW_KIT)/setRC.tcl
  set extraction_rules $::env(FLOW_KIT)/rcx_patterns.rules
  set channel [open $::env(FLOW_KIT)/dont_use.txt]
  set banned_cells [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $banned_cells]} { error "settings.tcl: $::env(FLOW_KIT)/dont_use.txt names no banned cell" }
}

# Repairs use what synthesis may use (the make variable DONT_USE_CELLS), and add no clock gate.
if {![info exists ::env(DONT_USE_CELLS)]} { error "settings.tcl: DONT_USE_CELLS is not set" }
set dont_use_cells [concat $::env(DONT_USE_CELLS) ICG* $banned_cells]

# Signals and clocks stay on M7 and below, since M8 and M9 carry the supply mesh. M1 holds the cells' pins and
# rails, so routing starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# FLOORPLAN
# The outline is fixed at RTL freeze: a 4:1 die sized for 50% starting utilization of the frozen netlist.
set die_width 323.622 ;# 5,953 sites and the margins
set die_height 81.0 ;# 292 rows and the margins
set core_margin 1.08 ;# die edge to core, four rows
set macro_halo 1.0 ;# rows kept clear around every macro
set stride_channel 16.0 ;# channel between the two macros of a replica, wide enough for tapped rows
set orientation_reach 20.0 ;# cells this near a macro decide which way its pins face

# A bank is named by the number after "bank" in the hierarchy of its payload macros.
set bank_regexp {bank[^0-9a-zA-Z]*([0-9]+)}
set stride_macro fakeregfile_128x64
set payload_macro fakeregfile_32x46

# POWER GRID
set rail_width 0.018
set mesh_m8_width 1.6
set mesh_m9_width 1.6
set mesh_pitch 5.4 ;# M8 and M9 straps of one net
set macro_strap_pitch 1.2 ;# M5 straps of one net over a macro
set tap_distance 25

# SCAN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set core_chains 7 ;# chains 0 to 6 on core_clk, chain 7 on ring_clk
set scan_buffer_fanout 32
set asynchronous_ports {core_rst_n ring_rst_n}
set sync_search_depth 1

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

# CLOCK TREE AND ROUTING
# Released levels keep one clock gate for each gate of the netlist, and repair setup ahead of hold on global routes.
set split_clock_gates 0
set hold_before_setup 0

# LEVEL
# A level whose flow differs from the released ones names a file of its own settings (FLOW_LEVEL_SETTINGS).
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
  source $::env(FLOW_LEVEL_SETTINGS)
}

# TOOL HOOKS
# The layout tool's own commands and options stand behind the procedures of the hooks file that its make include
# names.
source $::env(FLOW_HOOKS)

# INPUTS AND OUTPUTS
set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count 4

proc bank_of {name} {
  if {[regexp $::bank_regexp $name -> bank]} { return $bank }
  return -1
}

# {bank {west east}} in microns: a bank's column is centred on its two payload macros, and neighbouring columns
# meet halfway between their facing macros. Bank 0's column reaches the core's west edge and bank 3's its east edge.
proc bank_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set edges {{} {} {} {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::payload_macro} continue
    set bank [bank_of [$inst getName]]
    if {$bank < 0 || $bank > 3} { error "payload macro [$inst getName] names no bank" }
    set box [$inst getBBox]
    lset edges $bank [lsort -real [concat [lindex $edges $bank] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  }
  foreach pair $edges {
    if {[llength $pair] != 4} { error "expected 2 $::payload_macro macros in each bank" }
  }
  set west_boundary [expr {([lindex $edges 0 end] + [lindex $edges 1 0]) / 2}]
  set east_boundary [expr {([lindex $edges 2 end] + [lindex $edges 3 0]) / 2}]
  set middle_1 [expr {([lindex $edges 1 0] + [lindex $edges 1 end]) / 2}]
  set middle_2 [expr {([lindex $edges 2 0] + [lindex $edges 2 end]) / 2}]
  dict create \
    0 [list [expr {[$core xMin] / double($dbu)}] $west_boundary] \
    1 [list $west_boundary [expr {2 * $middle_1 - $west_boundary}]] \
    2 [list [expr {2 * $middle_2 - $east_boundary}] $east_boundary] \
    3 [list $east_boundary [expr {[$core xMax] / double($dbu)}]]
}

# {bank prefix}: the hierarchy that holds a bank's two payload macros, which its registers' names begin with.
proc bank_prefixes {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::payload_macro} continue
    dict lappend names [bank_of [$inst getName]] [$inst getName]
  }
  set prefixes {}
  foreach bank {0 1 2 3} {
    lassign [lsort [dict get $names $bank]] first second
    set common $first
    while {[string first $common $second] != 0} { set common [string range $common 0 end-1] }
    dict set prefixes $bank [string range $common 0 [expr {max([string last . $common], [string last / $common])}]]
  }
  return $prefixes
}

proc read_libraries {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::slow_lib_files { read_liberty $lib }
}

# Reads the SDC and fails on a constraint that matches nothing, since the timer only warns there.
# The SDC's flow mode leaves scan_en and test_mode free, so that functional and shift paths are repaired together.
proc read_constraints {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_unchecked_COMMAND {*}$args]
      if {![llength $found] && [lsearch -regexp $args {^-(quiet|of_objects|filter)$}] < 0} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_unchecked_$command ::$command
  }
  if {$failed} { error "constraints: $message" }
  source $::set_rc_file
  set_dont_use $::dont_use_cells
}

# Fails on a supply pin that is on no net, or on a net of the other kind.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 5} { puts "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not on their supply nets" }
}

# Fails on any gap that check_setup reports: unconstrained endpoints, unclocked registers, loops and the rest.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { error "check_setup reports gaps in the constraints (see $report)" }
}

# {instance name kind}: registers that an input port reaches through logic (in), or that reach an output port
# through logic (out). Sign-off holds their clock arrival near the mean, since the port budgets count from it. Clock,
# reset, scan and test ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach term [$block getBTerms] {
      if {[$term getIoType] ne $direction || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} continue
      if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_|test_mode)} [$term getName]]} continue
      lappend queue [$term getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach term [$net getITerms] {
        if {$direction eq "INPUT" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {$direction eq "OUTPUT" || [[$term getMTerm] getName] eq "D"} {
            dict set found [$inst getName] [expr {$direction eq "INPUT" ? "in" : "out"}]
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} continue
          if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend queue [$next getNet] }
        }
      }
    }
  }
  return $found
}
