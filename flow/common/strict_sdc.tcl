# Any warning while constraints are read stops the stage, above all a name
# that matches nothing, which OpenSTA would only report and then drop.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[info exists ::reading_sdc] && $::reading_sdc} {
    utl::error STA $id "$message (in constraints)"
  }
  ::sta::sta_warn_plain $id $message
}

rename ::read_sdc ::read_sdc_plain
proc ::read_sdc {args} {
  set ::reading_sdc 1
  try {
    uplevel 1 [list ::read_sdc_plain {*}$args]
  } finally {
    set ::reading_sdc 0
  }
}
