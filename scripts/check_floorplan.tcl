# ============================================================================
# check_floorplan.tcl : placed strip against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# Targets
# ============================================================================

set plan_north   {u_fill u_work0 u_bin_power u_context}
set plan_south   {u_work1 u_output u_threshold u_metric_store}
set plan_orient  {north R0 south MX}
set plan_spacing 40.0
set plan_keepout 10.0
# NW.b1 spacing between the SRAM and cell NWells, taken to their boxes
set plan_corner  2.42
set plan_util    52.0
set plan_aspect  4.0
set row_height   3.78
set site_width   0.48
# Repair adds buffers and upsizes cells, up to about 15% of the standard-cell
# area (5 points here), so the placed design may sit that far above the
# target. Below it only 2 points are allowed, since a smaller netlist calls
# for a smaller outline.
set util_below   2.0
set util_above   5.0
set plan_layers  {Metal1 Metal5}
set plan_power   {Metal1 Metal5 TopMetal1}

set odb [expr {[info exists ::env(SQM_ODB)] ? $::env(SQM_ODB) : "$build_dir/4_1_spares.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDefUnits])}]
set misses 0

proc result {item passed detail} {
  global misses
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ============================================================================
# Macros by instance name and master
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(\w+)\.u_macro$} [$inst getName] -> bank]} {
    set macro($bank) $inst
  }
}
set wrong {}
dict for {bank master} $macro_master {
  if {![info exists macro($bank)] || [[$macro($bank) getMaster] getName] ne $master} {
    lappend wrong $bank
  }
}
result macros [expr {![llength $wrong] && [array size macro] == [dict size $macro_master]}] \
  "[array size macro] found, missing or of the wrong master: [expr {[llength $wrong] ? $wrong : "none"}]"
if {[llength $wrong]} {
  puts "FAIL floorplan check stopped: macros are missing"
  exit 1
}

# ============================================================================
# Flow settings
# ============================================================================

set differ {}
foreach {name value want} [list \
    north_row      $north_row      $plan_north \
    south_row      $south_row      $plan_south \
    north_orient   $north_orient   [dict get $plan_orient north] \
    south_orient   $south_orient   [dict get $plan_orient south] \
    macro_spacing  $macro_spacing  $plan_spacing \
    macro_keepout  $macro_keepout  $plan_keepout \
    target_util    $target_util_pct $plan_util \
    signal_layers  $signal_layers  $plan_layers] {
  if {$value != $want} {
    lappend differ "$name $value (plan $want)"
  }
}
result settings [expr {![llength $differ]}] \
  "rows, orientations, spacing, keep-out, utilization and layers[expr {[llength $differ] ? ": [join $differ {; }]" : " as planned"}]"

# ============================================================================
# Utilization
# ============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set util_pct  [expr {100.0 * $cell_area / $core_area}]
set util_ok   [expr {$util_pct >= $plan_util - $util_below && $util_pct <= $plan_util + $util_above}]
result utilization $util_ok \
  [format "%.1f%% cells and macros of a %.2f x %.2f um core (target %.0f%%, -%.0f to +%.0f points)" \
    $util_pct [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $plan_util $util_below $util_above]

# ============================================================================
# Outline
# ============================================================================

set width  [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set rows   [expr {$height / $row_height}]
set sites  [expr {$width / $site_width}]
lassign $core_size want_width want_height
set bad {}
if {abs($width - $want_width) > 0.005 || abs($height - $want_height) > 0.005} {
  lappend bad "core_size is $want_width x $want_height"
}
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  lappend bad "not whole rows and sites"
}
if {abs($width / $height - $plan_aspect) > $row_height * $plan_aspect / $height} {
  lappend bad [format "aspect %.3f" [expr {$width / $height}]]
}
result outline [expr {![llength $bad]}] \
  [format "%.2f x %.2f um, %d rows, %d sites, aspect %.3f%s" $width $height [expr {round($rows)}] \
    [expr {round($sites)}] [expr {$width / $height}] [expr {[llength $bad] ? ": [join $bad {, }]" : ""}]]

# ============================================================================
# Macro rows, orientation and order
# ============================================================================

foreach {row banks edge} [list north $plan_north top south $plan_south bottom] {
  set orient [dict get $plan_orient $row]
  set bad {}
  set previous ""
  foreach bank $banks {
    set inst $macro($bank)
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend bad "$bank [$inst getOrient] [$inst getPlacementStatus]"
    }
    if {($edge eq "top" && [$box yMax] != [$core yMax]) || ($edge eq "bottom" && [$box yMin] != [$core yMin])} {
      lappend bad "$bank off the $edge core edge"
    }
    if {$previous ne ""} {
      set gap [expr {([$box xMin] - [[$macro($previous) getBBox] xMax]) / $dbu}]
      if {$gap < $plan_spacing - 0.005} {
        lappend bad "$previous to $bank [format %.2f $gap] um"
      }
    }
    set previous $bank
  }
  result "${row}_row" [expr {![llength $bad]}] \
    "[join $banks {, }] west to east in $orient, $plan_spacing um or more apart[expr {[llength $bad] ? ": [join $bad {; }]" : ""}]"
}

