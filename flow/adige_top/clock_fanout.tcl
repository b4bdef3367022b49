# CLOCK FANOUT
# The tree builder can drive more than eight sinks from the root of a small
# tree (16 on reg_clk's). Each such clock buffer keeps the eight loads nearest
# the west and copies of it, on the same input, take the rest in eights,
# sorted by x.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match *buf* [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm [lindex [$iterm getAvgXY] 1]] }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 1 $loads]
    set input [[$inst findITerm A] getNet]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set name "[$inst getName]_split_[expr {$first / $limit}]"
      set copy [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $output
      set x 0
      set y 0
      foreach entry $group {
        lassign [[lindex $entry 0] getAvgXY] -> load_x load_y
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
        [lindex $entry 0] disconnect
        [lindex $entry 0] connect $output
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 197 "$copies clock buffer copies keep every clock net within a fanout of $limit"
}
