# ============================================================================
# spares.tcl : spare cell clusters on a grid
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

load_stage $build_dir/4_global_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Grid
# ============================================================================

set grid [spare_grid $block]
puts "spare grid: [llength $grid] clusters, [llength [spare_columns $block]] columns"

# ============================================================================
# Cluster contents
# ============================================================================

# Cells in placing order, flop and ties last so that they sit in the
# cluster's top row next to the gates that they feed
set members {}
foreach {kind master count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master]
  }
}
set low_inputs 0
foreach {kind master count} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no master $master"
  }
  foreach mterm [$cell getMTerms] {
    if {[spare_tied_input $kind [$mterm getName] [$mterm getIoType] [$mterm getSigType]]} {
      incr low_inputs $count
    }
  }
}
set low_ties [expr {($low_inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set index 0} {$index < $low_ties} {incr index} {
  lappend members [list tielo $index [lindex $synth_tie_low 0]]
}
lappend members [list tiehi 0 [lindex $synth_tie_high 0]]
puts "spare cluster: [llength $members] cells, $low_inputs inputs on $low_ties low ties"

# ============================================================================
# Rows of the core
# ============================================================================

set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [$site getHeight]
set site_w [$site getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# ============================================================================
# Clusters
# ============================================================================

# Each cluster is laid out in three short rows around its grid point. The
# legalizer of the next stage then fits it among the placed cells.
set total_width 0
foreach member $members {
  incr total_width [[$db findMaster [lindex $member 2]] getWidth]
}
set line_width [expr {$total_width / 3}]

set created 0
foreach point $grid {
  lassign $point column row x_um y_um region
  set prefix spare_${column}_${row}
  set clock_net [spare_clock_net $block $region]

  set x0 [expr {round($x_um * $dbu) - $line_width / 2}]
  set y0 [expr {round($y_um * $dbu) - $row_h}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_w) * $site_w}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_h) * $row_h}]
  set x $x0
  set y $y0

  set cells {}
  foreach member $members {
    lassign $member kind index master
    set cell [$db findMaster $master]
    if {$x - $x0 + [$cell getWidth] > $line_width + 4 * $site_w} {
      set x $x0
      incr y $row_h
    }
    set inst [odb::dbInst_create $block $cell ${prefix}_${kind}_$index]
    if {[dict exists $row_orient $y]} {
      $inst setOrient [dict get $row_orient $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$cell getWidth]
    dict set cells ${kind}_$index $inst
    incr created
  }

  # Ties
  set low_nets {}
  for {set index 0} {$index < $low_ties} {incr index} {
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [[dict get $cells tielo_$index] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells tiehi_0] findITerm L_HI] connect $high_net

  set loads 0
  dict for {name inst} $cells {
    set kind [lindex [split $name _] 0]
    if {$kind in {tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin   [$mterm getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {[spare_tied_input $kind $pin [$mterm getIoType] [$mterm getSigType]]} {
        $iterm connect [lindex $low_nets [expr {$loads / $spare_tie_loads}]]
        incr loads
      }
    }
  }
}
puts "spare cells created: $created"

# ============================================================================
# Supplies and protection
# ============================================================================

# global_connect passes over dont_touch cells, so the supplies are joined
# first. Repair must neither size nor remove a spare, and the tie nets must
# keep their cluster's own ties.
global_connect
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match *_flop_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells kept from repair: $kept"

check_unconstrained
estimate_parasitics -placement
report_stage 4_1_spares
write_stage 4_1_spares
