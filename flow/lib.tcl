# ============================================================================
# lib.tcl : procedures shared by the OpenROAD stages
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# ============================================================================
# Kit views
# ============================================================================

proc read_kit {{with_lef 1}} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib thread_count
  set_thread_count $thread_count
  if {$with_lef} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lef {
      read_lef $lef
    }
  }
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $sram_lib($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Any warning while the SDC is read means a name matched nothing, so it
# stops the stage instead of leaving a constraint unapplied.
# Sign-off extracts with the kit's rules and then scales the capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one, the spread that it
# gives these rules. Each corner here reads a copy of the SPEF with the same
# scale, so that repair and reports see the wiring as sign-off does: with the
# nominal SPEF, R10 passed the ECO and missed setup by 0.157 ns at sign-off,
# and the R11 register arrivals read 0.107 ns early on average.
set rc_scale {slow 1.12 fast 0.88}

proc scaled_spef {spef corner} {
  set copy [file rootname $spef].$corner.spef
  set scale [dict get $::rc_scale $corner]
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
  set file [open $copy]
  set header [read $file 2000]
  close $file
  if {![string match "*\*C_UNIT $scale PF*" $header]} {
    fail "$spef has no capacitance unit of 1 PF to scale"
  }
  return $copy
}

# Both corners of a session, each from its own scaled copy
proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [scaled_spef $spef $corner]
  }
}

proc read_checked_sdc {files} {
  foreach file $files {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
      fail "$file: $line"
    }
  }
}

# repair_design passes over a net held by case analysis, so the scan
# controls are freed while it runs and their long nets get buffer trees.
# Every stage that calls it holds them at 0 (func).
proc repair_design_free_scan {} {
  global slew_margin_pct
  set ports [get_ports {scan_mode scan_en}]
  unset_case_analysis $ports
  repair_design -slew_margin $slew_margin_pct
  set_case_analysis 0 $ports
}

proc load_stage {odb} {
  global func_sdc rc_script
  read_kit 0
  read_db $odb
  read_checked_sdc $func_sdc
  source $rc_script
}

# ============================================================================
# Stage checks
# ============================================================================

# Runs after the scan chains are stitched, so a scan pin that no chain
# drives is counted like any other loose endpoint.
proc check_unconstrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  set loose {}
  foreach line [split $messages \n] {
    if {[regexp {^\s+(\S+/\w+)$} $line -> name]} {
      lappend loose $name
    }
  }
  puts "unconstrained endpoints: [llength $loose]"
  if {[llength $loose]} {
    fail "unconstrained endpoints: [lrange $loose 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, none overlapping"
}

# ============================================================================
# Path groups
# ============================================================================

# OpenSTA gives a path end no group name, so the group is read from the
# exception, the check and the capturing clock.
proc path_group {path_end} {
  if {[$path_end is_path_delay]} {
    return crossing
  }
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$path_end target_clk]]
}

proc path_levels {path_end} {
  return [expr {([llength [[$path_end path] pins]] - 2) / 2}]
}

