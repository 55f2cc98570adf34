# ============================================================================
# eco.tcl : post-route timing and slew repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# ECO settings
# ============================================================================

# The parasitics are read scaled as sign-off scales them (read_corner_spefs);
# the margin covers the wiring that the ECO's own routing changes
set setup_margin_eco   0.10
set hold_margin_eco    0.03
set antenna_diode      sg13g2_antennanp
set antenna_margin     40
set antenna_fixes      2
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations   64

# A second round starts from the first round's database and parasitics
set eco_input  [expr {[info exists ::env(SQM_ECO_INPUT)]  ? $::env(SQM_ECO_INPUT)  : "7_route"}]
set eco_output [expr {[info exists ::env(SQM_ECO_OUTPUT)] ? $::env(SQM_ECO_OUTPUT) : "8_eco"}]

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/$eco_input.odb
read_checked_sdc $func_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# Extraction in this session would drop the router's patches and leave
# stubs that the router rejects (DRT-1010), so the routing stage's
# parasitics are read and extraction comes only after the database is written.
proc extract_routed {} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build_dir/$::eco_output.spef
  read_corner_spefs $build_dir/$::eco_output.spef
}

# A bus-bit name inside an instance name (fe_i[0]_diode) is read back from
# the SPEF as a bus member, which leaves the port net partly annotated.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*\]_diode} $name]} {
    $inst rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "port diodes renamed: $renamed"

# ============================================================================
# Timing from the routed wires
# ============================================================================

read_corner_spefs $build_dir/$eco_input.spef
puts "before the ECO"
report_corners
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================

# Cells that exist before the repair stay where they are, so only new and
# resized cells move and the router redoes only their nets.
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The incremental router leaves wide-rule nets open wherever it reroutes a
# part of them (five trunk nets in R07 and again in R09, where the ECO kept
# them untouched), so the trunk nets are routed again here with the default
# rule. Their segments are at most 466 um long, and a reconnection marks
# each one for the incremental global route.
set wide_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] end]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    incr wide_nets
  }
}
puts "wide-rule nets routed again: $wide_nets"

# The recovery round first trims the earliest clock leaves on the routed
# wires (clock_trim.tcl), before the clock network is kept as built
if {[info exists ::env(SQM_ECO_RECOVER)] && $::env(SQM_ECO_RECOVER)} {
  source flow/clock_trim.tcl
}

