# ============================================================================
# eco_setup.tcl : setup repair with the router closed, last routed round
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# In R30 the resizer's repair stopped on RSZ-0074 in the second and third
# rounds and left the butterfly's twiddle paths at -0.203 ns, and a repair
# outside the incremental router crashed in its pin swap. This round mends
# the worst paths itself: a stage whose output slew is over slew_split gets
# a buf_4 beside it to drive its wire, and a cell steps up in drive, each
# kept only if its endpoint gains and its drivers keep their hold.
set setup_target       0.10
set slew_split         0.25
set split_buffer       sg13g2_buf_4
set fix_passes         4
set hold_margin_eco    0.03
set antenna_diode      sg13g2_antennanp
set antenna_margin     40
set antenna_fixes      2
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations   64
set eco_input          8_2b_eco
set eco_output         8_2c_eco

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/$eco_input.odb
read_checked_sdc $func_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]

read_corner_spefs $build_dir/$eco_input.spef
puts "before the ECO"
report_corners

# ============================================================================
# Repair
# ============================================================================

set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Clock network kept as built
set clock_nets [sta::find_all_clk_nets]
foreach inst [$block getInsts] {
  if {[string match shift_clock_delay_* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm X] getNet]
  }
}
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![regexp {lgcp|mux} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_input.spef

# Output pins of the cells on a path, last first, that may change
proc path_outputs {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isDoNotTouch] || [regexp {dfr|sdf|lgcp|mux2|dly} [[$inst getMaster] getName]]} continue
    set pins [linsert $pins 0 [get_full_name $pin]]
  }
  return $pins
}

proc driver_holds {inst} {
  set holds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$pin ne ""} {
      lappend holds $pin [get_property $pin slack_min]
    }
  }
  return $holds
}

proc holds_kept {holds} {
  foreach {pin before} $holds {
    if {[get_property $pin slack_min] < min($::hold_margin_eco, $before)} {
      return 0
    }
  }
  return 1
}

set sizes [dict create]
foreach lib [get_libs *] {
  foreach cell [get_lib_cells -quiet [get_name $lib]/sg13g2_*] {
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} [get_name $cell] -> family drive]} {
      dict set sizes $family $drive 1
    }
  }
}

set splits 0
set upsized 0
for {set pass 1} {$pass <= $fix_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
    -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break

  # Names only, since a path found before a change must not be read after it
  set work {}
  foreach path $paths {
    lappend work [get_full_name [get_property $path endpoint]] [path_outputs $path]
  }
  set path_count [llength $paths]
  unset paths
  set gained 0
  foreach {endpoint_name pin_names} $work {
    set endpoint [get_pins $endpoint_name]
    foreach pin_name $pin_names {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set slack [get_property $endpoint slack_max]
      if {$slack >= $setup_target} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set holds [driver_holds $inst]

      # Split a slow wire behind a buffer beside its driver
      if {[get_property $pin slew_max] > $slew_split} {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lassign [$inst getLocation] x y
        set dbu [$::block getDefUnits]
        if {![catch {insert_buffer -buffer_cell $split_buffer -net [get_name $net] -load_pins $loads \
                       -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                       -buffer_name setup_split_$splits -net_name setup_split_${splits}_net} buffer]} {
          set buffer [sta::sta_to_db_inst $buffer]
          if {[get_property $endpoint slack_max] > $slack + 0.002 && [holds_kept $holds]} {
            incr splits
            incr gained
            continue
          }
          remove_buffers [$buffer getName]
        } else {
          puts "setup split skipped at $name: $buffer"
          estimate_parasitics -placement
          read_corner_spefs $build_dir/$eco_input.spef
        }
      }

      # Step the cell up in drive
      if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive] || ![dict exists $sizes $family]} continue
      foreach size [lsort -integer [dict keys [dict get $sizes $family]]] {
        if {$size <= $drive} continue
        replace_cell $name ${family}_$size
        if {[get_property $endpoint slack_max] > $slack + 0.002 && [holds_kept $holds]} {
          incr upsized
          incr gained
        } else {
          replace_cell $name $master
        }
        break
      }
    }
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "setup pass %d: %d paths under %.2f ns, %d changes kept, worst %.3f ns" $pass $path_count $setup_target $gained $worst]
  if {!$gained} break
}
puts "setup fixes: $splits wires split, $upsized cells stepped up"

# Macro inputs that meet hold at both corners take no hold cell, as in the
# other rounds
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set macro_missed {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -to $macro_inputs \
                  -group_path_count [llength $macro_inputs] -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      dict set macro_missed [get_full_name [get_property $path endpoint]] 1
    }
  }
}
set macro_met {}
foreach pin $macro_inputs {
  if {![dict exists $macro_missed [get_full_name $pin]]} {
    lappend macro_met $pin
  }
}
if {[llength $macro_met]} {
  set_false_path -hold -to $macro_met
}
set port_delays {}
foreach inst [$block getInsts] {
  if {[string match port_hold_delay_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend port_delays $inst
  }
}
repair_timing -hold -hold_margin $hold_margin_eco -max_utilization $repair_max_util
foreach inst $port_delays {
  $inst setDoNotTouch 1
}

# Only new and resized cells move
set locked {}
dict for {name master} $names_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Each net on a new or resized cell loses its wire
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $names_before $name] || [dict get $names_before $name] ne [[$inst getMaster] getName]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco cells: $changed new or resized, [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

filler_placement $fill_cells
global_connect
set drc_report $build_dir/reports/${eco_output}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

for {set round 0} {$round <= $antenna_fixes} {incr round} {
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {[regexp {Found 0 net violations} $antenna_log] || $round == $antenna_fixes} break
  foreach net $clock_nets {
    unset_dont_touch [get_nets [$net getName]]
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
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

# ============================================================================
# Output
# ============================================================================

# Extraction comes after the database is written, as in the other rounds
write_db $build_dir/$eco_output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
read_corner_spefs $build_dir/$eco_output.spef
puts "after the ECO"
report_corners
report_check_types -max_slew -max_capacitance -violators
report_stage $eco_output

if {$violations} {
  fail "$violations router violations, see $drc_report"
}
if {![regexp {Found 0 net violations} $antenna_log]} {
  fail "antenna violations after the ECO"
}