set overlaps {}
set names [lsort [array names macro]]
foreach first $names {
  set a [$macro($first) getBBox]
  if {[$a xMin] < [$core xMin] || [$a xMax] > [$core xMax] || [$a yMin] < [$core yMin] || [$a yMax] > [$core yMax]} {
    lappend overlaps "$first outside the core"
  }
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    set b [$macro($second) getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "$first over $second"
    }
  }
}
result macro_legal [expr {![llength $overlaps]}] \
  [expr {[llength $overlaps] ? [join $overlaps {; }] : "inside the core, none overlapping"}]

# ============================================================================
# Keep-outs on macro pin edges
# ============================================================================

set keepout [expr {round($plan_keepout * $dbu)}]
set bad {}
foreach bank $names {
  set box [$macro($bank) getBBox]
  if {$bank in $plan_north} {
    set want [list [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]]
  } else {
    set want [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]]
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
        [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
      set found 1
    }
  }
  if {!$found} {
    lappend bad $bank
  }
}
result keepouts [expr {![llength $bad]}] \
  "$plan_keepout um placement blockage on every pin edge, missing on: [expr {[llength $bad] ? $bad : "none"}]"

# ============================================================================
# Macro corners
# ============================================================================

set reach   [expr {round($plan_corner * $dbu)}]
set corners {}
set bad {}
foreach bank $names {
  set box [$macro($bank) getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      lappend corners $bank $x $y
      set want [list [expr {max($x - $reach, [$core xMin])}] [expr {max($y - $reach, [$core yMin])}] \
                     [expr {min($x + $reach, [$core xMax])}] [expr {min($y + $reach, [$core yMax])}]]
      set found 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft]} continue
        if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
            [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
          set found 1
        }
      }
      if {!$found} {
        lappend bad "$bank ([um $x], [um $y])"
      }
    }
  }
}
result corner_keepouts [expr {![llength $bad]}] \
  "blockage within $plan_corner um of every macro corner, missing at [llength $bad][expr {[llength $bad] ? ": [lrange $bad 0 3]" : ""}]"

set near {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {bank x y} $corners {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx * $dx + $dy * $dy < $reach * $reach} {
      lappend near "[$inst getName] at $bank ([um $x], [um $y])"
    }
  }
}
result corner_cells [expr {![llength $near]}] \
  "standard cells within $plan_corner um of a macro corner: [llength $near][expr {[llength $near] ? ", [lrange $near 0 3]" : ""}]"

# ============================================================================
# Pin sides
# ============================================================================

set north_end  [[$macro([lindex $plan_north end]) getBBox] xMax]
set south_west [[$macro([lindex $plan_south 0]) getBBox] xMin]
set bad {}
set counts {west 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend bad "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  if {[regexp {_clk$|_rst_n$|^scan_} $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[string match fe_* $name]} {
    set ok [expr {$side eq "south" && $x < $south_west}]
  } elseif {[string match host_* $name]} {
    set ok [expr {$side eq "north" && $x > $north_end}]
  } else {
    set ok 0
  }
  if {$ok} {
    dict incr counts $side
  } else {
    lappend bad "$name on $side at ([um $x], [um $y])"
  }
}
result pin_sides [expr {![llength $bad]}] \
  "clocks, resets and scan west [dict get $counts west], fe south-west [dict get $counts south], host north-east [dict get $counts north][expr {[llength $bad] ? "; misplaced: [lrange $bad 0 5]" : ""}]"

# ============================================================================
# Routing layers
# ============================================================================

set low  [[$tech findLayer [lindex $plan_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $plan_layers 1]] getRoutingLevel]
set stored_low  [$block getMinRoutingLayer]
set stored_high [$block getMaxRoutingLayer]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pins_inside 1
foreach layer [dict keys $pin_layers] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $low || $level > $high} {
    set pins_inside 0
  }
}
result routing_layers [expr {$stored_low == $low && $stored_high == $high && $pins_inside}] \
  "signals on [join $plan_layers ..] (database levels $stored_low..$stored_high), pins on [dict keys $pin_layers]"