proc report_cells {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / pow([$block getDefUnits], 2)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / pow([$block getDefUnits], 2)}]
  puts [format "cells %d, standard-cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_groups {} {
  set groups {core_clk host_clk fe_clk asynchronous crossing}
  foreach group $groups {
    set wns($group) ""
    set tns($group) 0.0
    set failing($group) 0
  }
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group $path_end]
    set slack [expr {[$path_end slack] * 1e9}]
    if {$wns($group) eq "" || $slack < $wns($group)} {
      set wns($group) $slack
    }
  }
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    set group [path_group $path_end]
    set tns($group) [expr {$tns($group) + [$path_end slack] * 1e9}]
    incr failing($group)
  }

  puts [format "%-14s %10s %12s %9s" group "wns (ns)" "tns (ns)" failing]
  foreach group $groups {
    set worst -
    if {$wns($group) ne ""} {
      set worst [format %.3f $wns($group)]
    }
    puts [format "%-14s %10s %12.3f %9d" $group $worst $tns($group) $failing($group)]
  }

  set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-14s %10.3f" "hold (fast)" [expr {[$hold slack] * 1e9}]]

  puts "\n[format "%8s %-12s %6s  %s" "slack" group levels "startpoint -> endpoint"]"
  set worst_ends [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path_end [lrange $worst_ends 0 9] {
    set path  [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end   [get_full_name [$path pin]]
    puts [format "%8.3f %-12s %6d  %s -> %s" [expr {[$path_end slack] * 1e9}] \
      [path_group $path_end] [path_levels $path_end] $start $end]
  }
}

# ============================================================================
# Repair buffer chains
# ============================================================================

# repair_timing can string long series of rebuffer cells onto a side branch
# and then give up on it. Such series are found here by following each
# rebuffer output to a rebuffer load.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set has_parent {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ne $inst && [string match rebuffer* [$load_inst getName]]} {
          dict lappend next [$inst getName] [$load_inst getName]
          dict set has_parent [$load_inst getName] 1
        }
      }
    }
    if {![dict exists $next [$inst getName]]} {
      dict set next [$inst getName] {}
    }
  }
  set chains {}
  dict for {head loads} $next {
    if {[dict exists $has_parent $head]} continue
    set chain [list $head]
    set front $loads
    while {[llength $front]} {
      lappend chain {*}$front
      set following {}
      foreach name $front {
        lappend following {*}[dict get $next $name]
      }
      set front $following
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# ============================================================================
# Stage output
# ============================================================================

# Worst slack, total and failing count by group, corner and check
proc report_corners {} {
  puts [format "%-14s %-6s %-5s %10s %12s %9s" group corner check "wns (ns)" "tns (ns)" failing]
  set setup_wns 0.0
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      set total {}
      set failing {}
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set group [path_group $path_end]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
          dict set worst $group $slack
          dict set total $group 0.0
          dict set failing $group 0
        }
        if {$check eq "setup"} {
          set setup_wns [expr {min($setup_wns, $slack)}]
        }
      }
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
        set group [path_group $path_end]
        dict incr failing $group
        dict set total $group [expr {[dict get $total $group] + [$path_end slack] * 1e9}]
      }
      foreach group [lsort [dict keys $worst]] {
        puts [format "%-14s %-6s %-5s %10.3f %12.3f %9d" $group $corner $check [dict get $worst $group] \
          [dict get $total $group] [dict get $failing $group]]
      }
    }
  }
  return $setup_wns
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  utl::redirectFileBegin $report
  puts "==== setup, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  puts "==== hold, fast corner"
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
  puts "==== slack"
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "==== area"
  report_design_area
  utl::redirectFileEnd
  utl::redirectFileBegin $build_dir/reports/${stage}_groups.rpt
  report_cells
  report_groups
  utl::redirectFileEnd
  report_wns -digits 3
  report_tns -digits 3
  report_design_area
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ============================================================================
# Scan
# ============================================================================

# Spare flops are on no chain
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL" &&
                ![string match spare_* [$inst getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, found by walking back through clock
# gates and buffers to the functional input (A0) of the clock mux. An empty
# result means the pin reaches no clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[$inst findITerm A0] ne "NULL" && [$inst findITerm S] ne "NULL"} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ============================================================================
# Port hold in shift
# ============================================================================

# The hold that each register behind an input port wants at both corners, as
# a slow-corner delay: a dict from the register's data pin (an ITerm) to its
# need. Registers that a port reaches with slack to spare get a negative need.
proc port_hold_needs {port margin} {
  set needs [dict create]
  foreach corner {slow fast} {
    set scale [expr {$corner eq "fast" ? $::fast_to_slow : 1.0}]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [sta::sta_to_db_pin [$path_end pin]]
      if {$pin eq "NULL"} {
        fail "a hold path from $port ends on a port"
      }
      set need [expr {($margin - [$path_end slack] * 1e9) * $scale}]
      if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
        dict set needs $pin $need
      }
    }
  }
  return $needs
}

# Where the cells of one port go in a round: the delay that every register
# behind it can take goes at the port, ahead of all loads; after that, each
# register that still needs more gets its own cells ahead of its data pin. A
# chain at the port alone slowed host_out_ready's 3 ns path to
# host_out_fifo_empty by 1.9 ns and missed its functional setup by 0.281 ns
# (R11), though that register needed none of it. Macro pins get no cells, by
# the offset rule; their hold is the tree's.
# Returns a list of {pin need} pairs, pin "" standing for the port.
proc port_hold_plan {port margin band} {
  set needs [port_hold_needs $port $margin]
  if {![dict size $needs]} {
    return {}
  }
  set common 1e9
  dict for {pin need} $needs {
    set common [expr {min($common, $need)}]
  }
  if {$common > $band} {
    return [list "" $common]
  }
  set plan {}
  dict for {pin need} $needs {
    if {$need <= $band} continue
    if {[[[$pin getInst] getMaster] isBlock]} {
      puts "WARNING: [[$pin getInst] getName]/[[$pin getMTerm] getName] wants [format %.3f $need] ns of hold from $port and gets no cell (offset rule)"
      continue
    }
    lappend plan $pin $need
  }
  return $plan
}

