set corners {SS FF}
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/5_2_eco.odb
source flow/rc.tcl
source flow/eco_route.tcl

# the swaps keep every wire, so the routed layout's parasitics hold
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/5_2_clock.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
set_dont_touch [get_cells -quiet {clkbuf* delaybuf* clkdelay* clksplit*}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set names_before [inst_names]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Slew that the swap step could not mend: a buffer or inverter that drives a net with a pin over its limit takes
# the next larger size of its family and flavour, and moves into place with the other changed cells. A resize
# can only shorten the paths through the cell, so hold is judged after it.
source flow/electrical.tcl
proc larger_master {name} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family size fast flavour]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set other [get_name $cell]
    if {[regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $other -> other_size other_fast]} {
      lappend sizes [list $other_size [expr {$other_fast eq "f"}] $other]
    }
  }
  foreach entry [lsort -unique -index 2 $sizes] {
    lassign $entry other_size other_fast other
    if {$other_size > $size || ($other_size == $size && $other_fast && $fast eq "")} {
      lappend larger [list $other_size $other_fast $other]
    }
  }
  if {![info exists larger]} {
    return ""
  }
  return [lindex [lsort -integer -index 0 [lsort -integer -index 1 $larger]] 0 2]
}

set resized {}
for {set pass 0} {$pass < 6} {incr pass} {
  set changes 0
  set nets {}
  foreach entry [electrical_violators] {
    set net [get_nets -quiet -of_objects [get_pins [lindex $entry 1]]]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  foreach net_name $nets {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [larger_master [get_property $cell ref_name]]
    if {$master eq "" || [regexp {^(clkbuf|delaybuf|clkdelay|clksplit)} $name]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts "eco hold: $name to $master for the slew of $net_name"
    if {$name ni $resized} {
      lappend resized $name
    }
    incr changes
  }
  if {$changes == 0} {
    break
  }
}
puts "eco hold: [llength $resized] drivers resized for slew"

# Hold misses that no threshold-voltage swap can mend: the launching flop and any buffers on the path are already
# the slowest flavour. A delay buffer goes in front of each failing endpoint, where only that endpoint's timing
# changes, and only the nets that it splits are routed again.
set margin $::env(ECO_HOLD_MARGIN)
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "eco hold: [llength $ends] endpoints under $margin ps"
if {[llength $ends] == 0 && [llength $resized] == 0} {
  electrical_gate "eco hold"
  file copy -force $::env(FLOW_OUT)/5_2_clock.spef $::env(FLOW_OUT)/5_2_eco.spef
  exit
}

# A new net has no parasitics until it is routed, so the timer sees the buffer without its wire, which
# understates the added delay: the loop stops at the margin with the wire still to come.
set added 0
foreach name $ends {
  for {set step 0} {$step < $::env(ECO_HOLD_MAX_BUFFERS)} {incr step} {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin} {
      break
    }
    if {$setup < $::env(ECO_HOLD_SETUP_RESERVE)} {
      puts "eco hold: $name keeps $hold ps of hold, its setup slack of $setup ps takes no buffer"
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name holdeco -net_name holdeco_net
    incr added
  }
  puts [format "eco hold: %s at %.2f ps" $name [get_property [get_pins $name] slack_min]]
}
puts "eco hold: $added delay buffers"

set changed [place_changed $names_before $resized]
route_changed $changed $::env(FLOW_OUT)/reports/5_2_eco_drc.rpt "eco hold"

write_db $::env(FLOW_OUT)/5_2_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/5_2_eco.spef
}
puts "after the hold buffers"
report_worst_slack -max
report_worst_slack -min
report_tns

# no pin over its slew or capacitance limit at either corner
electrical_gate "eco hold"
