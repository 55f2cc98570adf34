# ============================================================================
# final.tcl : final database, netlist, parasitics and abstract
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
load_stage $build_dir/8_3_eco.odb

# ============================================================================
# Checks before hand-off
# ============================================================================

set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antenna_log]} {
  fail "antenna violations in the final database"
}

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches
file mkdir $build_dir/views
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/views/sqm.v
write_verilog -include_pwr_gnd $build_dir/views/sqm_pg.v

# ============================================================================
# Abstract
# ============================================================================

set abstract $build_dir/views/sqm.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Banner naming the generator. The sign-off command compares a committed LEF
# with the rebuilt one word for word, so the banner is written here and not
# added when the abstract is released.
set input [open $abstract r]
set text [read $input]
close $input
set rule [string repeat = 76]
set output [open $abstract w]
puts $output "# $rule"
puts $output "# sqm.lef : sqm abstract, written by flow/final.tcl"
puts $output "# $rule"
puts $output ""
puts -nonewline $output $text
close $output

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/views/sqm.spef
# Each corner reads the extraction scaled as sign-off scales it, as the ECO
# rounds and the clock report do; the scaled copies stay out of views/.
file copy -force $build_dir/views/sqm.spef $build_dir/final.spef
read_corner_spefs $build_dir/final.spef
report_stage 9_final
