# ==================================================================
# synth.tcl : gatesyn synthesis of enargite_enc
# ==================================================================

# Words name=value set options, all others are RTL files.
set rtl_files {}
foreach word $argv {
    if {[regexp {^([A-Za-z_]+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {top tech out sdc sdc_dir threads effort reset_synchronizers} {
    if {![info exists option($key)]} {
        error "synth.tcl: option $key= is missing"
    }
}
if {![llength $rtl_files]} {
    error "synth.tcl: no RTL files"
}
set top $option(top)

source $option(tech)/tech.tcl
source $option(tech)/settings.tcl
set_thread_count $option(threads)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
foreach file $synthesis_libs(SS) {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}

set stream [open $option(tech)/dont_use_synthesis.txt]
set_dont_use [split [string trim [read $stream]] "\n"]
close $stream

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach file $macro_lefs {
    read_lef $file
}
source $option(tech)/layer_rc.tcl

# Signal wires as the mean of the four lower routing layers
set_wire_rc -signal -layers {M2 M3 M4 M5}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that the register
# by register checks of sign-off and equivalence pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach name [array names option parameter_*] {
    lappend read_options -parameter [string range $name 10 end]=$option($name)
}
read_rtl {*}$read_options {*}$rtl_files

# Each reset synchronizer keeps its own cells, so that the case analysis
# on scan_mode cuts the pin's bypass in functional timing.
set reset_synchronizers [get_cells $option(reset_synchronizers)]
if {[llength $reset_synchronizers] != 2} {
    error "synth.tcl: expected two reset synchronizers at $option(reset_synchronizers)"
}
set_dont_touch $reset_synchronizers

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set synthesis_margin_ps $stage_margin_ps(synthesis)
read_sdc -read_dir $option(sdc_dir) $option(sdc)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort $option(effort)

write_netlist $option(out)/$top.v
report_results                          > $option(out)/results.txt
report_checks -path_count 20 -digits 1  > $option(out)/paths.txt
report_checks -path_count 2000 -slack_max 0 -format end -digits 1 > $option(out)/late_endpoints.txt
report_estimate                         > $option(out)/estimate.txt
report_cell_usage                       > $option(out)/cell_usage.txt
report_self_check                       > $option(out)/self_check.txt

# ------------------------------------------------------------------
# Cell summary
# ------------------------------------------------------------------

array set count {LVT 0 SLVT 0 RVT 0 macro 0 flop 0 clock_gate 0 latch 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        incr count(macro)
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        error "synth.tcl: $master is no ASAP7 cell"
    }
    incr count([dict get {L LVT SL SLVT R RVT} $tag])
    if {[regexp {^(DFF|SDF)} $master]} {
        incr count(flop)
    } elseif {[regexp {^ICG} $master]} {
        incr count(clock_gate)
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        incr count(latch)
    }
}
set cells [expr {$count(LVT) + $count(SLVT) + $count(RVT)}]
set slvt_share [expr {$cells ? double($count(SLVT)) / $cells : 0.0}]

set stream [open $option(out)/cells.txt w]
puts $stream [format "%-30s %s" "netlist" $option(out)/$top.v]
puts $stream [format "%-30s %s" "parameters" [join [lmap name [lsort [array names option parameter_*]] {
    string cat [string range $name 10 end]=$option($name)
}]]]
puts $stream [format "%-30s %d" "cells" $cells]
foreach vt {LVT SLVT RVT} {
    puts $stream [format "%-30s %d" "cells_$vt" $count($vt)]
}
puts $stream [format "%-30s %.4f" "slvt_share" $slvt_share]
puts $stream [format "%-30s %.4f" "slvt_max_share" $slvt_max_share]
puts $stream [format "%-30s %d" "flops" $count(flop)]
puts $stream [format "%-30s %d" "clock_gates" $count(clock_gate)]
puts $stream [format "%-30s %d" "latches" $count(latch)]
puts $stream [format "%-30s %.2f" "cell_area_um2" $cell_area]
puts $stream [format "%-30s %d" "macros" $count(macro)]
puts $stream [format "%-30s %.2f" "macro_area_um2" $macro_area]
puts $stream [format "%-30s %.1f" "worst_slack_ideal_ps" [worst_slack -max]]
puts $stream [format "%-30s %.1f" "total_negative_slack_ideal_ps" [total_negative_slack -max]]
close $stream
