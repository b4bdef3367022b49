source [file join [file dirname [info script]] load_flat.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(MEASURE_CORNER)

# FIGURES
set summary "FLAT $mode $corner"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e6} {
    error "no $check check was found"
  }
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  append summary [format " %s %.3f %.3f %d" $check $worst $total $count]
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  puts "\nWORST $check PATHS, $mode at $corner"
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  foreach end [lrange $ends 0 2] {
    sta::report_path_end $end
  }
}

puts "\n$summary"
