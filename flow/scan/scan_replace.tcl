# Scan flop replacement

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_level [$scan_block getName]
puts "scan_replace: $scan_level"

# Find the scan enable
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_replace: $scan_level has no scan_en net"
}
set scan_enable [$scan_enable_port getNet]

# Swap every DFFHQN for the SDFH of the same drive and Vt
set scan_counts [dict create]
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$flavour
  set scan_master [$scan_db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no $scan_name for [$inst getName]"
  }

  # Note the connections and place of the plain flop
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  # Replace it under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }

  # Tie SI to scan_en until the chains are stitched. It is 0 whenever SE selects D, and SI sits beside SE, so placement sees no new net.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  dict incr scan_counts "$master_name $scan_name"
}

# Stop on any register left without a scan twin
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan_replace: [$inst getName] is $master_name, which has no scan twin here"
  }
}

# Report the swaps
set scan_total 0
dict for {pair count} $scan_counts {
  lassign $pair plain scan
  puts [format "scan_replace: %6d %s -> %s" $count $plain $scan]
  incr scan_total $count
}
puts "scan_replace: $scan_total scan flops in $scan_level, SE and SI on [$scan_enable getName]"
