# LEGALISING THE TREE
# Some of the H-tree's sg13g2_buf_16 (12 um wide) land over the partitions.
# The vertical channel's rows are only 10.24 um wide between the keep-outs,
# so the nearest site for them can be in the central channel, up to 660 um
# away. The stage's own detailed_placement stops there (DPL-0036), so every
# legalisation in this stage is given a reach of 1000 um.
rename ::detailed_placement ::detailed_placement_plain
proc ::detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 1000}
  }
  uplevel 1 [list ::detailed_placement_plain {*}$args]
}

