# ==================================================================
# hold_repair.tcl : hold repair with a wider margin at the macros
# ==================================================================

# Nets whose driver has a functional setup slack under the guard, so
# that some setup path under the guard runs through them
proc setup_critical_nets {guard_ps} {
  set_mode func
  set nets {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $guard_ps} {
        lappend nets $net
        break
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $nets
}

proc instance_names_new {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock gate that drives a macro clock pin alone, or "" where the pin
# hangs on the tree
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] ne "OUTPUT"} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */[[[$other getInst] getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
      return [$other getInst]
    }
  }
  return ""
}

# Clock input of a clock gate
proc clock_gate_clock_iterm {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet */[[$gate getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      return $iterm
    }
  }
  error "no clock input on clock gate [$gate getName]"
}

# The repair on global routes buffers only the ends that miss its
# margins, and these are wider by the allowance below, because the
# global-route estimate of hold slack spreads against the routed
# extraction (one end in a hundred lost 2.7 ps or more in run L4).
set global_route_hold_allowance_ps 3

# A hold uncertainty on the macro clock pins replaces that of the clock,
# so it is set to the clock's own value plus the macros' extra margin for
# the repair, and taken off after it. The constraints' values are read
# back from the timer's copy of each mode.
proc repair_hold {layout_dir stage} {
  set pins [macro_clock_pins]
  if {[llength $pins] == 0} {
    error "$stage: no macro clock pin found"
  }
  set margin       $::hold_margin_ps
  set macro_margin $::macro_hold_margin_ps
  if {$stage eq "route"} {
    set margin       [expr {$margin + $::global_route_hold_allowance_ps}]
    set macro_margin [expr {$macro_margin + $::global_route_hold_allowance_ps}]
  }
  foreach mode $::timing_modes {
    set_mode $mode
    set constraints_copy $layout_dir/${stage}_constraints_$mode.sdc
    write_sdc $constraints_copy
    set copy [open $constraints_copy]
    set clock_hold 0.0
    foreach line [split [read $copy] "\n"] {
      if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) } $line -> value]} {
        set clock_hold [expr {max($clock_hold, $value)}]
      }
    }
    close $copy
    set_clock_uncertainty -hold [expr {$clock_hold + $macro_margin - $margin}] $pins
  }

  # Options by stage from the tool hook, which holds the global-route
  # repair to the ends that miss
  set before [instance_names]
  if {[info exists ::hold_setup_guard_ps]} {
    # A flow variant keeps hold buffers off the nets of setup paths under
    # the guard in a first pass, so that they pad the hold end's own
    # branch and not a launch segment that setup-critical paths share.
    # A second pass, with every net free, repairs what the first left,
    # such as an end whose whole path is setup-critical.
    set protected [setup_critical_nets $::hold_setup_guard_ps]
    puts "$stage: [llength $protected] nets of setup paths under $::hold_setup_guard_ps ps kept from hold buffers"
    set_dont_touch $protected
    repair_timing -hold -hold_margin $margin {*}[stage_options repair_hold_$stage]
    unset_dont_touch $protected
    set guarded [llength [instance_names_new $before]]
    puts "$stage: $guarded hold cells off the guarded nets"
  }
  repair_timing -hold -hold_margin $margin {*}[stage_options repair_hold_$stage]
  set added [mark_new_instances $before hold]
  puts "$stage: $added hold cells"

  foreach mode $::timing_modes {
    set_mode $mode
    unset_clock_uncertainty -hold $pins
  }
  set_mode [lindex $::timing_modes 0]
}
