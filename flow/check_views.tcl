# ==================================================================
# check_views.tcl : read back one hand-off view against the ports
# ==================================================================

set layout_dir $::env(LAYOUT_DIR)
set tech_dir   $::env(LAYOUT_TECH_DIR)
set views_dir  $::env(LAYOUT_VIEWS_DIR)
set views_work $::env(LAYOUT_VIEWS_WORK)
set top        $::env(LAYOUT_TOP)
set view       $::env(LAYOUT_VIEW_CHECK)
source $tech_dir/tech.tcl
set_thread_count $::env(LAYOUT_THREADS)

set ports_file $views_work/layout_ports.txt
set failures   {}
set notes      {}

# ------------------------------------------------------------------
# Ports of the final layout
# ------------------------------------------------------------------

# The abstract check reads the layout and leaves its ports in a file
# for the netlist check, whose session must start without a database.
set ports [dict create]
set supplies {}
if {$view in {lef liberty}} {
  read_db $layout_dir/final.odb
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
  set instance_count [llength [$block getInsts]]
  if {$view eq "lef"} {
    set handle [open $ports_file w]
    puts $handle "instances $instance_count"
    foreach supply $supplies {
      puts $handle "supply $supply"
    }
    dict for {name direction} $ports {
      puts $handle "port $name $direction"
    }
    close $handle
  }
} else {
  if {![file exists $ports_file]} {
    error "check_views: $ports_file is missing; the abstract check writes it"
  }
  set handle [open $ports_file]
  foreach line [split [string trim [read $handle]] \n] {
    switch -- [lindex $line 0] {
      instances { set instance_count [lindex $line 1] }
      supply    { lappend supplies [lindex $line 1] }
      port      { dict set ports [lindex $line 1] [lindex $line 2] }
      default   { error "check_views: unreadable line in $ports_file: $line" }
    }
  }
  close $handle
}
if {[dict size $ports] == 0} {
  error "check_views: the final layout has no signal port"
}

# Each view pin is compared with the layout's port of the same name.
proc compare_pins {label found} {
  foreach name [dict keys $::ports] {
    if {![dict exists $found $name]} {
      lappend ::failures "$label lacks port $name"
    } elseif {[dict get $found $name] ne [dict get $::ports $name]} {
      lappend ::failures "$label has $name as [dict get $found $name], the layout as [dict get $::ports $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::ports $name]} {
      lappend ::failures "$label has $name, which the layout lacks"
    }
  }
}

proc read_text {file} {
  if {![file readable $file]} {
    error "check_views: $file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------

if {$view eq "lef"} {
  set file $views_dir/$top.lef
  read_lef -library $file
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || $master eq ""} {
    error "check_views: $file holds no macro $top"
  }
  set found [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[llength [$mterm getMPins]] == 0} {
      lappend failures "$file pin $name has no shape"
    }
    if {$name in $supplies} {
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
  }
  foreach supply $supplies {
    if {[$master findMTerm $supply] eq "NULL"} {
      lappend failures "$file lacks supply pin $supply"
    }
  }
  compare_pins $file $found
  set summary "[llength [$master getMTerms]] pins"

# ------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------

} elseif {$view eq "liberty"} {
  set corner $::env(LAYOUT_VIEW_CORNER)
  set file $views_dir/${top}_$corner.lib
  if {[read_liberty $file] eq ""} {
    error "check_views: $file cannot be read"
  }
  set cells [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $cells] != 1} {
    error "check_views: $file holds no cell $top in library ${top}_$corner"
  }
  set found [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set found [get_property $pin name] [get_property $pin direction]
  }
  compare_pins $file $found

  # Timing groups of each pin, from the text
  set arcs [dict create]
  set clocks {}
  set pin ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict lappend arcs $pin $type
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
      lappend clocks $pin
    }
  }

  # Inputs that the functional constraints hold by case analysis have
  # no arc. Every other input is checked against a clock, every output
  # is launched by one, and every clock port carries its tree's delay.
  set held {}
  foreach line [split [read_text $views_dir/${top}_func.sdc] \n] {
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> name]} {
      lappend held [string trim $name]
    }
  }
  dict for {name direction} $ports {
    set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name in $clocks} {
      if {"max_clock_tree_path" ni $types || "min_clock_tree_path" ni $types} {
        lappend failures "$file clock pin $name has no clock tree path"
      }
    } elseif {$name in $held} {
      if {[llength $types] > 0} {
        lappend failures "$file input $name is held by case analysis but has arcs"
      }
    } elseif {$direction eq "input"} {
      if {[lsearch -regexp $types {^setup_(rising|falling)$}] < 0} {
        lappend failures "$file input $name has no setup check"
      }
    } elseif {[lsearch -regexp $types {^(rising|falling)_edge$}] < 0} {
      lappend failures "$file output $name is launched by no clock"
    }
  }
  if {[llength $clocks] == 0} {
    lappend failures "$file has no clock pin"
  }
  set summary "[dict size $found] pins, clocks [lsort $clocks], held [lsort $held]"

