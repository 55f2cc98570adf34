# ============================================================================
# check_spares.tcl : spare clusters against the spare grid
# ============================================================================

# Sourced by check_floorplan.tcl, or run alone on a later database
set standalone [expr {![info exists misses]}]
if {$standalone} {
  source flow/settings.tcl
  source flow/lib.tcl
  set odb $::env(SQM_ODB)
  read_db $odb
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]
  set misses 0
  proc result {item passed detail} {
    global misses
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
      incr misses
    }
  }
}

# ============================================================================
# Planned grid
# ============================================================================

# The specification's spare grid (Stitchwort-SQM Architecture Plan, section
# 10.2): about 150 um along the strip and about 140 um across the band, four
# rows in the band and one in each pin gap. The strip's 3,728.16 um core
# takes 25 columns, so the pitch along it is 149.13 um. The band rows are
# centred on the core, and each gap row lies in the middle of the 136.97 um
# deep macro row beside its gap. The gap columns are those whose cluster
# clears every macro and its keep-out.
set plan_columns   25
set plan_pitch_x   [expr {3728.16 / $plan_columns}]
set plan_pitch_y   140.0
set plan_band_rows 4
set plan_gap_depth 136.97
set plan_gap_rows {
  fe_clk    0  6
  host_clk 20 24
}

set core        [$block getCoreArea]
set core_x      [expr {[$core xMin] / $dbu}]
set core_y      [expr {[$core yMin] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

lassign $plan_gap_rows south_clock south_first south_last north_clock north_first north_last
set rows [list [list 0 [expr {$core_y + $plan_gap_depth / 2}] $south_clock $south_first $south_last]]
for {set row 1} {$row <= $plan_band_rows} {incr row} {
  set y [expr {$core_y + $core_height / 2 + ($row - ($plan_band_rows + 1) / 2.0) * $plan_pitch_y}]
  lappend rows [list $row $y core_clk 0 [expr {$plan_columns - 1}]]
}
lappend rows [list [expr {$plan_band_rows + 1}] [expr {$core_y + $core_height - $plan_gap_depth / 2}] \
                $north_clock $north_first $north_last]

set grid {}
foreach entry $rows {
  lassign $entry row y region first last
  for {set column $first} {$column <= $last} {incr column} {
    lappend grid [list $column $row [expr {$core_x + ($column + 0.5) * $plan_pitch_x}] $y $region]
  }
}

# ============================================================================
# Spares in use
# ============================================================================

# An ECO database comes with the list of the spares that its change took,
# one cell a line, named by SQM_SPARES_USED. Exactly those may have loaded
# outputs, inputs off their ties, a reset off the high tie and dont_touch
# cleared. Without a list no spare may be in use.
set used_file [expr {[info exists ::env(SQM_SPARES_USED)] ? $::env(SQM_SPARES_USED) : ""}]
set used {}
set used_faults {}
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    lappend used_faults "no list $used_file"
  } else {
    set file [open $used_file]
    set number 0
    foreach line [split [read $file] \n] {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      if {[llength [regexp -all -inline {\S+} $line]] != 1} {
        lappend used_faults "line $number is not one cell name"
      } elseif {[dict exists $used $line]} {
        lappend used_faults "$line listed twice"
      } else {
        dict set used $line 1
      }
    }
    close $file
  }
}

proc is_used {name} {
  global used
  return [dict exists $used $name]
}

# ============================================================================
# Clusters by grid position
# ============================================================================

