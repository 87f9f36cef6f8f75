source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# The scan flops have the plain flops' D, CLK and QN and add SE and SI, so each flop is rebuilt under its own name
# with the same nets and placement group. SI stays open until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base vt]} continue
  if {![dict exists $scan_map $base]} continue
  set scan_master [$db findMaster [dict get $scan_map $base]$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$scan_master getName]"
}
global_connect
dict for {swap count} $swapped { puts "scan_swap: $count $swap" }

# Every flip-flop must now be a scan flop.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "register [$inst getName] ($name) has no scan twin"
  }
}

write_db $results_dir/3_scan.odb
