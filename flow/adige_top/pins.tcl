set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_ux [expr {[[[$block findInst u_part0] getBBox] xMin] / double($dbu)}]
set east_lx [expr {[[[$block findInst u_part1] getBBox] xMax] / double($dbu)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# The segment macros close the north and south edges of the east strip
# except for its west side, and the east edge except between them.
foreach inst [$block getInsts] {
  if {[string match *u_seg_hi* [$inst getName]]} { set north_macro [$inst getBBox] }
  if {[string match *u_seg_lo* [$inst getName]]} { set south_macro [$inst getBBox] }
}
set halo $::env(MACRO_HALO)
set window_ux [expr {min([$north_macro xMin], [$south_macro xMin]) / double($dbu) - $halo}]
set east_ly [expr {[$south_macro yMax] / double($dbu) + $halo}]
set east_uy [expr {[$north_macro yMin] / double($dbu) - $halo}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_name $port] }
  return $names
}

proc bits {name indices} {
  return [lmap index $indices { format "%s\[%d\]" $name $index }]
}

# CLOCK
# clk enters mid-west on the line of the central channel, where its trunk runs.
set channel_y [expr {([[[$block findInst u_part2] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $channel_y] -pin_size {0.5 0.5} -force_to_die_boundary

# EVENTS
# The event inputs stay beside the ingress band.
set band [lindex [[$block findRegion ingress] getBoundaries] 0]
set band_ly [expr {[$band yMin] / double($dbu)}]
set band_uy [expr {[$band yMax] / double($dbu)}]
set_io_pin_constraint -pin_names [port_names {rst_n ev_in_*}] -region left:$band_ly-$band_uy
set_io_pin_constraint -pin_names [port_names {ev_out_* seg_out_*}] -region right:$east_ly-$east_uy

# REGISTER PORT
set_io_pin_constraint -pin_names [port_names reg_*] -region top:$east_lx-$window_ux

# TEST PINS
# scan_in of the near pair's chains under the west strip, every other test
# pin under the open west side of the east strip. The scan_out pins start in
# the western half of it, where they are packed again in chain order once
# the chains are stitched.
set window_middle [expr {($east_lx + $window_ux) / 2.0}]
set_io_pin_constraint -pin_names [bits scan_in {0 1 2 3 8 9 10 11}] -region bottom:$core_lx-$west_ux
set_io_pin_constraint -pin_names [port_names scan_out*] -region bottom:$east_lx-$window_middle
set_io_pin_constraint -pin_names [concat [port_names {tck trst_n tms tdi tdo scan_en}] \
  [bits scan_in {4 5 6 7 12 13 14 15}]] -region bottom:$window_middle-$window_ux
