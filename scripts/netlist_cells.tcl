proc netlist_cells {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set counts [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $line -> cell]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $cell
  }
  close $channel
  if {![dict size $counts]} { error "no standard cells found in $path" }
  return $counts
}
