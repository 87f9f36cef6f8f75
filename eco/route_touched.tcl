source [file join [file dirname [info script]] .. flow settings.tcl]

# SCRATCH DESIGN
# Every net but the touched ones comes in as special wiring, which the router keeps as it is. Cell timing plays no
# part here, so no Liberty is read.
foreach lef $lef_files { read_lef $lef }
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE
# The router takes every regular net with two pins or more, so each such net must be on the list, and each listed
# net must be in the design and regular.
set channel [open $::env(ECO_TOUCHED_NETS)]
set listed [dict create]
foreach name [split [string trim [read $channel]]] {
  if {$name ne ""} { dict set listed [string map {\\ {}} $name] 0 }
}
close $channel
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $listed $name]} {
    if {[$net isSpecial]} { error "route_touched: listed net $name is held as special wiring" }
    dict set listed $name 1
    continue
  }
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "route_touched: net $name would be routed but is not listed"
  }
}
set missing [dict keys [dict filter $listed value 0]]
if {[llength $missing]} {
  error "route_touched: [llength $missing] listed nets are not in the design: [lrange $missing 0 4]"
}

# ROUTE
# The touched nets stay on M5 and below, so that the masks of M6, M7 and their vias are kept. The longest run, from
# the CSR to the predictor, is about 100 um, which M4 and M5 carry.
set_routing_layers -signal M2-M5 -clock $clock_layers
global_route -verbose -congestion_report_file $reports_dir/eco_route_congestion.rpt
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1

# The router's finishing pass takes its last markers, as in the routing stage.
finish_routing

# CHECKS
set markers [routing_markers $reports_dir/eco_route_markers.rpt]
puts "route_touched: [dict size $listed] nets routed, $markers router markers"
# A trial route, which only measures the nets' lengths, may keep its markers.
if {$markers && !([info exists ::env(ECO_ROUTE_TRIAL)] && $::env(ECO_ROUTE_TRIAL) ne "")} {
  error "route_touched: $markers router markers (see $reports_dir/eco_route_markers.rpt)"
}

write_def $::env(ECO_ROUTED_DEF)
