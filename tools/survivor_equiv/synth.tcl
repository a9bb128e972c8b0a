# ==================================================================
# synth.tcl : gatesyn run of a mutant for its eqcheck
# ==================================================================

# Words: key=value options, then the RTL files. No constraints are read,
# so the netlist is built for area. The registers keep their names and
# polarity, so that the stages pair them with the reference.
set rtl_files {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {top out stages threads libs parameters boxed} {
    if {![info exists option($key)]} {
        error "synth.tcl: option $key= is missing"
    }
}
if {![llength $rtl_files]} {
    error "synth.tcl: no RTL files"
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set_thread_count $option(threads)
foreach file $option(libs) {
    read_liberty $file
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $option(top)]
foreach parameter $option(parameters) {
    lappend read_options -parameter $parameter
}
foreach module $option(boxed) {
    lappend read_options -blackbox $module
}
if {[llength $option(boxed)]} {
    lappend read_options -boxes_by_parameters
}
read_rtl {*}$read_options {*}$rtl_files

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort low -stages $option(stages)
write_netlist $option(out)
