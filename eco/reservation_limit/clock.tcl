set corners SS
set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/7_1_merge.odb
source flow/rc.tcl
source flow/eco_route.tcl

# Wires from the placement, as the tree stage balanced the release's tree, since the new nets have no routing
# yet. The timer drops the parasitics of a net that gains or loses a pin, so they are estimated again after
# every change to the connections.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# arrivals as the skew target reads them, without the on-chip variation derates
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set names_before [inst_names]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

proc distance {x y place} {
  expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
    ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# new flops, each with its clock pin still open
set stream [open $::env(FLOW_OUT)/7_1_new_flops.txt]
set flop_names [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
close $stream
set flops {}
foreach name $flop_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock: no flop $name"
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    error "clock: $name already has a clock"
  }
  lappend flops [concat [centre $inst] [list $inst]]
}
puts "clock: [llength $flops] new flops"

# The free tree: every net reached from core_clk through buffers and inverters alone. A branch is a net of it
# that a tree buffer drives and that drives buffers and no register, such as the input net of a free leaf
# buffer. The nets inside the balancing chains are left out, since their delay cell is too weak for a new load.
set pending [list [[$block findBTerm core_clk] getNet]]
set branches {}
set branch_fanout 1
while {[llength $pending]} {
  set pending [lassign $pending net]
  set buffers 0
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $master
    }
    if {[is_register_clock $iterm]} {
      incr registers
    }
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
      incr buffers
    }
  }
  if {$buffers > 0 && $registers == 0 && $driver in $::env(CTS_BUFFERS)} {
    lappend branches [$net getName]
    set branch_fanout [expr {max($branch_fanout, $buffers)}]
  }
}
puts "clock: [llength $branches] branches in the free tree, the widest driving $branch_fanout buffers"

# every clocked register pin of core_clk with its place and arrival; the clock gates hold latches, which count
# as registers unless left out
proc register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -clock core_clk -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lappend found [concat [centre $inst] [list $arrival [get_full_name $pin]]]
    }
  }
  return $found
}
set registers [register_arrivals]
set arrivals [lmap entry $registers {lindex $entry 2}]
puts [format "clock: before, %d register clock pins from %.1f to %.1f ps at SS" [llength $registers] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# groups of at most the leaf size, cut in halves across the wider side
proc split_group {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_group [lrange $sorted $cut end] $limit]
}