# ============================================================================
# Spare cells
# ============================================================================

proc spare_columns {block} {
  global spare_pitch_x
  set core  [$block getCoreArea]
  set dbu   [$block getDefUnits]
  set width [expr {[$core dx] / double($dbu)}]
  set count [expr {max(1, round($width / $spare_pitch_x))}]
  set pitch [expr {$width / $count}]
  set columns {}
  for {set column 0} {$column < $count} {incr column} {
    lappend columns [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $pitch}]
  }
  return $columns
}

# Grid points as {column row x y region}, rows numbered from the south: the
# fe pin gap, the rows of the band, then the host pin gap. A gap point is
# kept only where its cluster clears every macro and its keep-out.
proc spare_grid {block} {
  global spare_pitch_y spare_clear spare_gap_clocks macro_keepout
  set core [$block getCoreArea]
  set dbu  [expr {double([$block getDefUnits])}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set south_top    [expr {[$core yMin] / $dbu}]
  set north_bottom [expr {[$core yMax] / $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y_min [expr {[$box yMin] / $dbu}]
    set y_max [expr {[$box yMax] / $dbu}]
    if {($y_min + $y_max) / 2.0 < $middle} {
      set south_top [expr {max($south_top, $y_max)}]
    } else {
      set north_bottom [expr {min($north_bottom, $y_min)}]
    }
    lappend boxes [list [expr {[$box xMin] / $dbu - $macro_keepout}] [expr {$y_min - $macro_keepout}] \
                        [expr {[$box xMax] / $dbu + $macro_keepout}] [expr {$y_max + $macro_keepout}]]
  }
  set band_bottom [expr {$south_top + $macro_keepout}]
  set band_top    [expr {$north_bottom - $macro_keepout}]
  set band_rows   [expr {max(1, int(($band_top - $band_bottom) / $spare_pitch_y))}]
  set first_y     [expr {($band_bottom + $band_top - ($band_rows - 1) * $spare_pitch_y) / 2.0}]

  set rows [list [list 0 [expr {([$core yMin] / $dbu + $south_top) / 2.0}] [dict get $spare_gap_clocks south] 1]]
  for {set row 0} {$row < $band_rows} {incr row} {
    lappend rows [list [expr {$row + 1}] [expr {$first_y + $row * $spare_pitch_y}] core_clk 0]
  }
  lappend rows [list [expr {$band_rows + 1}] [expr {($north_bottom + [$core yMax] / $dbu) / 2.0}] \
                  [dict get $spare_gap_clocks north] 1]

  set grid {}
  foreach entry $rows {
    lassign $entry row y region gap
    set column 0
    foreach x [spare_columns $block] {
      set clear 1
      if {$gap} {
        foreach box $boxes {
          lassign $box x_min y_min x_max y_max
          if {$x + $spare_clear > $x_min && $x - $spare_clear < $x_max &&
              $y + $spare_clear > $y_min && $y - $spare_clear < $y_max} {
            set clear 0
          }
        }
      }
      if {$clear} {
        lappend grid [list $column $row $x $y $region]
      }
      incr column
    }
  }
  return $grid
}

# The ungated clock of a domain leaves its clock mux, whose functional
# input is the clock port
proc spare_clock_net {block clock} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "no clock port $clock"
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A0" && [$inst findITerm S] ne "NULL"} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  fail "no clock mux behind $clock"
}

# Inputs held low: every signal input of a gate, and D, SCD and SCE of the
# flop. Diodes, the flop's clock and its reset are not.
proc spare_tied_input {kind pin io_type sig_type} {
  if {$io_type ne "INPUT" || $sig_type ni {SIGNAL ""}} {
    return 0
  }
  if {$kind eq "diode"} {
    return 0
  }
  if {$kind eq "flop"} {
    return [expr {$pin in {D SCD SCE}}]
  }
  return 1
}
