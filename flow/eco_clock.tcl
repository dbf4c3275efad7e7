set corners {SS TT}
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/5_2_route.odb
source flow/rc.tcl
source flow/clock_balance.tcl
source flow/eco_route.tcl

# Parasitics of the routed layout, extracted in a session of its own: detailed routing after an extraction in
# the same session found 95 nets broken and crashed (run r17's database).
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# clock arrivals as the skew target reads them, without the on-chip variation derates
unset_timing_derate

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}

# the repair stages left the tree untouchable
set clock_cells {clkbuf* delaybuf* clkdelay* clksplit*}
unset_dont_touch [get_cells -quiet $clock_cells]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock pins of registers, SRAMs and clock gates
set clock_pin_names [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_names [get_full_name $pin] 1
}
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set clock_pin_names [get_full_name $pin] 1
    }
  }
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  dict set clock_pin_names [get_full_name $cell]/CLK 1
}

# The SDC sets no clock slew limit, so a limit on the whole design finds the slow clock pins at TT, where
# sign-off holds them to 60 ps. The report is cut down to clock pins.
set_max_transition $::env(ECO_CLOCK_SLEW) [current_design]
proc slow_clock_pins {report} {
  global clock_pin_names
  set raw $::env(FLOW_OUT)/reports/$report.raw
  report_check_types -max_slew -violators -scenes TT -max_count 1000000 -no_line_splits > $raw
  set stream [open $raw]
  set lines [split [read $stream] \n]
  close $stream
  file delete $raw
  set pins {}
  set out [open $::env(FLOW_OUT)/reports/$report.txt w]
  puts $out "clock pins over $::env(ECO_CLOCK_SLEW) ps of slew at TT"
  foreach line $lines {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew] &&
        [dict exists $clock_pin_names $name]} {
      lappend pins $name
      puts $out [format "%8.2f  %s" $slew $name]
    }
  }
  close $out
  return $pins
}

proc core_skew {} {
  set arrivals [lmap pin [clock_sinks] {get_property $pin arrival_max_rise}]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

lassign [core_skew] bottom top
puts [format "eco clock: before, clock pins from %.1f to %.1f ps at SS, skew %.1f" $bottom $top [expr {$top - $bottom}]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

set names_before [inst_names]

# Routed leaf nets that are longer than the placement estimate showed leave their pins slow. Each driver of a
# slow clock pin takes the next size of the tree's buffers, which also brings its pins earlier.
set resized {}
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach name [slow_clock_pins 5_2_clock_slew_pass$pass] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
  set count 0
  set largest {}
  foreach name [lsort -unique $drivers] {
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch -exact $::env(CTS_BUFFERS) $master]
    if {$index < 0} {
      puts "eco clock: $name ($master) drives a slow clock pin and is no tree buffer"
      continue
    }
    if {$index == [llength $::env(CTS_BUFFERS)] - 1} {
      lappend largest $name
      continue
    }
    set larger [lindex $::env(CTS_BUFFERS) [expr {$index + 1}]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    puts "eco clock: $name from $master to $larger"
    lappend resized $name
    incr count
  }
  if {$count == 0} {
    break
  }
}

# A driver of the largest size whose pins stay slow has a long wire: in run r18 a BUFx12 drove 13 registers
# 20 um away over 73 um of routed wire (75 ps at TT). It moves to the middle of its loads.
foreach name $largest {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  puts "eco clock: $name moves to the middle of its $loads loads"
  lappend resized $name
}

# Balance on the extracted tree, as the tree stage does on the placement estimate, in one pass: a new buffer's
# net has no parasitics until it is routed, so the timer sees it about 10 ps faster than it will be.
set delay_cell $::env(CTS_DELAY_BUFFER)
balance_tree $::env(ECO_CLOCK_WINDOW) $::env(ECO_CLOCK_STEP) "eco clock" {} 1

puts "eco clock: [llength $resized] buffers resized or moved, $added_buffers delay buffers added"
set changed [place_changed $names_before $resized]
route_changed $changed $::env(FLOW_OUT)/reports/5_2_clock_drc.rpt "eco clock"

set_dont_touch [get_cells -quiet $clock_cells]
write_db $::env(FLOW_OUT)/5_2_clock.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/5_2_clock.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/5_2_clock.spef
}
lassign [core_skew] bottom top
puts [format "eco clock: after, clock pins from %.1f to %.1f ps at SS, skew %.1f" $bottom $top [expr {$top - $bottom}]]
puts "eco clock: [llength [slow_clock_pins 5_2_clock_slew]] clock pins over $::env(ECO_CLOCK_SLEW) ps at TT"
