# ============================================================================
# views.tcl : Liberty timing model at one corner
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# One corner is loaded per session. With several loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(SQM_CORNER)
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set_thread_count $thread_count
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The model is written without the port driving cell, which the timer would
# otherwise count into every input arc of the model.
set ::clock_tree_built 1
set ::sqm_model_view 1
read_checked_sdc $func_sdc
source $rc_script
read_spef $build_dir/views/sqm.spef

write_timing_model -library_name sqm_$corner -cell_name sqm $build_dir/views/sqm_$corner.lib
puts "liberty: $build_dir/views/sqm_$corner.lib"