# ------------------------------------------------------------------
# Netlist, parasitics and constraints of one corner
# ------------------------------------------------------------------

} elseif {$view eq "netlist"} {
  set corner $::env(LAYOUT_VIEW_CORNER)
  set modes  $::env(LAYOUT_VIEW_MODES)
  set file   $views_dir/$top.v

  # The hand-off constraints must stand alone: nothing in them may read
  # another file or name a path of the build machine. A comment may not
  # name one either, since it would tell of a file the chip lacks.
  foreach mode $modes {
    set sdc $views_dir/${top}_$mode.sdc
    set number 0
    foreach line [split [read_text $sdc] \n] {
      incr number
      if {[regexp {(^|[\s\[\{"'=])(/|~/)[A-Za-z0-9._+-]} $line]} {
        lappend failures "$sdc line $number names an absolute path: [string range $line 0 99]"
      }
      if {[regexp {^\s*#} $line]} {
        continue
      }
      if {[regexp {(^|[;\[])\s*(source|include|read_sdc|load|package|cd|exec|open|eval|uplevel|proc|namespace)(\s|\]|$)} $line -> _ command]} {
        lappend failures "$sdc line $number runs $command"
      }
      if {[regexp {\$::env\(|\[\s*info\s+script} $line]} {
        lappend failures "$sdc line $number reads the build environment"
      }
    }
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_verilog $file
  link_design $top

  set found [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $supplies} {
      dict set found $name [get_property $port direction]
    }
  }
  compare_pins $file $found
  set linked [llength [[ord::get_db_block] getInsts]]
  if {$linked != $instance_count} {
    lappend failures "$file links $linked instances, the layout holds $instance_count"
  }

  # Scenes stand before the parasitics are read, so that every scene
  # takes them.
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_libs($corner) $macro_libs]
  }
  set spef $views_dir/${top}_$corner.spef
  read_spef $spef

  # A driver without parasitics is accepted only where its net has no
  # load, as on an unused SRAM output.
  set loaded 0
  set unloaded 0
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "check_views: cannot read the parasitic annotation of $spef"
    }
    if {$partial > 0} {
      lappend failures "$spef annotates $partial drivers in part in mode $mode"
    }
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "check_views: unannotated driver $name is neither a pin nor a port"
      }
      set net [get_nets -quiet -of_objects $pin]
      set others [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      if {$others > 0} {
        incr loaded
        if {$loaded <= 10} {
          lappend failures "$spef leaves $name without parasitics in mode $mode, and its net has $others loads"
        }
      } else {
        incr unloaded
      }
    }
  }
  if {$loaded > 10} {
    lappend failures "[expr {$loaded - 10}] more loaded drivers without parasitics"
  }

  # Every mode's constraints read into the netlist and define clocks on
  # its ports. The slack is shown and not judged here.
  foreach mode $modes {
    set_mode $mode
    read_sdc $views_dir/${top}_$mode.sdc
    set clock_words {}
    foreach clock [all_clocks] {
      set sources [get_property $clock sources]
      if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
        lappend failures "${top}_$mode.sdc defines [get_name $clock] on something other than one port"
      }
      lappend clock_words "[get_name $clock] [format %.0f [get_property $clock period]]"
    }
    if {[llength $clock_words] == 0} {
      lappend failures "${top}_$mode.sdc defines no clock"
    }
    lappend notes [format "%s: clocks %s, setup %.1f, hold %.1f" $mode [join $clock_words ", "] \
      [worst_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
  }
  set file "$file with ${top}_$corner.spef and [join [lmap mode $modes {string cat ${top}_ $mode .sdc}] {, }]"
  set summary "$linked instances, [expr {$unloaded / [llength $modes]}] unloaded drivers without parasitics"

} else {
  error "check_views: unknown view $view"
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

foreach note $notes {
  puts "note  $note"
}
foreach failure [lrange $failures 0 19] {
  puts "miss  $failure"
}
if {[llength $failures] > 0} {
  puts "result  FAIL  $file, [llength $failures] misses"
  exit 1
}
puts "result  pass  $file, $summary, [dict size $ports] signal ports and [llength $supplies] supplies in the layout"