# The clock network is kept as built, wires included, so that the repairs
# change no clock arrival. R07's ECO resized trunk buffers and routed their
# wide-rule nets again, which left five of them open. The scan_clk delay
# cells of the shift balance count as clock network here.
set clock_nets [sta::find_all_clk_nets]
foreach inst [$block getInsts] {
  if {[string match shift_clock_delay_* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm X] getNet]
  }
}
# Clock gates and muxes stay free, because repair_design stops with
# RSZ-3006 on a scan enable or scan_mode net that has a kept load, and
# neither has another size here.
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![regexp {lgcp|mux} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
puts "clock nets kept: [llength $clock_nets]"

# The recovery round only sizes cells down (recover.tcl), and the repairs
# follow in the rounds after it
set eco_recover [expr {[info exists ::env(SQM_ECO_RECOVER)] && $::env(SQM_ECO_RECOVER)}]
if {$eco_recover} {
  source flow/recover.tcl
} else {
  # Existing nets are judged on the extracted parasitics and the nets that
  # the repair creates on placement estimates, since without the estimate a
  # new net falls back to wire-load models (a new buf_1 was left driving
  # 0.49 pF). The scan controls are freed while repair_design runs, because
  # it passes over a net held by case analysis (scan_mode reached 4.65 ns of
  # slew through 3.7 mm of wire and 190 diodes in R08).
  estimate_parasitics -placement
  read_corner_spefs $build_dir/$eco_input.spef
  repair_design_free_scan
  # The resizer builds a buffer tree from a net's stored global route, and
  # stops with RSZ-0074 where that route reaches only some of the pins. In
  # R13's second round that was net10375 (fanout10384, unchanged since
  # routing: route to 1 of 4 pins), and keeping the net out with
  # set_dont_touch did not stop the tree build. Such a net loses its wire and
  # is routed again globally (the incremental session is closed and opened
  # again), then the repair runs again; it is routed in detail with the other
  # changed nets. The nets are named in the log.
  proc reroute_net {net} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] end]
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  # Cells left with every signal pin open by a failed repair move
  proc remove_floating {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isFiller]} continue
      set signal_pins 0
      set connected 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr signal_pins
        if {[$iterm getNet] ne "NULL"} {
          incr connected
        }
      }
      if {$signal_pins && !$connected} {
        lappend floating [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    puts "setup repair: cells left with every signal pin open and removed: [llength $floating] [lrange $floating 0 9]"
  }
  # GRT-0703 (a stored route that no longer reaches a pin) names no net. It
  # stopped R24's second round at its first buffer move, so the repair then
  # runs again without buffering, which leaves sizing and pin swaps.
  set partial_route_nets {}
  set repair_options {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup -setup_margin $setup_margin_eco -max_utilization $repair_max_util {*}$repair_options} message]
    set repair_log [utl::teeStringEnd]
    if {!$failed} break
    if {[string match *GRT-0703* $message] && ![llength $repair_options]} {
      puts "setup repair: a stored global route misses a pin (GRT-0703), repair run again without buffering"
      set repair_options {-skip_buffering -skip_buffer_removal}

      # The failed move is not undone: its buffer stays with every signal pin
      # open (fanout9885 in R24), so such cells are removed
      remove_floating
      continue
    }
    if {![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $repair_log -> net_name]} {
      fail "setup repair: $message"
    }
    # A net whose new global route again reaches only part of its pins
    # stopped R29's second round, so the repair then runs without
    # buffering. R29's net stopped that run too, and the round then keeps
    # the repairs made so far and leaves the rest to the next round. Its
    # third round crashed in the repair's buffer removal after such a net,
    # so the repair without buffering removes no buffer either.
    if {$attempt > 5 || $net_name in $partial_route_nets} {
      if {[llength $repair_options]} {
        puts "setup repair: net $net_name stops the repair without buffering too (RSZ-0074), round goes on with the repairs made"
        remove_floating
        break
      }
      puts "setup repair: net $net_name again has a global route to only part of its pins (RSZ-0074), repair run again without buffering"
      set repair_options {-skip_buffering -skip_buffer_removal}
      remove_floating
      continue
    }
    # The repair run again with its buffering after such a net crashed in
    # its buffer removal in R37's second and third rounds (signal 11), so it
    # runs again without buffering.
    puts "setup repair: net $net_name has a global route to only part of its pins (RSZ-0074), routed again and repair run again without buffering"
    reroute_net [$block findNet $net_name]
    lappend partial_route_nets $net_name
    global_route -end_incremental
    global_route -start_incremental
    set repair_options {-skip_buffering -skip_buffer_removal}
    remove_floating
  }
  puts "nets routed again for the setup repair: [llength $partial_route_nets]"

  # A macro input takes no hold cell under the offset rule, so an input that
  # meets hold at both corners is left out of the repair, margin or not. A
  # true miss is still repaired, and the clock report then fails it. In R24's
  # first round u_metric_store took 7 hold cells for inputs at +0.023 to
  # +0.030 ns, inside the margin.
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
  puts "macro inputs left out of the hold repair: [llength $macro_met] of [llength $macro_inputs], [dict size $macro_missed] missing hold"
  if {[llength $macro_met]} {
    set_false_path -hold -to $macro_met
  }

  # Hold repair stops with RSZ-3009 on an input whose only load is a kept
  # port delay cell, so those cells are free while it runs. It only adds
  # delay ahead of them.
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

}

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
# The old wires of every net on a new or resized cell are removed, since
# their ends no longer meet the pins and the router rejects such stubs.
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco cells: $changed new or resized, [dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

# ============================================================================
# Fill and detailed route
# ============================================================================

filler_placement $fill_cells
global_connect
set drc_report $build_dir/reports/${eco_output}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

for {set round 0} {$round <= $antenna_fixes} {incr round} {
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {[regexp {Found 0 net violations} $antenna_log] || $round == $antenna_fixes} break
  # A diode on a kept clock net stops repair_antennas (ODB-0373), and a
  # diode changes no cell of the network, so the nets are freed here.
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

write_db $build_dir/$eco_output.odb
extract_routed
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
