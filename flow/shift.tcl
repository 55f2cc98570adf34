# ============================================================================
# shift.tcl : shift-mode clock balance and port hold
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
read_kit 0
read_db $build_dir/6_1_cts.odb
read_checked_sdc $shift_sdc
source $rc_script
# Clock nets as in the tree stage after the tree is built
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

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
# scan_clk port buffer
# ============================================================================

# The port buffer from placement is a buf_2 driving the three clock muxes
# across the west edge, which gave 0.35 ns of slew at the muxes and 0.45 ns
# of mux delay in shift (R08).
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_buffer ""
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set scan_buffer [$iterm getInst]
  }
}
if {$scan_buffer eq ""} {
  fail "scan_clk has no port buffer"
}
replace_cell [$scan_buffer getName] $scan_port_buffer
set scan_clock_net [output_net $scan_buffer]
puts "scan_clk port buffer [$scan_buffer getName] is now $scan_port_buffer"

# ============================================================================
# Registers by clock root
# ============================================================================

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

# The scan input of each clock mux
foreach root $roots {
  set mux_pin($root) ""
}
foreach iterm [$scan_clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst findITerm A0] eq "NULL"} continue
  set mux_pin([clock_root [$inst findITerm X]]) $iterm
}
foreach root $roots {
  if {$mux_pin($root) eq ""} {
    fail "no clock mux of $root on scan_clk"
  }
}

# ============================================================================
# Tree balance in shift
# ============================================================================

# In shift every register runs on scan_clk, and the host and fe trees are
# shorter than the core trunk. Delay cells ahead of the scan input of their
# muxes move each tree so that the paths between it and the core tree have
# the same hold slack in both directions; the functional trees behind the
# other mux input are not touched. Means alone do not serve, because the
# fe tree's gated FIFO words arrive about 1 ns after its ungated registers,
# which launch the pointers to the core.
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
  estimate_parasitics -placement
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
    add_delay shift_clock_delay_$delay_index $cell [$mux_pin($root) getNet] [list $mux_pin($root)]
    incr delay_index
    incr changed
  }
  if {!$changed} break
}
puts "shift clock delay cells: $delay_index"

# ============================================================================
# Port hold in shift
# ============================================================================

# The inputs have no external delay against scan_clk, so each one needs a
# delay as long as the tree of the registers that it reaches. The cells go
# behind the port buffer where every register behind the port wants them,
# and ahead of a register's data pin where only that register does
# (port_hold_plan). The fast corner's need is scaled to the slow delay of
# the cells.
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

set port_delays 0
for {set round 1} {$round <= $shift_rounds} {incr round} {
  estimate_parasitics -placement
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
      if {$pin ne ""} {
        if {[dict exists $planned $pin]} continue
        dict set planned $pin 1
      }
      if {$pin eq ""} {
        # Behind the port buffer, ahead of every load
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set net [output_net [$iterm getInst]]
          }
        }
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
      } else {
        set net [$pin getNet]
        set loads [list $pin]
      }
      add_delay_chain port_hold_delay $net $loads $need
    }
  }
  if {![llength $plans]} break
}
puts "port hold delay cells: $port_delays"


detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement: $result"
}
global_connect

# The delay cells are kept only now, since insert_buffer refuses to put a
# cell ahead of a kept one and global_connect passes over kept cells
foreach inst [$block getInsts] {
  if {[regexp {^(shift_clock|port_hold)_delay_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
foreach root $roots {
  puts [format "shift mean arrival %-8s %.3f ns (slow)" $root [mean_arrival $registers($root)]]
}
report_corners
write_db $build_dir/6_cts.odb