proc pin_figures {net_name} {
  set arrivals {}
  set slews {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  list [tcl::mathfunc::min {*}$arrivals] [median $arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]
}

proc add_buffer {name place input_net output_name} {
  global block dbu
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setPlacementStatus PLACED
  move $buffer $place
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc move {buffer place} {
  global dbu
  set master [$buffer getMaster]
  $buffer setLocation [expr {round([lindex $place 0] * $dbu - [$master getWidth] / 2)}] \
    [expr {round([lindex $place 1] * $dbu - [$master getHeight] / 2)}]
}

# A resize also drops the parasitics of the cell's nets, so each one is followed by a new estimate.
proc resize {names masters} {
  foreach name $names master $masters {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  estimate_parasitics -placement
}

proc centre_of {places} {
  list [mean [lmap place $places {lindex $place 0}]] [mean [lmap place $places {lindex $place 1}]]
}

# Each group of new flops gets a leaf buffer at its centre, and the target of its pins is the mean arrival of
# the register clock pins nearest to the group, twice the leaf size of them. Their median can jump by 20 ps
# where two leaves of the release's tree meet. The leaves are grouped in turn under branch buffers, no more to
# each than the widest branch of the free tree drives. Hanging the leaves on free branches directly put up to
# seven of them on the one branch near the west edge that arrives late enough, which slowed that branch and its
# own leaves. A branch buffer stands beside a pin of its free branch, so that the free branch takes one pin more
# and no new wire: one among its leaves put a stub of 30 to 60 um on the branch, which moved that branch's own
# leaves by up to 16 ps at SS.
set leaves {}
set index 0
foreach group [split_group $flops $::env(CTS_CLUSTER_SIZE)] {
  set place [centre_of $group]
  set ranked [lsort -real -index 0 [lmap entry $registers {list [distance {*}$place $entry] [lindex $entry 2]}]]
  set target [mean [lmap pair [lrange $ranked 0 [expr {2 * $::env(CTS_CLUSTER_SIZE) - 1}]] {lindex $pair 1}]]
  lappend leaves [list {*}$place clkbuf_reservation_$index clknet_reservation_$index $target $group]
  incr index
}

# The register clock pins below a clock cell, through buffers, inverters and clock gates
proc registers_below {inst} {
  set count 0
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set output [$cell findITerm [expr {[$cell findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[is_register_clock $iterm]} {
        incr count
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $count
}

# Every load of a free branch, with its arrival before any net is touched and the register pins below it. A new
# load on the branch moves them all.
set loads [dict create]
foreach net_name $branches {
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    dict lappend loads $net_name [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [registers_below [sta::sta_to_db_inst [get_cells -of_objects $pin]]]]
  }
}

# For each branch group, every free branch offers the place, arrival and slew of its input pin nearest to the
# group, read before any net is touched.
proc offers {place} {
  global branches
  set found {}
  foreach net_name $branches {
    set nearest ""
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set pin_place [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      set reach [distance {*}$place $pin_place]
      if {$nearest eq "" || $reach < [lindex $nearest 0]} {
        set nearest [list $reach $pin_place [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
      }
    }
    lappend found [concat [list $net_name] $nearest]
  }
  lsort -real -index 1 $found
}

set trunks {}
set index 0
foreach group [split_group $leaves $branch_fanout] {
  set offers [offers [centre_of $group]]
  set buffer [add_buffer clkbuf_reservation_branch_$index [lindex $offers 0 2] \
    [$block findNet [lindex $offers 0 0]] clknet_reservation_branch_$index]
  foreach leaf $group {
    lassign $leaf x y name net_name target sinks
    set leaf_buffer [add_buffer $name [list $x $y] [[$buffer findITerm Y] getNet] $net_name]
    foreach sink $sinks {
      [[lindex $sink 2] findITerm CLK] connect [[$leaf_buffer findITerm Y] getNet]
    }
  }
  lappend trunks [list [$buffer getName] [[$buffer findITerm Y] getNet] [lmap leaf $group {lrange $leaf 2 4}] \
    $offers [centre_of $group]]
  incr index
}
set sizes $::env(CTS_BUFFERS)

# The summed miss of a branch group's leaves against their targets, with a pin over the slew limit counted as
# 1000 ps. The shift of the free branch's own loads counts too, weighted by the registers below each load in
# leaves of the tree's leaf size, since the start tree's arrivals are as much a target as the new leaves'.
proc miss {trunk} {
  global loads
  lassign $trunk name net leaves
  set total 0.0
  foreach leaf [concat $leaves [list [list "" [$net getName] ""]]] {
    lassign $leaf leaf_name net_name target
    lassign [pin_figures $net_name] early middle late slew
    if {$target ne ""} {
      set total [expr {$total + abs($middle - $target)}]
    }
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      set total [expr {$total + 1000}]
    }
  }
  set branch [[[ord::get_db_block] findInst $name] findITerm A]
  foreach load [dict get $loads [[$branch getNet] getName]] {
    lassign $load pin arrival count
    set shift [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $arrival)}]
    set total [expr {$total + $shift * $count / double($::env(CTS_CLUSTER_SIZE))}]
  }
  return $total
}

proc connect_branch {trunk offer} {
  global block
  set buffer [$block findInst [lindex $trunk 0]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$block findNet [lindex $offer 0]]
  move $buffer [lindex $offer 2]
}

# With each branch buffer on the nearest free branch, the delay from that branch's offered arrival to each
# leaf's median pin and the worst slew below the branch, at every branch size with every leaf at each size.
set branch_names [lmap trunk $trunks {lindex $trunk 0}]
set leaf_names [concat {*}[lmap trunk $trunks {lmap leaf [lindex $trunk 2] {lindex $leaf 0}}]]
set delays [dict create]
foreach trunk $trunks {
  connect_branch $trunk [lindex $trunk 3 0]
}
foreach branch_master $sizes {
  foreach leaf_master $sizes {
    resize [concat $branch_names $leaf_names] \
      [concat [lrepeat [llength $branch_names] $branch_master] [lrepeat [llength $leaf_names] $leaf_master]]
    foreach trunk $trunks {
      lassign $trunk name net leaves offers
      set input [lindex $offers 0 3]
      set branch_slew [lindex [pin_figures [$net getName]] 3]
      foreach leaf $leaves {
        lassign [pin_figures [lindex $leaf 1]] early middle late slew
        dict set delays $branch_master $leaf_master [lindex $leaf 0] \
          [list [expr {$middle - $input}] [expr {max($slew, $branch_slew)}]]
      }
    }
  }
}

# For each branch group, every free branch predicts its leaves' pins from its own offered arrival and the delays
# above, at each branch size with the leaf sizes that bring them closest to their targets within the slew limit.
# A branch other than the nearest has another wire to the leaves than the one measured, so the five best
# branches are connected and measured at every branch size, and the best measured one stays. Measured at its
# predicted size alone, a far branch's small buffer broke the slew limit on that wire (run e2, BUFx4 on
# clknet_1_0_0_core_clk_regs), and a late branch was kept instead.
foreach trunk $trunks {
  lassign $trunk name net leaves offers
  set predictions {}
  foreach offer $offers {
    set arrival [lindex $offer 3]
    set offer_best ""
    set per_size {}
    foreach branch_master $sizes {
      set total 0.0
      set leaf_sizes {}
      foreach leaf $leaves {
        lassign $leaf leaf_name leaf_net target
        set best ""
        foreach leaf_master $sizes {
          lassign [dict get $delays $branch_master $leaf_master $leaf_name] delay slew
          set leaf_miss [expr {abs($arrival + $delay - $target) + ($slew > $::env(ECO_CLOCK_SLEW) ? 1000 : 0)}]
          if {$best eq "" || $leaf_miss < [lindex $best 0]} {
            set best [list $leaf_miss $leaf_master]
          }
        }
        set total [expr {$total + [lindex $best 0]}]
        lappend leaf_sizes [lindex $best 1]
      }
      lappend per_size [list $total $branch_master $leaf_sizes]
      if {$offer_best eq "" || $total < [lindex $offer_best 0]} {
        set offer_best [list $total $offer $branch_master $leaf_sizes]
      }
    }
    lappend predictions [concat $offer_best [list $per_size]]
  }
  set best ""
  foreach prediction [lrange [lsort -real -index 0 $predictions] 0 4] {
    set offer [lindex $prediction 1]
    connect_branch $trunk $offer
    foreach size [lindex $prediction 4] {
      lassign $size predicted branch_master leaf_sizes
      resize [concat [list $name] [lmap leaf $leaves {lindex $leaf 0}]] [concat [list $branch_master] $leaf_sizes]
      set measured [miss $trunk]
      puts [format "clock: %s on %s as %s, leaves %.1f ps from their targets in all, %.1f predicted" $name \
        [lindex $offer 0] $branch_master $measured $predicted]
      if {$best eq "" || $measured < [lindex $best 0]} {
        set best [list $measured $offer $branch_master $leaf_sizes]
      }
    }
  }
  lassign $best measured offer branch_master leaf_sizes
  connect_branch $trunk $offer
  resize [concat [list $name] [lmap leaf $leaves {lindex $leaf 0}]] [concat [list $branch_master] $leaf_sizes]
  puts [format "clock: %s on %s as %s" $name [lindex $offer 0] $branch_master]
}

# new buffers into free sites, every other cell locked, then each leaf tries the next size that moves it towards
# its target
place_changed $names_before {}
global_connect
estimate_parasitics -placement
foreach trunk $trunks {
  foreach leaf [lindex $trunk 2] {
    lassign $leaf name net_name target
    set error [expr {[lindex [pin_figures $net_name] 1] - $target}]
    set master [[[$block findInst $name] getMaster] getName]
    set position [lsearch -exact $sizes $master]
    set next [lindex $sizes [expr {$error > 0 ? $position + 1 : $position - 1}]]
    if {$next eq ""} {
      continue
    }
    set before [miss $trunk]
    resize [list $name] [list $next]
    if {[miss $trunk] >= $before} {
      resize [list $name] [list $master]
    }
  }
}
# A leaf that takes a wider size overlaps its neighbour (run e2: clkbuf_reservation_2 and _5, found by the repair
# stage's placement check), so the new buffers are legalized again with every other cell locked.
place_changed $names_before {}
estimate_parasitics -placement
puts [format "clock: leaves %.1f ps from their targets in all" [tcl::mathop::+ {*}[lmap trunk $trunks {miss $trunk}]]]

set report [open $::env(FLOW_OUT)/reports/7_2_clock_buffers.txt w]
puts $report "buffer, master, input net, loads, target, arrival (earliest, median, latest) and slew at its loads at\
  SS in ps, place in um"
foreach trunk $trunks {
  lassign $trunk branch_name branch_net leaves
  foreach leaf [concat [list [list $branch_name [$branch_net getName] 0]] $leaves] {
    lassign $leaf name net_name target
    set inst [$block findInst $name]
    lassign [pin_figures $net_name] early middle late slew
    puts $report [format "%s %s %s %d %.1f %.1f %.1f %.1f %.1f %.2f %.2f" $name [[$inst getMaster] getName] \
      [[[$inst findITerm A] getNet] getName] [llength [get_pins -of_objects [get_nets $net_name] \
      -filter "direction == input"]] $target $early $middle $late $slew {*}[centre $inst]]
  }
}
close $report

set after [register_arrivals]
set arrivals [lmap entry $after {lindex $entry 2}]
puts [format "clock: after, %d register clock pins from %.1f to %.1f ps at SS" [llength $after] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts "clock: [llength $leaf_names] leaf buffers and [llength $trunks] branch buffers added"

write_db $::env(FLOW_OUT)/7_2_clock.odb
