# ==================================================================
# extract.tcl : routed parasitics from a DEF in the open timer
# ==================================================================

set tech_dir $::env(LAYOUT_TECH_DIR)
source $tech_dir/tech.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_EXTRACT_DEF)

# ------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------

# The kit's technology LEF gives the cut layers no resistance, so each
# cut takes the value of the flow's layer table, in ohms.
set table [open $tech_dir/layer_rc.tcl]
set cuts 0
foreach line [split [read $table] "\n"] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "extract: the layer table names the cut $via, which the LEF lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $table
if {$cuts == 0} {
  error "extract: no via resistance found in $tech_dir/layer_rc.tcl"
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
write_spef $::env(LAYOUT_EXTRACT_SPEF)
if {![file isfile $::env(LAYOUT_EXTRACT_SPEF)] || [file size $::env(LAYOUT_EXTRACT_SPEF)] == 0} {
  error "extract: no SPEF written from $::env(LAYOUT_EXTRACT_DEF)"
}
puts "extract: $::env(LAYOUT_EXTRACT_SPEF) from $::env(LAYOUT_EXTRACT_DEF), $cuts cut layers"
