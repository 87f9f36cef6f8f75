source [file join [file dirname [info script]] settings.tcl]

read_libraries
set step $::env(FLOW_PLACE_STEP)

# A placement by wire length alone put bank 1 east of the stride table, away from its macros and pins, and the scan
# chains, stitched from it, then held it there. The first placement therefore starts with the named cells of each
# bank (its registers and clock gates) spread over the bank's column and held there while the rest of the logic
# finds its first places, and then goes on with all cells free.
proc place_from_bank_columns {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set prefixes [bank_prefixes]
  set held {}
  dict for {bank column} [bank_columns] {
    lassign $column west_x east_x
    set prefix [dict get $prefixes $bank]
    set cells [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [string first $prefix [$inst getName]] != 0} continue
      set inst
    }]
    set rows [expr {[$core dy] / $row_height}]
    set per_row [expr {int(ceil(double([llength $cells]) / $rows))}]
    set pitch [expr {round(($east_x - $west_x - 2.0) * $dbu / $per_row)}]
    set index 0
    foreach inst $cells {
      set x [expr {round(($west_x + 1.0) * $dbu) + ($index % $per_row) * $pitch}]
      set y [expr {[$core yMin] + ($index / $per_row) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr index
    }
  }
  puts "place: [llength $held] named bank cells held in their columns for the first places"
  global_placement -density $::place_density -skip_nesterov_place
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_placement -density $::place_density -incremental {*}$args
}

# FIRST PLACEMENT
# A placement by wire length alone, from which the scan chains are stitched by location.
if {$step eq "global"} {
  read_db $results_dir/3_scan.odb

  place_from_bank_columns
  write_db $results_dir/4_global.odb
  exit
}

read_db $results_dir/5_stitch.odb
read_constraints
check_constraints $reports_dir/place_check_setup.rpt

# PORT BUFFERS
# A port buffer joins the channel group of the register that it feeds, so that it stays under its pin.
buffer_ports -buffer_cell $buffer_cell
set block [ord::get_db_block]
set grouped 0
foreach term [$block getBTerms] {
  if {![string match dsp_* [$term getName]]} continue
  foreach load [[$term getNet] getITerms] {
    set buffer [$load getInst]
    foreach output [$buffer getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach reader [[$output getNet] getITerms] {
        set group [[$reader getInst] getGroup]
        if {$group eq "NULL" || [$buffer getGroup] ne "NULL"} continue
        $group addInst $buffer
        incr grouped
      }
    }
  }
}
puts "place: $grouped port buffers joined the channel of their register"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# REPAIR
# The reset bypass cells end the raw reset ports in mode func. Repair must not rebuild them.
set_dont_touch [get_cells -hierarchical *u_bypass]

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# CHECKS
global_connect
check_supplies
check_placement -verbose -report_file_name $reports_dir/place_check_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/place_grid_$net.rpt
}
estimate_parasitics -placement
check_constraints $reports_dir/place_check_setup.rpt

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
write_verilog $results_dir/6_place.v

# REPORTS
report_worst_slack -max > $reports_dir/place_wns.rpt
report_tns >> $reports_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {capacitance slew fanout net} -format full_clock_expanded > $reports_dir/place_paths.rpt
# The twenty worst ends, and the twenty worst between registers, which the ports' paths can hide.
set worst [open $reports_dir/place_worst.rpt w]
foreach {title paths} [list "all ends" [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack] \
  "register to register" [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]] {
  puts $worst "# $title"
  foreach path [lrange $paths 0 19] {
    puts $worst [format "%8.1f  %-50s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $worst
report_design_area > $reports_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

# GRID DROP
# An estimate at the slow corner's supply, with the timer's default activity, so it only ranks the grid's weak
# spots; sign-off measures the drop with the workload and the specification's macro power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports_dir/place_drop_$net.csv > $reports_dir/place_drop_$net.rpt
}

# CONGESTION
# A global route gives the congestion map that the placement is judged by; its guides are not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
