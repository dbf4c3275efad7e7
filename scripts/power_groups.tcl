source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc
read_spef $::env(POWER_SPEF)

# one line per instance: name, master, internal, switching, leakage and total power in W
foreach load $::env(POWER_LOADS) {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF_DIR)/$load.saif
  set out [open $::env(POWER_OUT)/$load.txt w]
  foreach inst [get_cells *] {
    puts $out "[get_full_name $inst] [get_property $inst ref_name] [sta::instance_power $inst [sta::cmd_scene]]"
  }
  close $out
}

# hold buffers: the port or cell at the head of each chain, through port buffers
set out [open $::env(POWER_OUT)/hold_sources.txt w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set source "cell none"
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set source "port [[lindex $ports 0] getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set source "cell [$driver getName]"
    if {![regexp {^(hold|input)} [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  puts $out "[$inst getName] $source"
}
close $out
