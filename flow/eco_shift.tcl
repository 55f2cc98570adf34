# ============================================================================
# eco_shift.tcl : shift-mode hold repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set antenna_diode      sg13g2_antennanp
set antenna_margin     40
set antenna_fixes      2
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations   64

set eco_input  [expr {[info exists ::env(SQM_ECO_INPUT)] ? $::env(SQM_ECO_INPUT) : "8_2b_eco"}]
set eco_output 8_3_eco

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/$eco_input.odb
read_checked_sdc $shift_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc extract_routed {} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build_dir/$::eco_output.spef
  read_corner_spefs $build_dir/$::eco_output.spef
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no output net"
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay cells are kept from later repairs, which judge only the func mode
# and would take them out as slowing a path.
proc add_delay {name master net loads} {
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lappend pins [get_pins [pin_name $iterm]]
    lassign [$iterm getAvgXY] ok load_x load_y
    set x [expr {$x + [um $load_x]}]
    set y [expr {$y + [um $load_y]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  $inst setSourceType NETLIST
  return $inst
}

# ============================================================================
# Shift-mode hold on the extracted wires
# ============================================================================

# The tree stage balanced the trees and the port delays on placement
# estimates, and the routed core tree came out about 0.4 ns later than its
# estimate (R09). The same steps run again here on the extracted wiring,
# adding cells only, ahead of the kept ones, which are freed meanwhile.
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}
# The first ECO round keeps the nets of the scan_clk delay cells, so every
# kept net is freed too and kept again at the end.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {[regexp {^(shift_clock|port_hold)_(delay|eco)_} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_input.spef
puts "before the ECO"
report_corners

set roots {core_clk host_clk fe_clk}
foreach root $roots {
  set registers($root) {}
}
foreach pin [all_registers -clock scan_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set root [clock_root $iterm]
  if {$root ni $roots} {
    fail "[get_full_name $pin] reaches no clock port"
  }
  lappend registers($root) $pin
}

foreach root $roots {
  set mux_pin($root) ""
}
foreach inst [$block getInsts] {
  if {![string match *mux2* [[$inst getMaster] getName]] || [$inst findITerm A1] eq "NULL"} continue
  set root [clock_root [$inst findITerm X]]
  if {$root in $roots} {
    set mux_pin($root) [$inst findITerm A1]
  }
}
foreach root $roots {
  if {$mux_pin($root) eq ""} {
    fail "no clock mux of $root"
  }
}

foreach root $roots {
  set register_cells($root) [get_cells -of_objects $registers($root)]
}

proc hold_between {from to corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -corner $corner -from $from -to $to \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [$path_end slack]
  }
  return [expr {$worst eq "" ? "" : $worst * 1e9}]
}

# The delay that a tree wants at one corner, as a slow-corner delay
proc wanted_delay {root corner} {
  global register_cells shift_hold_target fast_to_slow
  set into_core [hold_between $register_cells($root) $register_cells(core_clk) $corner]
  set from_core [hold_between $register_cells(core_clk) $register_cells($root) $corner]
  if {$into_core eq ""} {
    return 0.0
  }
  if {$from_core eq ""} {
    set gap [expr {$shift_hold_target - $into_core}]
  } else {
    set gap [expr {($from_core - $into_core) / 2.0}]
  }
  puts [format "  %-8s %-4s hold into core %7.3f, from core %7s ns" $root $corner $into_core \
    [expr {$from_core eq "" ? "-" : [format %.3f $from_core]}]]
  return [expr {$corner eq "fast" ? $gap * $fast_to_slow : $gap}]
}

# Paths end on data pins, so the ends are given as register instances
foreach root $roots {
  set register_cells($root) [get_cells -of_objects $registers($root)]
}

set delay_index 0
for {set round 1} {$round <= $shift_rounds} {incr round} {
  set changed 0
  foreach root {host_clk fe_clk} {
    set gap [expr {max([wanted_delay $root slow], [wanted_delay $root fast])}]
    puts [format "round %d %-8s delay wanted %6.3f ns (slow)" $round $root $gap]
    if {$gap <= $shift_band} continue
    lassign [lrange $shift_delay_cells end-1 end] cell delay
    foreach {candidate delay} $shift_delay_cells {
      if {$delay <= $gap} {
        set cell $candidate
        break
      }
    }
    add_delay shift_clock_eco_$delay_index $cell [$mux_pin($root) getNet] [list $mux_pin($root)]
    incr delay_index
    incr changed
  }
  if {!$changed} break
}
puts "shift clock delay cells: $delay_index"

set hold_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {_clk$|_rst_n$|^scan_mode$|^scan_en$} $name]} continue
  lappend hold_ports $name
}