set expected {}
foreach {kind master count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    dict set expected ${kind}_$index $master
  }
}
set low_count 0
foreach {kind master count} $spare_cells {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[spare_tied_input $kind [$mterm getName] [$mterm getIoType] [$mterm getSigType]]} {
      incr low_count $count
    }
  }
}
set low_ties [expr {($low_count + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set index 0} {$index < $low_ties} {incr index} {
  dict set expected tielo_$index [lindex $synth_tie_low 0]
}
dict set expected tiehi_0 [lindex $synth_tie_high 0]

set cluster_of {}
set spare_count 0
set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {![regexp {^spare_(\d+)_(\d+)_(\w+_\d+)$} [$inst getName] -> column row member]} continue
  dict set cluster_of "$column $row" $member $inst
  incr spare_count
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

foreach name [dict keys $used] {
  if {![regexp {^spare_(\d+)_(\d+)_(\w+_\d+)$} $name -> column row member] ||
      ![dict exists $cluster_of "$column $row" $member]} {
    lappend used_faults "$name is no spare cell"
    dict unset used $name
  }
}

# ============================================================================
# Grid
# ============================================================================

# Every planned grid point holds a whole cluster, each cell within half a
# pitch of the point. A cluster that the legalizer pushed out of a full
# region, past twice its own spread, is listed by its farthest cell.
set missing {}
set partial {}
set far     {}
set away    {}
set moved   {}
set farthest 0.0
set clusters {}
foreach point $grid {
  lassign $point column row x y region
  set key "$column $row"
  dict set clusters $key $point
  if {![dict exists $cluster_of $key]} {
    lappend missing spare_${column}_$row
    continue
  }
  set cells [dict get $cluster_of $key]
  set wrong {}
  dict for {member master} $expected {
    if {![dict exists $cells $member] || [[[dict get $cells $member] getMaster] getName] ne $master} {
      lappend wrong $member
    }
  }
  if {[dict size $cells] != [dict size $expected]} {
    lappend wrong "[dict size $cells] cells"
  }
  if {[llength $wrong]} {
    lappend partial "spare_${column}_$row: [lrange $wrong 0 3]"
  }
  set worst 0.0
  set distant 0
  dict for {member inst} $cells {
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$dx > $plan_pitch_x / 2 || $dy > $plan_pitch_y / 2} {
      lappend far "spare_${column}_${row}_$member"
      set distant 1
    }
    set worst [expr {max($worst, hypot($dx, $dy))}]
  }
  if {$distant && ![llength $wrong]} {
    lappend away spare_${column}_$row
  }
  set farthest [expr {max($farthest, $worst)}]
  if {$worst > 2 * $spare_clear} {
    lappend moved [format "spare_%d_%d %.0f um" $column $row $worst]
  }
}
set strays {}
foreach key [dict keys $cluster_of] {
  if {![dict exists $clusters $key]} {
    lappend strays "spare_[join $key _]"
  }
}
result spare_grid [expr {![llength $missing] && ![llength $partial] && ![llength $far] && ![llength $strays]}] \
  [format "%d of %d planned points (%d columns at %.2f um, %d band rows at %.0f um, a row in each pin gap) hold a whole cluster of %d cells within half a pitch, %d spare cells, %.0f um2 (%.2f%% of %.0f um2 standard-cell area), farthest cell %.1f um from its point%s%s%s%s" \
    [expr {[llength $grid] - [llength $missing] - [llength $partial] - [llength $away]}] [llength $grid] \
    $plan_columns $plan_pitch_x $plan_band_rows $plan_pitch_y [dict size $expected] \
    $spare_count \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $farthest \
    [expr {[llength $missing] ? ", missing: [lrange $missing 0 4]" : ""}] \
    [expr {[llength $partial] ? ", incomplete: [lrange $partial 0 2]" : ""}] \
    [expr {[llength $far] ? ", over half a pitch away: [llength $far], [lrange $far 0 2]" : ""}] \
    [expr {[llength $strays] ? ", off the grid: [lrange $strays 0 4]" : ""}]]
if {[llength $moved]} {
  puts "     spare clusters moved over [expr {2 * $spare_clear}] um by the legalizer: [llength $moved]: [lrange $moved 0 9]"
}

# ============================================================================
# Ties, outputs and clocks
# ============================================================================

set tie_faults    {}
set loaded        {}
set on_clock      {}
set flop_faults   {}
set kept_faults   {}
set most_loads    0
set in_use        {}
dict for {key cells} $cluster_of {
  set prefix spare_[join $key _]
  set region [expr {[dict exists $clusters $key] ? [lindex [dict get $clusters $key] 4] : ""}]

  # Tie nets feed only their own cluster, within the load limit. A listed
  # tie cell may also feed the change.
  set own_low {}
  dict for {member inst} $cells {
    if {![string match tie* $member]} continue
    set name [$inst getName]
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      if {![is_used $name]} {
        lappend tie_faults "$prefix $member drives nothing"
      }
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
        if {[is_used $name]} {
          dict set in_use $name 1
        } else {
          lappend tie_faults "[$net getName] feeds [[$iterm getInst] getName]"
        }
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend tie_faults "[$net getName] reaches a port"
    }
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > $spare_tie_loads} {
      lappend tie_faults "[$net getName] has $loads loads"
    }
    if {[string match tielo* $member]} {
      dict set own_low [$net getName] 1
    } else {
      set own_high [$net getName]
    }
  }

  dict for {member inst} $cells {
    set kind [lindex [split $member _] 0]
    set name [$inst getName]
    set listed [is_used $name]

    # dont_touch on every cell but the flop, cleared on a spare in use
    if {!$listed && [$inst isDoNotTouch] != ($kind ne "flop")} {
      lappend kept_faults "$name dont_touch [$inst isDoNotTouch]"
    }
    if {[string match tie* $member]} continue

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin   [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $kind ne "flop"} {
        lappend on_clock "$name/$pin"
      }
      if {[$iterm isOutputSignal] || $kind eq "diode"} {
        set load 0
        if {$kind eq "diode" && $net ne "NULL"} {
          set load 1
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set load 1
        }
        if {$load && $listed} {
          dict set in_use $name 1
        } elseif {$load && $kind eq "diode"} {
          lappend loaded "$name/$pin on [$net getName]"
        } elseif {$load} {
          lappend loaded "$name/$pin"
        }
        continue
      }

      # A spare in use takes its inputs from driven nets, its clock aside
      if {$listed && $pin ne "CLK" && ($net eq "NULL" || ([net_driver $net] eq "NULL" && ![llength [$net getBTerms]]))} {
        lappend used_faults "$name/$pin undriven"
      }
      if {[spare_tied_input $kind $pin [$mterm getIoType] [$mterm getSigType]]} {
        if {!$listed && ($net eq "NULL" || ![dict exists $own_low [$net getName]])} {
          lappend tie_faults "$name/$pin not on its cluster's low tie"
        }
      } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
        if {!$listed && ($net eq "NULL" || ![info exists own_high] || [$net getName] ne $own_high)} {
          lappend tie_faults "$name/RESET_B not on its cluster's high tie"
        }
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        # Up the tree to the clock mux, through no clock gate
        set root  [clock_root $iterm]
        set gated 0
        set walk  $net
        for {set depth 0} {$walk ne "NULL" && $depth < 64} {incr depth} {
          set driver [net_driver $walk]
          if {$driver eq "NULL"} break
          set cell [$driver getInst]
          if {[string match *gcp* [[$cell getMaster] getName]]} {
            set gated 1
          }
          if {[$cell findITerm S] ne "NULL"} break
          set walk NULL
          foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
              set walk [$input getNet]
              break
            }
          }
        }
        if {$root ne $region || $gated} {
          lappend flop_faults "$name clocked from '$root'[expr {$gated ? " through a clock gate" : ""}], its region's clock is $region"
        }
      }
    }
  }
  unset -nocomplain own_high
}