# ============================================================================
# Power grid layers
# ============================================================================

set bad {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni $plan_power} {
      lappend bad "$net_name on $layer"
    }
  }
  foreach layer $plan_power {
    if {![dict exists $layers $layer]} {
      lappend bad "$net_name has no $layer"
    }
  }
  set pin_layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $pin_layers] ne "TopMetal1"} {
    lappend bad "$net_name pins on [dict keys $pin_layers]"
  }

  # Metal5 straps cross every SRAM and drop onto its Metal4 supply pins
  foreach bank $names {
    set box [$macro($bank) getBBox]
    set straps 0
    set drops 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] ||
            [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
          incr straps
        } elseif {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal4"} {
            incr drops
          }
        }
      }
    }
    if {!$straps || !$drops} {
      lappend bad "$bank $net_name: $straps Metal5 straps, $drops vias to Metal4"
    }
  }
}
result power_layers [expr {![llength $bad]}] \
  "rails Metal1, SRAM straps Metal5, straps and pins TopMetal1, nothing on TopMetal2[expr {[llength $bad] ? ": [lrange $bad 0 5]" : ""}]"

# ============================================================================
# Scan
# ============================================================================

set plain {}
set scan 0
set spare 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare [string match sg13g2_sdf* $master]
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, $spare spare flops, [llength $plain] plain flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> way index]} {
    dict lappend ports $way $index
  }
}
set complete 1
foreach way {in out} {
  if {![dict exists $ports $way] || [lsort -integer [dict get $ports $way]] ne {0 1 2 3 4 5 6 7}} {
    set complete 0
  }
}
result scan_ports $complete "scan_in and scan_out, 8 each, for 8 chains"

# Chains are traced from each scan_in through buffers that repair may add
set pass_cells {sg13g2_buf_* sg13g2_dlygate*}

proc is_pass_cell {inst} {
  global pass_cells
  foreach pattern $pass_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      } elseif {[is_pass_cell $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Planned clock of each chain
set chain_clocks {}
dict for {clock count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Trace each chain
set broken {}
set mixed {}
set sync_ends {}
set stitched 0
set visited [dict create]
foreach clock [dict keys $scan_chains] {
  set domain_lengths($clock) {}
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set want_clock [lindex $chain_clocks $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $index after [expr {$last eq "" ? "scan_in" : $last}] reaches [llength $loads] scan inputs"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        lappend broken "chain $index ends on [$load getName]"
      } elseif {[string match $sync_first_stage $last]} {
        lappend sync_ends "chain $index on $last"
      }
      break
    }
    set inst [$load getInst]
    set last [$inst getName]
    if {[dict exists $visited $last]} {
      lappend broken "chain $index meets $last a second time"
      break
    }
    dict set visited $last $index
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ne $want_clock} {
      lappend mixed "chain $index: $last on '$clock'"
    }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend domain_lengths($want_clock) $length
  incr stitched $length
}

set spread {}
foreach clock [dict keys $scan_chains] {
  set lengths [lsort -integer $domain_lengths($clock)]
  lappend spread "$clock [join $domain_lengths($clock) /]"
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    lappend broken "$clock chains unbalanced"
  }
}
if {$stitched != $scan_flops} {
  lappend broken "$stitched of $scan_flops scan flops in chains"
}
result scan_chains [expr {![llength $broken]}] \
  "[llength $chain_clocks] chains from scan_in to scan_out, lengths [join $spread {, }][expr {[llength $broken] ? ": [lrange $broken 0 4]" : ""}]"
result scan_clocks [expr {![llength $mixed]}] \
  "each chain on one clock root as planned[expr {[llength $mixed] ? ": [llength $mixed] flops off, [lrange $mixed 0 2]" : ""}]"
result scan_ends [expr {![llength $sync_ends]}] \
  "no chain ends on a synchronizer first stage[expr {[llength $sync_ends] ? ": $sync_ends" : ""}]"

# Every scan enable pin reaches the scan_en port, through buffers at most
set loose {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_pass_cell [$driver getInst]]} {
      set net NULL
      break
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
result scan_enable [expr {![llength $loose]}] \
  "SCE of every scan flop on scan_en[expr {[llength $loose] ? ": [llength $loose] not, [lrange $loose 0 2]" : ""}]"

# ============================================================================
# Spare cells
# ============================================================================

source scripts/check_spares.tcl

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
  puts "FAIL floorplan check: $misses item(s) missed in $odb"
  exit 1
}
puts "PASS floorplan check: $odb"
