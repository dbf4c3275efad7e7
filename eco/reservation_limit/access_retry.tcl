# Detailed routing of the ECO with the router's stop on a pin without an access point handled.
#
# On a routed database, detailed_route can stop with DRT-1231 at a pin of a net that the ECO did not touch: the
# net's old wires are kept, and when a later pass rips them up near a changed cell the router finds no access
# point for that pin. Routing that net afresh from its guides passes. This file wraps detailed_route: before
# routing, the nets on the pins listed in ECO_ACCESS_PINS lose their wires; when the router stops with DRT-1231,
# the pin goes into that list and the step fails with a line that the make rule reads to run the step again from
# its input database. Any other error, or a pin already in the list, fails the step for good.
#
# Sourced before a step's script; with ECO_STEP set, it then sources that script (the release's scripts are used
# as they are).

if {![info exists ::env(ECO_ACCESS_PINS)]} {
  error "access retry: ECO_ACCESS_PINS is not set"
}

proc eco_access_pins {} {
  set pins {}
  if {[file exists $::env(ECO_ACCESS_PINS)]} {
    set f [open $::env(ECO_ACCESS_PINS) r]
    foreach line [split [read $f] "\n"] {
      set line [string trim $line]
      if {$line ne ""} {
        lappend pins $line
      }
    }
    close $f
  }
  return $pins
}

rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  foreach pin [eco_access_pins] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "access retry: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "access retry: no net on $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "access retry: [$net getName] on $pin loses its wires"
  }

  utl::teeStringBegin
  set failed [catch {eco_detailed_route_once {*}$args} message options]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return -options $options $message
  }
  if {$pin in [eco_access_pins]} {
    error "access retry: $pin has no access point although its net was routed afresh"
  }
  set f [open $::env(ECO_ACCESS_PINS) a]
  puts $f $pin
  close $f
  puts "access retry: run again, $pin has no access point"
  return -options $options $message
}

if {[info exists ::env(ECO_STEP)]} {
  source $::env(ECO_STEP)
}
