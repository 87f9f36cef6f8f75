source [file join [file dirname [info script]] settings.tcl]

# One session a database: the worst setup path into each end, with the parasitics of the stage that it stands for
# (placement, global routes or extracted wires), written as sign-off writes its slack table.
set parasitics $::env(FLOW_PARASITICS)
if {$parasitics ni {placement global extracted}} { error "path_table: unknown parasitics $parasitics" }

read_libraries
read_db $::env(FLOW_DATABASE)
set clock_tree [expr {[llength [get_cells -quiet clock_tap_*]] > 0}]
if {$clock_tree} { set ::clock_tree_built 1 }

if {$parasitics eq "extracted"} {
  extract_for_timing $extraction_rules
}
read_constraints
if {$clock_tree} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set table [open $::env(FLOW_TABLE) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 300] {
  puts $table [join [list slack max setup 0 [expr {[get_property $path slack] / 1000.0}] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] "\t"]
  incr count
}
close $table
puts "path_table: $count ends within 300 ps of failing, worst [format %.1f [sta::worst_slack -max]] ps"
