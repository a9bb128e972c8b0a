# ==================================================================
# spare_remap.tcl : gatesyn remapping of a change onto spare kinds
# ==================================================================

# Words name=value set options: cone= (Verilog of the change's logic),
# masters= (file of the spare masters), tech= and out= (netlist).
foreach word $argv {
    if {![regexp {^([A-Za-z_]+)=(.*)$} $word -> key value]} {
        error "spare_remap.tcl: $word is not name=value"
    }
    set option($key) $value
}
foreach key {cone masters tech out} {
    if {![info exists option($key)]} {
        error "spare_remap.tcl: option $key= is missing"
    }
}

source $option(tech)/tech.tcl
set_thread_count 1

foreach file $synthesis_libs(SS) {
    read_liberty $file
}

# Only the spare logic kinds may be used. The delay cells stay free for
# hold repair by hand.
set stream [open $option(masters)]
set masters [split [string trim [read $stream]] "\n"]
close $stream
set logic_masters [lsearch -all -inline -not -glob $masters HB*]
if {![llength $logic_masters]} {
    error "spare_remap.tcl: $option(masters) names no logic cell"
}
set_dont_use [get_lib_cells */*]
unset_dont_use $logic_masters

read_rtl -top eco_cone $option(cone)

# The spares lie tens of microns apart, so every level of logic costs a
# wire: a short period keeps the cone shallow at the price of a few
# cells.
synthesize -period 300 -effort high
write_netlist -flat -noattr $option(out)
report_cell_usage
