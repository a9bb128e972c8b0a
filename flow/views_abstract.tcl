# ==================================================================
# views_abstract.tcl : abstract LEF of the final layout
# ==================================================================

set views_dir $::env(LAYOUT_VIEWS_DIR)
set top       $::env(LAYOUT_TOP)
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/final.odb
write_abstract_lef $views_dir/$top.lef
