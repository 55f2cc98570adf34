# ============================================================================
# spare_fault.tcl : spare database copies with one planted change
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
read_db $::env(SQM_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set fault [expr {[info exists ::env(SQM_SPARE_FAULT)] ? $::env(SQM_SPARE_FAULT) : "remove"}]
if {$fault ni {remove connect tie shift}} {
  fail "unknown spare fault $fault"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The data input of a logic cell nearest to a spare, on a net that a logic
# cell drives. Clock, scan, reset, port and protected nets are left alone.
proc near_input {block spare} {
  set clock_pins {CLK GATE SCD SCE RESET_B SET_B}
  lassign [centre $spare] spare_x spare_y
  set best NULL
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance >= $best_distance} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
          [llength [$net getBTerms]] || [string match spare_* [$net getName]]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
      set best $iterm
      set best_distance $distance
      break
    }
  }
  if {$best eq "NULL"} {
    fail "no logic input near [$spare getName]"
  }
  return $best
}

proc spare_cell {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    fail "no spare cell $name"
  }
  return $inst
}

# ============================================================================
# One cluster removed
# ============================================================================

if {$fault eq "remove"} {
  set cluster $::env(SQM_SPARE_CLUSTER)
  set nets {}
  foreach net [$block getNets] {
    if {[string match ${cluster}_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  # The flop's clock leaf is dont_touch once the tree is built
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {!$removed} {
    fail "no cell of $cluster"
  }
  puts "removed $removed cells of $cluster"
}

# ============================================================================
# Spares taken into use
# ============================================================================

# The cells, each with one input A, are chained ahead of one load of a
# nearby net as a change would take them: dont_touch cleared, inputs moved
# off the tie, outputs connected. Two inverters keep the load's function.
if {$fault eq "connect"} {
  set cells [lmap name $::env(SQM_SPARE_CELLS) {spare_cell $block $name}]
  set load [near_input $block [lindex $cells 0]]
  set net  [$load getNet]
  set ties {}
  foreach inst $cells {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [$inst findITerm A] eq "NULL"} {
      fail "[$inst getName] is not a one-input cell"
    }
    $inst setDoNotTouch 0
    set tie [[$inst findITerm A] getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      lappend ties $tie
    }
  }

  set source $net
  set index 0
  foreach inst $cells {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $source
    set output [odb::dbNet_create $block eco_spare_net_$index]
    [$inst getFirstOutput] connect $output
    set source $output
    incr index
  }
  $load disconnect
  $load connect $source
  foreach tie [lsort -unique $ties] {
    $tie setDoNotTouch 1
  }
  puts "connected [lmap inst $cells {$inst getName}] between [$net getName] and [[$load getInst] getName]/[[$load getMTerm] getName]"
}

# ============================================================================
# Logic input on a spare tie
# ============================================================================

if {$fault eq "tie"} {
  set tie  [spare_cell $block $::env(SQM_SPARE_CELLS)]
  set net  [[$tie getFirstOutput] getNet]
  set load [near_input $block $tie]
  $net setDoNotTouch 0
  $load disconnect
  $load connect $net
  $net setDoNotTouch 1
  puts "moved [[$load getInst] getName]/[[$load getMTerm] getName] onto [$net getName]"
}

# ============================================================================
# Every cluster shifted along the strip
# ============================================================================

# By the distance between two grid columns, so that every cluster stands on
# the point of its eastern neighbour
if {$fault eq "shift"} {
  set columns [spare_columns $block]
  set shift [expr {round(([lindex $columns 1] - [lindex $columns 0]) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    incr moved
  }
  if {!$moved} {
    fail "no spare cells"
  }
  puts [format "shifted %d spare cells by %.2f um along the strip" $moved [expr {$shift / $dbu}]]
}

write_db $::env(SQM_FAULT_ODB)
