# On a routed database, detailed_route can stop with DRT-1231 on a pin of a net that the step did not touch,
# when a later pass rips up that net's old wires near a changed cell. Routed afresh from its guides, the net
# passes, so the pin is listed and the make rule runs the step again from its input database.

if {![info exists ::env(ACCESS_PINS)]} {
  error "access retry: ACCESS_PINS is not set"
}

proc access_pins {} {
  set pins {}
  if {[file exists $::env(ACCESS_PINS)]} {
    set f [open $::env(ACCESS_PINS) r]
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

rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  foreach pin [access_pins] {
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
  set failed [catch {detailed_route_once {*}$args} message options]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    return -options $options $message
  }
  if {$pin in [access_pins]} {
    error "access retry: $pin has no access point although its net was routed afresh"
  }
  set f [open $::env(ACCESS_PINS) a]
  puts $f $pin
  close $f
  puts "access retry: run again, $pin has no access point"
  return -options $options $message
}

if {[info exists ::env(ACCESS_STEP)]} {
  source $::env(ACCESS_STEP)
}
