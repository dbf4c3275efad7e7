set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/7_2_buffer.odb

set block [ord::get_db_block]
file delete -force $::env(FLOW_OUT)/reports/7_3_route_drc.rpt
set stream [open $::env(FLOW_OUT)/7_3_route_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream

# A new cell changes the pin access of the old cells that it abuts. In run e2 the detailed router stopped on the
# scan input of an old flop beside a new gate (DRT-1231), on a net that the ECO had not touched. The signal nets
# of every old cell within a site of a new one in its row are therefore routed again too.
set stream [open $::env(FLOW_OUT)/7_3_route_added.tsv]
set added [dict create]
foreach line [split [string trim [read $stream]] \n] {
  dict set added [lindex [split $line \t] 0] 1
}
close $stream
set site [[lindex [$block getRows] 0] getSpacing]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set listed [dict create]
foreach name $names {
  dict set listed $name 1
}
set neighbours 0
dict for {name unused} $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route: no new cell $name"
  }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry left right other
    if {[dict exists $added [$other getName]] || $right < [$box xMin] - $site || $left > [$box xMax] + $site} {
      continue
    }
    incr neighbours
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $listed [$net getName]]} {
        continue
      }
      dict set listed [$net getName] 1
      lappend names [$net getName]
    }
  }
}
puts "route: $neighbours old cells beside new ones, [llength $names] nets in all"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# The merge and the clock step changed these nets in sessions of their own. The incremental router reroutes only
# the nets that change while it runs, and of those only the ones that it holds: a net without guides, such as
# every new one, was never routed, and an old net whose pin is merely taken off and on again keeps its old
# guides. Each net is therefore made again here, with its wires gone, its pins and its signal type, so that the
# router routes it as a new net. A net on a port would lose the port with it, so such a net, and an untouchable
# one, is only marked.
set made 0
set wired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    foreach iterm [lrange $iterms 0 0] {
      $iterm disconnect
      $iterm connect $net
    }
    continue
  }
  # the release's repair steps leave the clock cells untouchable, which also bars their pins from the net
  set held {}
  foreach iterm $iterms {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set type [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr made
}
puts "route: [llength $names] nets to route, $made of them made again, $wired of them lose their old wires"

global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/7_3_congestion.rpt
detailed_route -output_drc $::env(FLOW_OUT)/reports/7_3_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "route: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "route: $unrouted nets without wires"
}

set violations 0
if {[file exists $::env(FLOW_OUT)/reports/7_3_route_drc.rpt]} {
  set stream [open $::env(FLOW_OUT)/reports/7_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations violations, see $::env(FLOW_OUT)/reports/7_3_route_drc.rpt"
}

write_db $::env(FLOW_OUT)/7_3_route.odb
