# the clock input of a clock cell, and the cell that drives it
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

proc clock_parent {inst} {
  foreach iterm [[[clock_input $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_sinks {} {
  set pins [all_registers -clock_pins -clock core_clk]
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# earliest and latest arrival below each clock cell, walking up from every sink
proc subtree_arrivals {} {
  global block earliest latest
  array unset earliest
  array unset latest
  set top 0
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set top [expr {max($top, $arrival)}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    while {$inst ne "NULL"} {
      set name [$inst getName]
      if {[info exists earliest($name)] && $earliest($name) <= $arrival && $latest($name) >= $arrival} {
        break
      }
      set earliest($name) [expr {[info exists earliest($name)] ? min($earliest($name), $arrival) : $arrival}]
      set latest($name) [expr {[info exists latest($name)] ? max($latest($name), $arrival) : $arrival}]
      set inst [clock_parent $inst]
    }
  }
  return $top
}

proc clock_children {inst} {
  set children {}
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && [info exists ::earliest([$child getName])]} {
      lappend children $child
    }
  }
  return $children
}

proc delay_subtree {inst added goal window step} {
  global earliest latest delay_cell dbu added_buffers
  set name [$inst getName]
  set need [expr {$goal - $window - ($earliest($name) + $added)}]
  set room [expr {$goal - ($latest($name) + $added)}]
  set count [expr {min(int(ceil($need / $step)), int(floor($room / $step)))}]
  set input [clock_input $inst]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/[[$input getMTerm] getName]] \
      -location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}] \
      -buffer_name clkdelay -net_name clkdelay_net
    incr added_buffers
  }
  set added [expr {$added + max($count, 0) * $step}]
  foreach child [clock_children $inst] {
    delay_subtree $child $added $goal $window $step
  }
}

# Balancing at the slow corner: the tree builder balances gated against free branches only coarsely. Each
# clock cell whose whole subtree arrives early gets buffers in front of its clock input, as high in the tree as
# the latest pin below it allows, so that a clock gate sees the later clock of its own registers and every pin
# ends within the window below the latest one before balancing.
proc balance_tree {window step label refresh passes} {
  global block earliest added_buffers
  set added_buffers 0
  set goal [subtree_arrivals]
  set roots {}
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[info exists earliest([[$iterm getInst] getName])]} {
      lappend roots [$iterm getInst]
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set before $added_buffers
    foreach root $roots {
      delay_subtree $root 0 $goal $window $step
    }
    uplevel #0 $refresh
    set top [subtree_arrivals]
    set bottom [tcl::mathfunc::min {*}[lmap root $roots {set earliest([$root getName])}]]
    puts [format "%s: pass %d, %d delay buffers, clock pins from %.1f to %.1f ps" $label $pass \
      [expr {$added_buffers - $before}] $bottom $top]
    if {$added_buffers == $before} {
      break
    }
  }
}
