source [file join [file dirname [info script]] settings.tcl]

# One corner a session, as for the hand-off views: with several corners loaded the delays would all be the slow
# corner's.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)

foreach lef $lef_files { read_lef $lef }
foreach lib $slow_lib_files { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_db $::env(FLOW_DATABASE)
set ::clock_tree_built 1

# PARASITICS
# Sign-off's own extraction is read where it is given, so that the simulation sees the wires that sign-off timed.
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  extract_for_timing $::env(FLOW_RULES)
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -format end

# DELAYS
write_sdf $::env(FLOW_SDF)
