lassign $argv out_dir queue_depth sdc_file
set rtl_files [lrange $argv 3 end]
if {$rtl_files eq "" || !($queue_depth eq "default" || [string is integer -strict $queue_depth])} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR QUEUE_DEPTH|default SDC RTL_FILES.."
}
foreach name {FLOW_HOME DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Flip-flops and clock gates come from RVT alone, so that the scan swap finds a twin of the same Vt.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
read_liberty {*}$libraries

# A build on the updated kit (FLOW_KIT names the folder of its views) leaves out the banned cells and estimates
# wires with the updated layer RC.
set set_rc_file $platform/setRC.tcl
set banned_cells {}
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  set set_rc_file $::env(FLOW_KIT)/setRC.tcl
  set channel [open $::env(FLOW_KIT)/dont_use.txt]
  set banned_cells [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $banned_cells]} { error "synth.tcl: $::env(FLOW_KIT)/dont_use.txt names no banned cell" }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned_cells]

set library_list [open $out_dir/libraries.txt w]
puts $library_list [join $libraries "\n"]
close $library_list

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $set_rc_file

# HIERARCHY
# A count of cells by unit keeps every module as a level of its own (make synth-units); the netlist of the flow is
# flat.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

# DESIGN
if {$queue_depth eq "default"} {
  read_rtl -top lis $rtl_files
} else {
  read_rtl -top lis -parameter QUEUE_DEPTH=$queue_depth $rtl_files
}

# Registers keep their names and polarity, so that sign-off's register checks and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Four-state simulation of the netlist after reset must know what the RTL knows. A reset gate goes only where the
# cells would else keep an unknown value, and a choice whose arms agree keeps that value where the cells need it.
set_reset_gates -where_needed
set_design_rules -needed_arms

# SLVT counts as much larger than its twins, so that it goes only where a path needs it.
set_layout_estimate -figures {leak_price 0.3}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that an enable holds open would else be removed as buffers of the clock.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {$clock_gates ne ""} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
# High effort also builds at medium effort and keeps the better; on this design it gave about 7% fewer cells.
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/lis.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt

# CELL COUNT
set counts [dict create standard 0 macro 0 RVT 0 LVT 0 SLVT 0 registers 0 clock_gates 0 nine_input 0 nine_input_inverting 0 slvt_adders 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeregfile_* $master]} {
    dict incr counts macro
    continue
  }
  dict incr counts standard
  set area [expr {$area + [get_property $cell area]}]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    default { dict incr counts RVT }
  }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    dict incr counts registers
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(AO|AOI|OA|OAI)333} $master]} {
    dict incr counts nine_input
  }
  if {[regexp {^(AOI|OAI)333} $master]} {
    dict incr counts nine_input_inverting
  }
  if {[regexp {^(FA|HA|MAJ|MAJI)[x0-9p]+_ASAP7_75t_SL$} $master]} {
    dict incr counts slvt_adders
  }
}
set standard [dict get $counts standard]
set eco_changes [expr {3 * [dict get $counts nine_input] + [dict get $counts nine_input_inverting] + \
  [dict get $counts slvt_adders]}]
set report [open $out_dir/cells.txt w]
puts $report "queue_depth $queue_depth"
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report "standard_area_um2 [format %.1f $area]"
puts $report "slvt_share_pct [format %.2f [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]"
puts $report "eco_changes $eco_changes"
puts $report "eco_changes_pct [format %.2f [expr {100.0 * $eco_changes / max(1, $standard)}]]"
puts $report "ideal_clock_slack_ps [format %.1f [worst_slack]]"

# The estimate's slack counts wires, the clock tree and the buffers that layout adds to wide nets; the ideal-clock
# slack leaves those buffers out.
set estimate [open $out_dir/estimate.txt r]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
if {$slacks eq ""} {
  error "synth.tcl: no path slack in $out_dir/estimate.txt"
}
set estimate_slack 1e30
foreach {match value} $slacks {
  set estimate_slack [expr {min($estimate_slack, $value)}]
}
puts $report "estimate_slack_ps [format %.1f $estimate_slack]"
close $report