# A chain of delay cells of the given total ahead of the given loads of a net
proc add_delay_chain {prefix net loads need} {
  global shift_delay_cells port_delays
  while {$need > 0} {
    lassign [lrange $shift_delay_cells end-1 end] cell delay
    foreach {candidate candidate_delay} $shift_delay_cells {
      if {$candidate_delay <= $need} {
        set cell $candidate
        set delay $candidate_delay
        break
      }
    }
    set need [expr {$need - $delay}]
    set inst [add_delay ${prefix}_$port_delays $cell $net $loads]
    set loads [list [$inst findITerm A]]
    incr port_delays
  }
}

# As in the tree stage (port_hold_plan): cells at the port where every
# register behind it wants them, else ahead of the registers that do.
set port_delays $delay_index
for {set round 1} {$round <= $shift_rounds} {incr round} {
  # Every port is timed before any cell goes in, so that the timer updates
  # once a round and not once a port.
  set plans {}
  foreach port $hold_ports {
    set plan [port_hold_plan $port $port_hold_margin $shift_band]
    if {[llength $plan]} {
      lappend plans $port $plan
      foreach {pin need} $plan {
        puts [format "round %d port %-18s wants %6.3f ns at %s" $round $port $need \
          [expr {$pin eq "" ? "the port" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]]
      }
    }
  }

  # A register behind two ports gets cells from the first only in a round
  set planned [dict create]
  foreach {port plan} $plans {
    foreach {pin need} $plan {
      if {$pin eq ""} {
        # The chain starts at the port, ahead of the cells already there
        set net [[$block findBTerm $port] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
          }
        }
      } else {
        if {[dict exists $planned $pin]} continue
        dict set planned $pin 1
        set net [$pin getNet]
        set loads [list $pin]
      }
      add_delay_chain port_hold_eco $net $loads $need
    }
  }
  if {![llength $plans]} break
}
puts "eco delay cells: $port_delays"

# ============================================================================
# Slew at the macro inputs
# ============================================================================

# Sign-off holds each SRAM input to 0.595 ns of slew at the slow corner, and
# the repair rounds' repair_design leaves some just over it: in R32 and R37
# u_threshold's A_ADDR[3], driven by an o21ai_1 46 um away, read 0.645 to
# 0.658 ns after the setup round (electrical fails). Each macro input over
# macro_slew_limit on the extracted wires has its driver stepped up in drive,
# one size a pass, or gets a buffer beside the pin where the driver has no
# larger size, and the cells move with the others below.
set macro_slew_limit 0.55
set macro_slew_passes 3
set macro_slew_buffer sg13g2_buf_4
set drive_sizes [dict create]
foreach lib [get_libs *] {
  foreach cell [get_lib_cells -quiet [get_name $lib]/sg13g2_*] {
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} [get_name $cell] -> family drive]} {
      dict set drive_sizes $family $drive 1
    }
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_pins $iterm
    }
  }
}
set slew_steps 0
for {set pass 1} {$pass <= $macro_slew_passes} {incr pass} {
  set over {}
  foreach iterm $macro_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $macro_slew_limit} {
      lappend over [list $iterm $slew]
    }
  }
  puts "macro input slew pass $pass: [llength $over] pins over $macro_slew_limit ns"
  set stepped 0
  foreach entry $over {
    lassign $entry iterm slew
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive]} continue
    set larger {}
    if {[dict exists $drive_sizes $family]} {
      set larger [lsort -integer [lmap size [dict keys [dict get $drive_sizes $family]] {
        expr {$size > $drive ? $size : [continue]}
      }]]
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $larger]} {
      replace_cell [$inst getName] ${family}_[lindex $larger 0]
      puts [format "macro input slew: %s %.3f ns, %s %s -> %s_%d" $pin_name $slew [$inst getName] \
        $master $family [lindex $larger 0]]
    } elseif {![string match macro_slew_buffer_* [$inst getName]]} {
      # A cell with no larger size (the kit has o21ai only as _1) gets a
      # buffer beside the macro pin, which then drives the pin alone
      lassign [$iterm getAvgXY] ok x y
      set name macro_slew_buffer_$slew_steps
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $macro_slew_buffer -net [[$iterm getNet] getName] \
        -load_pins [list [get_pins $pin_name]] -location [list [um $x] [um [expr {$y + 5 * $dbu}]]] \
        -buffer_name $name -net_name ${name}_net]]
      $buffer rename $name
      $buffer setSourceType NETLIST
      puts [format "macro input slew: %s %.3f ns, %s %s has no larger size, %s ahead of the pin" $pin_name $slew \
        [$inst getName] $master $macro_slew_buffer]
    } else {
      continue
    }
    incr stepped
    incr slew_steps
  }
  if {!$stepped} break
}
puts "macro input slew: $slew_steps drivers stepped up or buffered"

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

# Kept again only after the last global_connect, which passes over kept cells
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^(shift_clock|port_hold)_eco_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build_dir/$eco_output.odb
extract_routed
puts "after the ECO"
report_corners
report_check_types -max_slew -max_capacitance -violators

if {$violations} {
  fail "$violations router violations, see $drc_report"
}
if {![regexp {Found 0 net violations} $antenna_log]} {
  fail "antenna violations after the ECO"
}
