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
} else {
  write_sdc $out_dir/lis_$mode.sdc
}
