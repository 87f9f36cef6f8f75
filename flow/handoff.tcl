source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since a timing view written with several corners loaded takes the slow corner's delays.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out_dir $::env(FLOW_HANDOFF)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_db $::env(FLOW_DATABASE)
set ::clock_tree_built 1

# The wires are extracted before the constraints are read, since the port budgets count from the register nearest
# the extracted mean clock arrival.
extract_for_timing $::env(FLOW_RULES)
set ::env(SIGNOFF_MODE) $mode
read_constraints
set_propagated_clock [all_clocks]

# VIEWS
# The timing views and the abstract come from mode func, and the constraints are written out for each mode with
# the port budgets' reference registers resolved.
if {$::env(FLOW_VIEWS) eq "timing"} {
  write_timing_model -library_name lis_$corner -cell_name lis $out_dir/lis_$corner.lib
  if {$corner eq "SS"} {
    write_spef $out_dir/lis.spef
    write_abstract_lef $out_dir/lis.lef
  }

  # CLOCK TO OUTPUT
  # The earliest and latest arrival at the issue and credit ports after the edge at the core_clk pin, with the
  # specification's 4 fF load, for the integration notes.
  set report [open $out_dir/lis_${corner}_outputs.rpt w]
  foreach bus {iss crd} {
    foreach check {min max} {
      set times {}
      foreach path [find_timing_paths -to [get_ports ${bus}_*] -path_delay $check -group_path_count 5000 \
          -endpoint_path_count 1] {
        lappend times [get_property [lindex [get_property $path points] end] arrival]
      }
      if {![llength $times]} { error "handoff: no timed path to the ${bus}_ ports" }
      puts $report [format "%s %s_ ports %d, clock to output %s %.1f ps" $corner $bus [llength $times] \
        [expr {$check eq "min" ? "earliest" : "latest"}] \
        [expr {$check eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]]
    }
  }
  close $report
} else {
  write_sdc $out_dir/lis_$mode.sdc
}