set excepted [expr {$used_file eq "" ? "" : " but the [dict size $used] listed in use"}]
result spare_ties [expr {![llength $tie_faults]}] \
  "every gate input and flop D, SCD and SCE on its cluster's low ties, reset on its high tie$excepted, at most $most_loads loads a tie (limit $spare_tie_loads)[expr {[llength $tie_faults] ? ": [llength $tie_faults] faults, [lrange $tie_faults 0 3]" : ""}]"
result spare_outputs [expr {![llength $loaded]}] \
  "no spare output or diode pin connected to a load$excepted[expr {[llength $loaded] ? ": [lrange $loaded 0 3]" : ""}]"
result spare_clocks [expr {![llength $on_clock] && ![llength $flop_faults]}] \
  "gates on no clock net, each flop on its region's ungated clock and so on no chain[expr {[llength $on_clock] ? ", on a clock: [lrange $on_clock 0 3]" : ""}][expr {[llength $flop_faults] ? ", flops: [lrange $flop_faults 0 2]" : ""}]"
result spare_kept [expr {![llength $kept_faults]}] \
  "gates, diodes and ties dont_touch, flops free$excepted[expr {[llength $kept_faults] ? ": [llength $kept_faults] off, [lrange $kept_faults 0 3]" : ""}]"

# ============================================================================
# List of spares in use
# ============================================================================

if {$used_file ne ""} {
  foreach name [lsort -dictionary [dict keys $used]] {
    if {![dict exists $in_use $name]} {
      lappend used_faults "$name listed but not in use"
    }
  }
  result spare_used [expr {![llength $used_faults]}] \
    "[dict size $in_use] of [dict size $used] spares listed in $used_file in use, each input driven[expr {[llength $used_faults] ? ": [llength $used_faults] faults, [lrange $used_faults 0 3]" : ""}]"
}

if {$standalone} {
  if {$misses} {
    puts "FAIL spare check: $misses item(s) missed in $odb"
    exit 1
  }
  puts "PASS spare check: $odb"
}
