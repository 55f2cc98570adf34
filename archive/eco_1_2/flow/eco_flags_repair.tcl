# ============================================================================
# eco_flags_repair.tcl : routed repair of the latched-flags ECO
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/eco_lib.tcl

# ============================================================================
# ECO settings
# ============================================================================

# The copied cones are placed and repaired on estimates, and their routed
# wires run longer. This round repairs them on the extracted wiring, with
# the margin of the base flow's ECO rounds.
set setup_margin_eco   0.10
set hold_margin_eco    0.03

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/8_2_eco.odb
read_checked_sdc $func_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]
read_corner_spefs $build_dir/8_2_eco.spef
puts "before the routed repair"
report_corners

# ============================================================================
# Cells and nets of the ECO
# ============================================================================

# The ECO's nets are those of its own cells and the start nets that it
# touched. Everything else is kept, and so is every start cell off those
# nets. Clock nets keep their wiring.
set eco_cells [dict create]
foreach name [read_lines $build_dir/eco_added_cells.txt] {
  dict set eco_cells $name 1
}
set eco_nets [dict create]
foreach name [read_lines $build_dir/eco_touched_nets.txt] {
  dict set eco_nets $name 1
}
foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}

remove_fillers
set start_cells [dict create]
set kept {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $eco_cells [$inst getName]]} continue
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $eco_nets [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
set kept_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
repair_design_free_scan
repair_timing -setup -setup_margin $setup_margin_eco -max_utilization $repair_max_util {*}$kept_moves
repair_timing -hold -hold_margin $hold_margin_eco -max_utilization $repair_max_util {*}$kept_moves

# Cells that stood before this round keep their places; a start cell of
# release 1.1 keeps a new size only where it fits
set release_cells [dict create]
dict for {name master} $start_cells {
  if {![dict exists $eco_cells $name]} {
    dict set release_cells $name $master
  }
}
set resized [keep_fitting_sizes $release_cells]
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]} {
    lappend standing $inst
  }
}
lock_cells $standing
detailed_placement
unlock_cells

set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco repair: $changed new or resized cells, [dict size $rerouted] nets routed again"
global_route -end_incremental
global_connect

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach object $kept {
  $object setDoNotTouch 1
}

# ============================================================================
# Detailed routing and output
# ============================================================================

set violations [route_in_detail $build_dir/reports/8_3_eco_drc.rpt]

# final.tcl takes the last ECO round's database under this name
write_db $build_dir/8_3_eco.odb
extract_to $build_dir/8_3_eco.spef
puts "after the routed repair"
report_corners

if {$violations} {
  fail "$violations router violations, see $build_dir/reports/8_3_eco_drc.rpt"
}
if {![regexp {Found 0 net violations} $antenna_log]} {
  fail "antenna violations after the ECO"
}
