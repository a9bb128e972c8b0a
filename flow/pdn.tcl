# ==================================================================
# pdn.tcl : scan swap and power grid from M1 to M9
# ==================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/floorplan_settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

# Floorplan and scan flops
read_db $layout_dir/floorplan.odb
source $flow_dir/scan_swap.tcl

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# M5 straps stand only 2.16 um apart, because most of the static drop
# lies along the M1 and M2 rails and their via stacks.
add_pdn_stripe -grid core -layer M1 -width 0.018                                 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                                 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 5.40 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.40 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.40 -offset 1.000

# Cuts between M6 and M7 and between M8 and M9 are spread wider than
# the generator's default, because its arrays break the kit's cut
# spacing on V6 and the wire rules on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# Macro supply pins on M4 join the core's M5 straps over the macros.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_pg_pins
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------

# Connectivity
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $layout_dir/pdn.odb
write_def $layout_dir/pdn.def
