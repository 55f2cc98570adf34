# ============================================================================
# recover.tcl : power recovery by downsizing cells with setup slack
# ============================================================================

# Sourced by eco.tcl in the recovery round, on the routed wires, ahead of
# the repair. A cell moves one drive step down at a time and keeps the step
# only while every path through it keeps recover_floor of setup slack at the
# slow corner and its driver keeps the fast-corner hold that it had. The
# floor is 0.5 ns for a later change on the spares plus the delay of their
# detour, so that such a change can still be built on this layout.
set recover_floor      0.80
set recover_hold       0.03
set recover_slew       0.35
set recover_histogram  {-1.0 0.0 0.1 0.2 0.3 0.5 0.8 1.0 1.5 2.0 3.0}

# ============================================================================
# Procedures
# ============================================================================

proc recover_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Slack of each register and port endpoint at the slow corner, in bands
proc recover_histogram {tag} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set bands $::recover_histogram
  set counts [lrepeat [expr {[llength $bands] + 1}] 0]
  set worst inf
  foreach path $ends {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set k 0
    while {$k < [llength $bands] && $slack >= [lindex $bands $k]} {
      incr k
    }
    lset counts $k [expr {[lindex $counts $k] + 1}]
  }
  set line "slack histogram $tag:"
  for {set k 0} {$k <= [llength $bands]} {incr k} {
    set low  [expr {$k == 0 ? "-inf" : [lindex $bands [expr {$k - 1}]]}]
    set high [expr {$k == [llength $bands] ? "inf" : [lindex $bands $k]}]
    append line [format " \[%s,%s) %d" $low $high [lindex $counts $k]]
  }
  puts $line
  puts [format "endpoints %s: %d, worst %.3f ns" $tag [llength $ends] $worst]
}

proc recover_power {tag} {
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  puts [format "power estimate %s: %.3f mW" $tag [expr {$total * 1e3}]]
}

# ============================================================================
# Activity
# ============================================================================

# The estimate before and after uses one default activity on the inputs
# and registers, so that only the change in cells counts
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {core_clk host_clk fe_clk scan_clk}] -activity 2.0

# ============================================================================
# Before
# ============================================================================

recover_histogram before
recover_power before

# ============================================================================
# Downsizing
# ============================================================================

# Families by name: sg13g2_nand2_2 steps down to sg13g2_nand2_1
set sizes [dict create]
foreach lib [get_libs *] {
  foreach cell [get_lib_cells [get_name $lib]/sg13g2_*] {
    set name [get_name $cell]
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $name -> family drive]} {
      dict set sizes $family $drive 1
    }
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "LOCKED"} continue
  if {[string match spare_* [$inst getName]] || [regexp {dll|lgcp|mux2|antenna|fill|tap|decap|tie|dly} $master]} continue
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive] || ![dict exists $sizes $family]} continue
  set smaller [lsort -integer -decreasing [lmap size [dict keys [dict get $sizes $family]] {
    expr {$size < $drive ? $size : [continue]}
  }]]
  if {![llength $smaller]} continue
  set pin [recover_output $inst]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack < $recover_floor} continue
  lappend candidates [list $inst $family $smaller $slack $master]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recovery candidates: [llength $candidates] cells with a smaller size and $recover_floor ns of setup slack"

set resized 0
set moves [dict create]
set steps 0
set tried 0
foreach candidate $candidates {
  lassign $candidate inst family smaller
  set name [$inst getName]
  set output [recover_output $inst]
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin ne ""} {
        lappend drivers $pin [get_property $pin slack_min]
      }
    }
  }
  set slew_before [get_property $output slew_max]
  set changed 0
  foreach size $smaller {
    set before [[$inst getMaster] getName]
    incr tried
    replace_cell $name ${family}_$size
    set ok [expr {[get_property $output slack_max] >= $recover_floor}]
    if {$ok} {
      foreach {pin hold_before} $drivers {
        set hold [get_property $pin slack_min]
        if {$hold < min($recover_hold, $hold_before)} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      set ok [expr {[get_property $output slew_max] <= max($slew_before, $recover_slew)}]
    }
    if {!$ok} {
      replace_cell $name $before
      break
    }
    incr steps
    set changed 1
  }
  if {$changed} {
    incr resized
    dict incr moves "[lindex $candidate 4] -> [[$inst getMaster] getName]"
  }
}
puts "recovery resized: $resized cells, $steps drive steps, $tried trials"
dict for {move count} $moves {
  puts [format "recovery move %-44s %5d" $move $count]
}

# ============================================================================
# After
# ============================================================================

report_check_types -max_slew -max_capacitance -violators
recover_histogram after
recover_power after
