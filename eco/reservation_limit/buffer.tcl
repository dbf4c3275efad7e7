set libraries REPAIR_LIBS
source flow/open.tcl
read_db $::env(FLOW_OUT)/7_2_clock.odb
source flow/rc.tcl
source flow/eco_route.tcl

# The new logic on the placement estimate, with the new flops clocked by their leaves. In run e2 the merged
# netlist went to routing as synthesis sized it: the counts' outputs drove gates up to 270 um away from x1 flops,
# and the scan joins of the eastern chains hung 150 to 400 um of wire on the outputs of old flops (27 fF more
# on one), with slews past 500 ps. After routing and the release's clock step, 1,152 endpoints failed setup
# at SS, down to -422 ps, most of them old paths through the loaded flop outputs, which the release's ECO step,
# threshold-voltage swaps alone, could only bring to -94 ps.
#
# On the first routed layout after this step, the new nets carried 1.6 to 2.1 times the wire capacitance that the
# release's estimate gave them (0.19 fF/um, the platform's figure plus 10%), from detours through the used
# western rows and coupling to the wires around them: the worst new path lost 181 ps from the estimate to the
# extraction (33.6 to -147.2 ps, bank_resv[16] to reservation_override_q). The step therefore estimates every
# signal wire at twice the platform's capacitance and repairs setup to the placement stage's margin.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {2.0 * 1.73323E-01}]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}

set block [ord::get_db_block]

proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
  close $stream
  return $names
}

# Old cells keep their size and place, and old nets that the merge left alone keep their wires: only the nets
# that the merge added or changed may get buffers, and only the new gates and flops keep a new size. The resizer
# cannot put a buffer in front of a pin of an untouchable cell (RSZ-3006), so the old cells on those nets stay
# open in the session, and each one that the repair resizes takes its own size back afterwards. The clock cells,
# the new leaves among them, stay as the clock step left them. The flags are put back before writing.
set new_flops [dict create]
foreach name [read_names $::env(FLOW_OUT)/7_1_new_flops.txt] {
  dict set new_flops $name 1
}
set open_nets [dict create]
foreach name [read_names $::env(FLOW_OUT)/7_1_changed_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set open_nets $name 1
  }
}
set flagged {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend flagged $net
  }
}
set old_names [dict create]
set old_open [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_rl_* $name] || [dict exists $new_flops $name]} {
    incr new_cells
    continue
  }
  dict set old_names $name 1
  set on_open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $open_nets [[$iterm getNet] getName]]} {
      set on_open 1
    }
  }
  if {$on_open && ![$inst isDoNotTouch]} {
    dict set old_open $name [[$inst getMaster] getName]
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend flagged $inst
  }
}
puts "buffer: $new_cells new cells, [dict size $open_nets] new or changed nets, [dict size $old_open] old cells on them"

proc report_state {label} {
  puts "buffer: $label, [sta::endpoint_violation_count max] endpoints failing setup"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
report_state "before"
report_checks -path_delay max -group_path_count 5 -format end

# the release's slew margin and the placement stage's setup margin
repair_design -slew_margin $::env(SLEW_MARGIN)
report_state "after slew and load repair"
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
report_state "after setup repair"

# the old cells take their own sizes back
set restored 0
dict for {name master} $old_open {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "buffer: $restored old cells resized by the repair took their own size back"

# every cell that is not an old one is legalized, with the old ones locked
set names_before $old_names
place_changed $names_before {}
estimate_parasitics -placement
report_state "after legalization"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]] && ![string match eco_rl_* [$inst getName]] &&
      ![dict exists $new_flops [$inst getName]]} {
    incr added
  }
}
puts "buffer: $added cells added by the repair"

foreach object $flagged {
  $object setDoNotTouch 0
}
write_db $::env(FLOW_OUT)/7_2_buffer.odb
