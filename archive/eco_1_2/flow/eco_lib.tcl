# ============================================================================
# eco_lib.tcl : procedures shared by the latched-flags ECO sessions
# ============================================================================

set antenna_diode      sg13g2_antennanp
set antenna_margin     40
set antenna_fixes      3
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations   64

# Every cell that stands is locked wherever a step legalizes, so that only
# the cells of that step move, and placed as before afterwards
proc lock_cells {cells} {
  global locked
  set locked {}
  foreach inst $cells {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_cells {} {
  global locked
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# A start cell keeps a new size only where it fits at its origin, and its
# nets are routed again. Returns the names of the cells that keep it.
proc keep_fitting_sizes {start_cells} {
  set block [ord::get_db_block]
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set resized {}
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set fits 1
    foreach other [dict get $row_cells [$box yMin]] {
      lassign $other x_min x_max neighbour
      if {$neighbour ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend resized $name
    } else {
      $inst swapMaster [[ord::get_db] findMaster [dict get $start_cells $name]]
      incr reverted
    }
  }
  puts "start cells resized in place: [llength $resized], sizes taken back where they would overlap: $reverted"
  return $resized
}

# Fill, detailed route and antenna repair, which routes again after each
# round of diodes. Returns the number of router violations left.
proc route_in_detail {drc_report} {
  global fill_cells route_iterations antenna_fixes antenna_diode antenna_margin antenna_log
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  set clock_nets [sta::find_all_clk_nets]
  for {set round 0} {$round <= $antenna_fixes} {incr round} {
    utl::teeStringBegin
    check_antennas
    set antenna_log [utl::teeStringEnd]
    if {[regexp {Found 0 net violations} $antenna_log] || $round == $antenna_fixes} break
    # A diode on a kept clock net stops repair_antennas (ODB-0373)
    foreach net $clock_nets {
      unset_dont_touch [get_nets [$net getName]]
    }
    remove_fillers
    lock_cells [[ord::get_db_block] getInsts]
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    unlock_cells
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  }
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "router violations: $violations"
  return $violations
}

proc extract_to {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  read_corner_spefs $spef
}
