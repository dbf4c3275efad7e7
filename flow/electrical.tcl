# Pins over their slew or capacitance limit at the loaded corners, from the timer's own check report, as
# {kind pin} pairs. The report lists a pin once, at its worst corner.
proc electrical_violators {} {
  set found {}
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)$} [string trim $line] -> pin slack]} {
        lappend found [list $kind $pin $slack]
      }
    }
  }
  return $found
}

# The stage fails on any pin over its limit, which sign-off's electrical check would fail as well.
proc electrical_gate {label} {
  set found [electrical_violators]
  foreach entry [lrange $found 0 9] {
    puts "$label: [lindex $entry 0] [lindex $entry 1] slack [lindex $entry 2]"
  }
  if {[llength $found] > 0} {
    error "$label: [llength $found] pins over their slew or capacitance limit"
  }
  puts "$label: no pin over its slew or capacitance limit"
}
