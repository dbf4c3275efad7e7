set corners $::env(CORNER)
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/6_final.odb
source flow/rc.tcl
read_spef $::env(FLOW_OUT)/6_final.spef
set ::clock_tree_built 1
# the mode's own constraints, or for the clock tree the hand-off view's constraints, which hold no driving cells
if {$::env(TIMING_CHECK) eq "tree"} {
  read_sdc $::env(FLOW_OUT)/views/$::env(DESIGN)_$::env(MODE).sdc
} else {
  read_sdc constraints/$::env(MODE).sdc
}
set_propagated_clock [all_clocks]

set listing [open $::env(TIMING_OUT) w]
set delay [expr {$::env(TIMING_CHECK) eq "setup" ? "max" : "min"}]

# a path that starts or ends at an SRAM rests on its typical view
proc path_line {kind path_end} {
  set points [get_property $path_end points]
  set start [lindex $points 0]
  set end [lindex $points end]
  set estimate 0
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""
        && [string match fake* [get_property $cell ref_name]]} {
      set estimate 1
    }
  }
  format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%d" $kind \
    [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [get_property $start arrival] [get_property $end arrival] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_property [get_property $path_end endpoint_clock] period] $estimate
}

# The timing models carry no derates and no driving cells: the clock tree's spread as they see it, the earliest
# and latest arrival of the rising edge at every register and SRAM clock pin, in a session of its own.
proc clock_pins {clock} {
  set pins [all_registers -clock_pins -clock $clock]
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {$::env(TIMING_CHECK) eq "tree"} {
  unset_timing_derate
  foreach clock [all_clocks] {
    foreach pin [clock_pins $clock] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        puts $listing [format "tree\t%s\t%s\t%s\t%.2f\t%.2f" [get_name $clock] \
          [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin] $early $late]
      }
    }
  }
  close $listing
  exit
}

# worst paths of each clock group
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
  puts $listing [path_line path $path_end]
}

# worst path through each port, for the comparison with the timing model
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  foreach path_end $paths {
    puts $listing [path_line "port $name [get_property $port direction]" $path_end]
  }
}

# latest arrival of the rising edge at every register and SRAM clock pin
if {$::env(TIMING_CLOCKS)} {
  foreach clock [all_clocks] {
    foreach pin [clock_pins $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        puts $listing [format "clock\t%s\t%s\t%s\t%.2f" [get_name $clock] \
          [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin] $arrival]
      }
    }
  }
}
close $listing
