source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since a timing view written with several corners loaded takes the slow corner's delays.
set corner $::env(FLOW_CORNER)
set out_dir $::env(FLOW_HANDOFF)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_db $::env(FLOW_DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing $::env(FLOW_RULES)

# VIEWS
write_timing_model -library_name lis_$corner -cell_name lis $out_dir/lis_$corner.lib
if {$corner eq "SS"} {
  write_spef $out_dir/lis.spef
  write_abstract_lef $out_dir/lis.lef
}
