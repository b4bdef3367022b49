set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# SCAN FLOPS
# The first global placement has put every flop near its logic. The strip is
# cut into four bands of equal flop count, one chain each. A chain runs east
# along the lower half of its band and back west along the upper half, so it
# starts and ends beside the west pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend ordered [concat $east $west]
}

# STITCHING
# Each chain ends on a lockup latch (open while clk is low) that drives
# scan_out, so the next segment in the top can take it half a period later.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set clock [$block findNet clk]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_chain_in_$chain]
    $port connect $previous
  }
  foreach entry [lindex $ordered $chain] {
    set flop [lindex $entry 0]
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect $clock
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
  set high [odb::dbNet_create $block scan_lockup_high_$chain]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high

  # scan_out was tied low in the RTL until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set chain_out [odb::dbNet_create $block scan_chain_out_$chain]
  $port connect $chain_out
  [$latch findITerm Q] connect $chain_out
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
  utl::info FLW 141 "chain $chain: [llength [lindex $ordered $chain]] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
global_connect
