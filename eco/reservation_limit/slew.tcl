set corners {SS FF}
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/7_3_route.odb
source flow/rc.tcl
source flow/eco_route.tcl

# Slew of the new nets on the routed layout's extraction. The buffer step judges the new nets on the placement
# estimate at twice the platform's capacitance, but on run e2 some routed new nets carried 1.7 times even that
# (a count flop's output, 12.6 fF estimated, 21.6 fF routed, 392 ps of slew), and their drivers are count flops
# (SDFHx1, which has no larger scan twin) or new gates that the release's hold step does not resize. Each net
# over its slew or capacitance limit whose driver is a new cell gets one buffer beside the driver that takes
# all of its loads; only the driver's net and the buffer's net are routed again.
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/7_3_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the cells that the ECO added, with the first step that holds them
set added [dict create]
set stream [open $::env(FLOW_OUT)/7_3_route_added.tsv]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict set added [lindex [split $line \t] 0] [lindex [split $line \t] 1]
  }
}
close $stream

source flow/electrical.tcl
puts "slew: before, [llength [electrical_violators]] pins over their slew or capacitance limit"
report_worst_slack -max
report_worst_slack -min

set names_before [inst_names]
global_route -start_incremental
set nets {}
foreach entry [electrical_violators] {
  set net [get_nets -quiet -of_objects [get_pins [lindex $entry 1]]]
  if {$net ne "" && [get_full_name $net] ni $nets} {
    lappend nets [get_full_name $net]
  }
}
set buffered 0
foreach net_name $nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "slew: $net_name has no cell driver, left to the later steps"
    continue
  }
  set cell [get_cells -of_objects $driver]
  # the listing holds database names, whose brackets are escaped
  if {![dict exists $added [[sta::sta_to_db_inst $cell] getName]]} {
    puts "slew: $net_name is driven by the old cell [get_full_name $cell], left to the later steps"
    continue
  }
  if {[regexp {^(clkbuf|delaybuf|clkdelay|clksplit)} [get_full_name $cell]] ||
      [[$block findNet $net_name] getSigType] eq "CLOCK"} {
    puts "slew: $net_name is a clock net, left to the later steps"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew -net_name eco_slew_net
  puts "slew: $net_name, driven by [get_full_name $cell] ([get_property $cell ref_name]), [llength $loads] loads behind a buffer"
  incr buffered
}
puts "slew: $buffered buffers"

set changed [place_changed $names_before {}]
route_changed $changed $::env(FLOW_OUT)/reports/7_3_slew_drc.rpt "slew"
write_db $::env(FLOW_OUT)/7_3_slew.odb
