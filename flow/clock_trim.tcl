# ============================================================================
# clock_trim.tcl : delay ahead of the earliest leaves, on the routed wires
# ============================================================================

# Sourced by eco.tcl in the recovery round (SQM_ECO_RECOVER=1), after the
# incremental global route is opened and before the clock network is kept.
# The tree stage trims the leaves on its placement estimate, but routing
# moves the early end of the register arrivals more than the late one: in
# R36 the registers lay between 2.262 and 2.730 ns at the tree stage and
# between 2.043 and 2.616 ns once routed (0.573 ns of skew at the slow
# corner, against the clock report's 0.6 ns). The earliest were registers
# behind no gate on two leaves of tap 0 whose loads lie 320 and 580 um
# apart, which the estimate had put late. Here the extracted wires decide:
# a leaf net whose registers all come more than clock_trim_spread before
# the latest register gets a delay cell ahead of its driver, the largest of
# clock_trim_cells that overshoots the missing delay by 0.10 ns at most and
# leaves the leaf 0.05 ns ahead of the latest register. With an overshoot
# of 0.05 ns at most, R37's first pass set buf_1 cells on two leaves only,
# and nine leaves 0.02 to 0.05 ns early kept the skew at 0.553 ns.

set clock_trim_spread  0.50
# Delay cells with their delay at the slow corner under a light load
set clock_trim_cells   {
  sg13g2_dlygate4sd1_1  0.25
  sg13g2_buf_1          0.11
}
set clock_trim_rounds  2

proc clock_trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_trim_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set clock_trim_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clock_trim_pins $pin
  }
}
if {![llength $clock_trim_pins]} {
  fail "clock trim: no core_clk register clock pin"
}

estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_input.spef

set clock_trim_count 0
for {set round 1} {$round <= $clock_trim_rounds + 1} {incr round} {
  set leaf_min [dict create]
  set leaf_max [dict create]
  set latest -1e9
  set earliest 1e9
  foreach pin $clock_trim_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "clock trim: no arrival at [get_full_name $pin]"
    }
    set key [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![dict exists $leaf_min $key] || $arrival < [dict get $leaf_min $key]} {
      dict set leaf_min $key $arrival
    }
    if {![dict exists $leaf_max $key] || $arrival > [dict get $leaf_max $key]} {
      dict set leaf_max $key $arrival
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set low [expr {$latest - $clock_trim_spread}]
  puts [format "clock trim round %d: registers %.3f to %.3f ns, skew %.3f ns, low end %.3f ns" \
    $round $earliest $latest [expr {$latest - $earliest}] $low]
  if {$round > $clock_trim_rounds} break

  set added 0
  dict for {key first} $leaf_min {
    if {$first >= $low} continue
    set needed [expr {$low - $first}]
    set net [$block findNet $key]
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    # Trunk, tap, feed and SRAM buffers, gates and muxes are left as they are
    if {![string match sg13g2_buf_* $master] || [string match core_clk_* [$driver getName]]} continue
    set cell ""
    foreach {candidate delay} $clock_trim_cells {
      if {$delay <= $needed + 0.10 && [dict get $leaf_max $key] + $delay < $latest - 0.05} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} continue
    set input [clock_trim_input $driver]
    set upper [$input getNet]
    set name clock_trim_route_$clock_trim_count
    set dbu [$block getDefUnits]
    lassign [$input getAvgXY] ok x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$upper getName] \
      -load_pins [list [get_pins [$driver getName]/[[$input getMTerm] getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]]
    $buffer rename $name
    $buffer setSourceType NETLIST
    set output [clock_trim_output $buffer]
    $output rename ${name}_net
    $output setSigType CLOCK
    puts [format "clock trim: %s (%s) ahead of %s, leaf %.3f to %.3f ns" $name $cell [$driver getName] \
      $first [dict get $leaf_max $key]]
    incr clock_trim_count
    incr added
  }
  if {!$added} break
  # The new nets are estimated and every routed net keeps its extraction
  estimate_parasitics -placement
  read_corner_spefs $build_dir/$eco_input.spef
}
# The supply pins are tied now, because eco.tcl keeps the clock network's
# cells next and global_connect passes over kept cells: in R37 the eight
# delay cells were left with VDD and VSS on no net (sign-off's grid check)
global_connect
puts "clock trim: $clock_trim_count delay cells"
