# ============================================================================
# views.tcl : parasitics and Liberty timing model at one corner
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# Corner
# ============================================================================

# The typical corner serves only the hand-off model
set cell_lib(typ)    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_suffix(typ) typ_1p20V_25C
set sram_lib(typ)    {}
foreach master $sram_masters {
  lappend sram_lib(typ) $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix(typ).lib
}

# One corner is loaded per session. With several loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(SQM_CORNER)
if {$corner ni {slow typ fast}} {
  fail "unknown corner $corner"
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules are nominal only. The slow and fast parasitics
# take every capacitance 12% higher and lower, the spread of the kit's other
# rule sets, which is also the spread that sign-off times with.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal_spef $build_dir/views/sqm.spef
set corner_spef  $build_dir/views/sqm_$corner.spef

set input [open $nominal_spef r]
set text [read $input]
close $input
set unit_at [string first "*C_UNIT 1 PF" $text]
if {$unit_at < 0} {
  fail "$nominal_spef has no *C_UNIT 1 PF line"
}
set text [string replace $text $unit_at [expr {$unit_at + 11}] "*C_UNIT $capacitance_scale PF"]
set output [open $corner_spef w]
puts -nonewline $output $text
close $output
unset text
puts "spef: $corner_spef"

# ============================================================================
# Timing model
# ============================================================================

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
read_spef $corner_spef

set model $build_dir/views/sqm_$corner.lib
write_timing_model -library_name sqm_$corner -cell_name sqm $model

# Banner naming the generator. Liberty comments are not compared when the
# committed model is held to a rebuilt one.
set input [open $model r]
set text [read $input]
close $input
set rule [string repeat = 76]
set output [open $model w]
puts $output "/* $rule"
puts $output " * sqm_$corner.lib : sqm timing model, written by flow/views.tcl"
puts $output " * $rule */"
puts $output ""
puts -nonewline $output $text
close $output
puts "liberty: $model"
