set corners $::env(CORNER)
set stage $::env(STAGE)
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/$stage.odb
source flow/rc.tcl
if {[file exists $::env(FLOW_OUT)/$stage.spef]} {
  read_spef $::env(FLOW_OUT)/$stage.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# arrivals as the skew target reads them, without the on-chip variation derates
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place {pin} {
  global dbu
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set stream [open $::env(FLOW_OUT)/7_1_new_flops.txt]
set new_flops [dict create]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set new_flops $name/CLK 1
  }
}
close $stream

# every core_clk register and SRAM clock pin, and every register clock pin's slew
set sinks {}
set worst_slew {0 ""}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend sinks [list [get_full_name $pin] $arrival {*}[place $pin]]
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property $pin is_clock] && [string is double -strict $arrival]} {
    lappend sinks [list [get_full_name $pin] $arrival {*}[place $pin]]
  }
}
set arrivals [lmap sink $sinks {lindex $sink 1}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set old_sinks {}
foreach sink $sinks {
  if {![dict exists $new_flops [lindex $sink 0]]} {
    lappend old_sinks $sink
  }
}

set report [open $::env(FLOW_OUT)/reports/${stage}_new_clocks_$corners.txt w]
puts $report "$stage, corner $corners, func mode, $parasitics, no derates, ps"
puts $report [format "core_clk: %d register and SRAM clock pins, arrival %.1f to %.1f, skew %.1f" [llength $sinks] \
  $earliest $latest [expr {$latest - $earliest}]]
puts $report [format "register clock pins: worst slew %.1f (%s)" {*}$worst_slew]

# each new leaf against the register pins nearest to its own pins
puts $report "new leaf, master, pins, arrival (earliest, median, latest), slew, nearest 40 old pins (earliest,\
  mean, latest), difference of the leaf's median from that mean"
set worst 0.0
foreach inst [lsort -dictionary [get_cells clkbuf_reservation_*]] {
  set name [get_full_name $inst]
  if {[string match *branch* $name]} {
    continue
  }
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  set leaf_arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set leaf_slews [lmap pin $pins {get_property $pin slew_max_rise}]
  set xs [lmap pin $pins {lindex [place $pin] 0}]
  set ys [lmap pin $pins {lindex [place $pin] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set ranked [lsort -real -index 0 [lmap sink $old_sinks {
    list [expr {abs([lindex $sink 2] - $x) + abs([lindex $sink 3] - $y)}] [lindex $sink 1]
  }]]
  set near [lmap pair [lrange $ranked 0 39] {lindex $pair 1}]
  set difference [expr {[median $leaf_arrivals] - [tcl::mathop::+ {*}$near] / [llength $near]}]
  set worst [expr {max($worst, abs($difference))}]
  puts $report [format "  %s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %+.1f" $name [get_property $inst ref_name] \
    [llength $pins] [tcl::mathfunc::min {*}$leaf_arrivals] [median $leaf_arrivals] \
    [tcl::mathfunc::max {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_slews] [tcl::mathfunc::min {*}$near] \
    [expr {[tcl::mathop::+ {*}$near] / [llength $near]}] [tcl::mathfunc::max {*}$near] $difference]
}
puts $report [format "largest difference of a new leaf from its neighbours: %.1f" $worst]
close $report
