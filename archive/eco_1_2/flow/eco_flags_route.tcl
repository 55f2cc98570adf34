# ============================================================================
# eco_flags_route.tcl : shift hold and routing of the latched-flags ECO
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/eco_lib.tcl

# ============================================================================
# ECO settings
# ============================================================================

set shift_hold_margin  0.10

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/8_1_eco.odb
read_checked_sdc $shift_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]


# ============================================================================
# Shift hold on the new chain links
# ============================================================================

# The new registers sit on other clock leaves than the flops around them,
# so each new link is timed in shift at both corners and delayed where
# its hold falls short. Nothing else may change here.
estimate_parasitics -placement
read_corner_spefs $build_dir/base_untouched.spef

set link_flops [read_lines $build_dir/eco_scan_links.txt]
proc report_links {title} {
  global link_flops
  foreach corner {slow fast} {
    set worst {}
    foreach name $link_flops {
      set path [find_timing_paths -to [get_pins $name/SCD] -path_delay min -corner $corner]
      if {$path eq ""} {
        fail "no shift hold path to $name/SCD"
      }
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    puts [format "shift hold on the new chain links, %s, %s: %.3f ns at %s" $title $corner {*}$worst]
  }
}
report_links "before"

set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set scan_link 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [[$iterm getInst] getName] in $link_flops} {
      set scan_link 1
    }
  }
  if {!$scan_link} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
remove_fillers
set standing [[ord::get_db_block] getInsts]
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
foreach net $kept_nets {
  $net setDoNotTouch 0
}
report_links "after"

lock_cells $standing
detailed_placement
unlock_cells

# Delay cells on the chain links are routed globally with the rest of the
# ECO's nets, which the first session routed globally
global_route -end_incremental
global_connect

# ============================================================================
# Detailed routing
# ============================================================================

set violations [route_in_detail $build_dir/reports/8_2_eco_drc.rpt]

# ============================================================================
# Output
# ============================================================================

write_db $build_dir/8_2_eco.odb
extract_to $build_dir/8_2_eco.spef
report_links "routed"

if {$violations} {
  fail "$violations router violations, see $build_dir/reports/8_2_eco_drc.rpt"
}
if {![regexp {Found 0 net violations} $antenna_log]} {
  fail "antenna violations after the ECO"
}
