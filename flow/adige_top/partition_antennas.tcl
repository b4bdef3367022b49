# PARTITION ANTENNAS
# The partition's abstract states no antenna areas, so check_antennas cannot
# see the gates behind its inputs, nor the missing driver behind its outputs.
# A diode is placed beside every partition input and beside every gate that
# a partition output drives, before the router starts.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
  set name "partition_antenna_$::partition_diode_count"
  incr ::partition_diode_count
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set ::partition_diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adige_part"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { add_diode $block $diode_master $net $x $y }
      continue
    }
    if {$direction ne "OUTPUT"} continue
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_diode $block $diode_master $net $x $y
    }
  }
}
utl::info FLW 181 "$::partition_diode_count diodes beside the partitions' pins and the gates they drive"

global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
