# ============================================================================
# eco_flags.tcl : latched-flags ECO on release 1.1's routed database
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/eco_lib.tcl

# ============================================================================
# ECO settings
# ============================================================================

set base_dir           [expr {[info exists ::env(SQM_BASE_BUILD)] ? $::env(SQM_BASE_BUILD) : "build/sqm"}]
set scan_master        sg13g2_sdfrbpq_1
set leaf_cluster       8
set leaf_reach         100.0
set tap_reach          150.0
set setup_margin_eco   0.10
set hold_margin_eco    0.03

set ::clock_tree_built 1
read_kit 0
read_db $base_dir/final.odb
read_checked_sdc $func_sdc
source $rc_script
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The edit list from flow/eco_diff.py: new gates, new and changed registers
source $build_dir/eco_edits.tcl

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc compare_distance {point a b} {
  return [expr {[distance $point [center $a]] - [distance $point [center $b]]}]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Kept nets and cells (clock leaves, port delays) take a new pin too
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
}

# ============================================================================
# Start state
# ============================================================================

file copy -force $base_dir/final.spef $build_dir/base.spef
read_corner_spefs $build_dir/base.spef
puts "before the ECO"
report_corners

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# New gates and registers
# ============================================================================

set touched [dict create]
set new_insts {}
set new_nets [dict create]

proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block eco_net_[string trim $name _]]
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

# A released source is the net on its driver's output pin, later moved to
# the nearest buffered copy of it
proc source_net {kind args} {
  global block
  switch $kind {
    new {
      return [new_net [lindex $args 0]]
    }
    released - register {
      lassign $args cell pin
      set inst [$block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        fail "released cell $cell is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "released cell $cell has no net on $pin"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        fail "no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
  }
  fail "unknown source kind $kind"
}

# New registers first, so that new gates can read them by name
set new_flops {}
foreach register $eco_registers {
  set name [lindex $register 0]
  if {[$block findInst [db_name $name]] ne "NULL"} continue
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
  lappend new_insts $inst
  lappend new_flops $inst
  set q_net [odb::dbNet_create $block [db_name [regsub {\$.*$} $name ""]]]
  connect_pin [$inst findITerm Q] $q_net
}

foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_[string trim $name _]]
  lappend new_insts $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [source_net {*}[lrange $connection 1 end]]
    connect_pin [$inst findITerm $pin] $net
    dict set touched [$net getName] $net
  }
}

# A changed register keeps its cell and takes its new next state on D. A
# new one also takes its reset here, and its clock and scan pins below.
foreach register $eco_registers {
  lassign $register name master connections
  set inst [$block findInst [db_name $name]]
  foreach connection $connections {
    set pin [lindex $connection 0]
    if {$pin eq "CLK" || ($pin ne "D" && $inst ni $new_flops)} continue
    set net [source_net {*}[lrange $connection 1 end]]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
    connect_pin $iterm $net
    dict set touched [$net getName] $net
  }
}
puts "eco gates: [llength $eco_gates] new, registers: [llength $eco_changed_registers] changed, [llength $new_flops] new"

# ============================================================================
# Gates left without loads
# ============================================================================

# The old next-state cones of the changed registers lose their loads. Every
# gate or buffer that drives nothing is removed, repeatedly, with its nets.
set removed {}
set removed_nets {}
set candidates [dict values $touched]
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}]} continue
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $antenna_diode]} {
        lappend diodes [$iterm getInst]
      } elseif {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [is_scan_flop $driver]
        || [string match *dfrbp* [[$driver getMaster] getName]] || [[$driver getMaster] getType] ne "CORE"} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
    lappend next {*}$inputs
  }
  set candidates $next
}
puts "eco gates removed: [llength $removed]"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, over the
# data pins only, and the estimate is repeated until chains of new gates
# settle. The legalizer then moves only the new cells.
set control_pins {CLK RESET_B SCE SCD}
set position [dict create]
foreach inst $new_insts {
  dict set position $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $control_pins} continue
      if {[llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $position $neighbour]} {
          set point [dict get $position $neighbour]
          if {$point eq {}} continue
        } else {
          set point [center $neighbour]
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set point [dict get $position $inst]
  if {$point eq {}} {
    fail "new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
legalize_new_cells

# ============================================================================
# Clock leaves of the new registers
# ============================================================================

# A new register hangs on an ungated core_clk leaf beside it that has a
# free place within the leaf cluster. Behind a clock gate it would be
# clocked only in write cycles and miss flags. A leaf is ungated when the
# buffers above it lead to the core clock mux without passing a gate.
set core_clock_net [[$block findBTerm core_clk] getNet]
set ungated [dict create]
proc leaf_is_ungated {net} {
  global ungated core_clock_net
  set path {}
  set result 0
  while {1} {
    if {[dict exists $ungated [$net getName]]} {
      set result [dict get $ungated [$net getName]]
      break
    }
    lappend path [$net getName]
    set driver [net_driver_inst $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $core_clock_net} {
          set result 1
        }
      }
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach name $path {
    dict set ungated $name $result
  }
  return $result
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} continue
  set driver [net_driver_inst $net]
  if {$driver eq "NULL" || ![is_buffer $driver] || ![leaf_is_ungated $net]} continue
  set free [expr {$leaf_cluster - ([llength [$net getITerms]] - 1)}]
  if {$free > 0} {
    lappend leaves [list $net $free [center $driver]]
  }
}
puts "ungated core_clk leaves with free places: [llength $leaves]"

set pairs {}
foreach inst $new_flops {
  set here [center $inst]
  foreach leaf $leaves {
    set reach [distance $here [lindex $leaf 2]]
    if {$reach <= $leaf_reach * $dbu} {
      lappend pairs [list $reach $inst [lindex $leaf 0]]
    }
  }
}
set free_places [dict create]
foreach leaf $leaves {
  dict set free_places [lindex $leaf 0] [lindex $leaf 1]
}
set clocked [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair reach inst net
  if {[dict exists $clocked $inst] || [dict get $free_places $net] == 0} continue
  connect_pin [$inst findITerm CLK] $net
  dict set clocked $inst $net
  dict incr free_places $net -1
  dict set touched [$net getName] $net
}
# Registers left without a place get a leaf buffer of their own, fed from
# the nearest ungated parent net with a free place, as the tree builder
# would have made it
set unclocked {}
foreach inst $new_flops {
  if {![dict exists $clocked $inst]} {
    lappend unclocked $inst
  }
}
set parents {}
foreach leaf $leaves {
  set parent [[[net_driver_inst [lindex $leaf 0]] findITerm A] getNet]
  if {[lsearch -exact $parents $parent] < 0} {
    lappend parents $parent
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [lsearch -exact $parents $net] >= 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [string match clkbuf_leaf_* [$inst getName]]} {
      if {[leaf_is_ungated $net]} {
        lappend parents $net
      }
      break
    }
  }
}
set leaf_buffers {}
while {[llength $unclocked]} {
  set first [lindex $unclocked 0]
  set group [lrange [lsort -command [list compare_distance [center $first]] $unclocked] 0 [expr {$leaf_cluster - 1}]]
  set unclocked [lmap inst $unclocked {expr {$inst in $group ? [continue] : $inst}}]
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set best {}
  foreach parent $parents {
    if {[llength [$parent getITerms]] - 1 >= $leaf_cluster} continue
    set reach [distance $middle [center [net_driver_inst $parent]]]
    if {$best eq {} || $reach < [lindex $best 0]} {
      set best [list $reach $parent]
    }
  }
  if {$best eq {}} {
    fail "no ungated core_clk parent net with a free place for [$first getName]"
  }
  set parent [lindex $best 1]
  set sibling {}
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set sibling [$iterm getInst]
    }
  }
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block [$sibling getMaster] eco_clock_leaf_$index]
  set leaf_net [odb::dbNet_create $block eco_clock_leaf_net_$index]
  $leaf_net setSigType CLOCK
  connect_pin [$buffer findITerm A] $parent
  connect_pin [$buffer findITerm X] $leaf_net
  $buffer setLocation [expr {int([lindex $middle 0])}] [expr {int([lindex $middle 1])}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend leaf_buffers $buffer
  dict set touched [$parent getName] $parent
  foreach inst $group {
    connect_pin [$inst findITerm CLK] $leaf_net
    dict set clocked $inst $leaf_net
  }
  puts [format "clock leaf buffer %s on %s for %d registers, %.1f um from the parent's driver" \
    [$buffer getName] [$parent getName] [llength $group] [expr {[lindex $best 0] / double($dbu)}]]
}
if {[llength $leaf_buffers]} {
  legalize_new_cells
}

foreach inst $new_flops {
  set net [dict get $clocked $inst]
  set leaf_driver [net_driver_inst $net]
  puts [format "clock leaf %-40s %-40s %6.1f um" [$inst getName] [$net getName] \
    [expr {[distance [center $inst] [center $leaf_driver]] / double($dbu)}]]
}

# ============================================================================
# Scan chain
# ============================================================================

# The new registers join the core_clk chain that passes nearest to them,
# after its nearest flop, in nearest-neighbour order. The link to that
# flop's successor moves to the last new register, so no chain end changes.
set chain_file [open $base_dir/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set chain_of [dict create]
set chains [dict create]
foreach line $chain_lines {
  if {[string match #* $line]} continue
  lassign $line chain index name
  dict lappend chains $chain $name
}
set core_chains [lindex $scan_chains 1]

set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
set best {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [dict get $chains $chain]
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set inst [$block findInst [db_name [lindex $members $index]]]
    set reach [distance [center $inst] $middle]
    if {$best eq {} || $reach < [lindex $best 0]} {
      set best [list $reach $chain $index]
    }
  }
}
lassign $best reach chain index
set members [dict get $chains $chain]
set after [$block findInst [db_name [lindex $members $index]]]
set successor [$block findInst [db_name [lindex $members [expr {$index + 1}]]]]

set order {}
set left $new_flops
set here [center $after]
while {[llength $left]} {
  set nearest {}
  foreach inst $left {
    set reach [distance $here [center $inst]]
    if {$nearest eq {} || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $inst]
    }
  }
  set inst [lindex $nearest 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  set here [center $inst]
}

set link [[$successor findITerm SCD] getNet]
foreach inst $order {
  connect_pin [$inst findITerm SCD] $link
  dict set touched [$link getName] $link
  set link [[$inst findITerm Q] getNet]
}
connect_pin [$successor findITerm SCD] $link
dict set touched [$link getName] $link

set names {}
foreach inst $order {
  lappend names [string map {\\[ [ \\] ]} [$inst getName]]
}
set members [linsert $members [expr {$index + 1}] {*}$names]
dict set chains $chain $members
puts "scan: [llength $order] registers in chain $chain after [$after getName], before [$successor getName]"

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/eco_flags.tcl: chain, position, scan flop instance"
dict for {chain members} $chains {
  set index 0
  foreach name $members {
    puts $chain_file "$chain $index $name"
    incr index
  }
}
close $chain_file

# ============================================================================
# Taps on released nets
# ============================================================================

# A new pin that reads a released net takes the buffered copy of that net
# whose driver stands nearest to it and still has a free place, so that no
# long wire joins the net at its far end.
proc buffered_copies {net} {
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || [$driver isDoNotTouch]} break
    set net [[$driver findITerm A] getNet]
  }
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] && [llength $copies] < 2000} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

# The scan enable of the new registers starts as the one of the flop that
# they follow in the chain
foreach inst $new_flops {
  connect_pin [$inst findITerm SCE] [[$after findITerm SCE] getNet]
}

set retapped 0
foreach inst $new_insts {
  set here [center $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SCD} || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $new_nets [string range [$net getName] 8 end]] || [string match eco_net_* [$net getName]]} continue
    set best {}
    foreach copy [buffered_copies $net] {
      set driver [net_driver_inst $copy]
      if {$driver eq "NULL"} continue
      set loads [expr {[llength [$copy getITerms]] - 1}]
      set reach [distance $here [center $driver]]
      set full [expr {$loads >= $leaf_cluster && $copy ne $net}]
      if {$full} continue
      if {$best eq {} || $reach < [lindex $best 0]} {
        set best [list $reach $copy]
      }
    }
    if {$best ne {} && [lindex $best 1] ne $net} {
      connect_pin $iterm [lindex $best 1]
      dict set touched [[lindex $best 1] getName] [lindex $best 1]
      incr retapped
    }
  }
}
puts "pins moved to a nearer buffered copy: $retapped"


# ============================================================================
# Repair of the new and touched nets
# ============================================================================

set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}

# Untouched nets and the start cells off the touched nets are kept, so the
# repair buffers only new or touched nets and sizes only their cells. A
# start cell keeps a new size only where it fits at its origin. The clock
# leaves keep their wiring as built but for the new sinks.
set free_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {[dict exists $touched $name] || [string match eco_net_* $name] || [net_driver_inst $net] in $new_insts} {
    dict set free_nets $name 1
  } else {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
  }
}
foreach net [dict values $clocked] {
  $net setDoNotTouch 1
}

# Touched nets have new pins, so their extracted parasitics are left out
# and they are estimated from placement like the new nets
set touched_file [open $build_dir/eco_touched_nets.txt w]
foreach name [lsort [concat [dict keys $touched] $removed_nets]] {
  puts $touched_file $name
}
close $touched_file
exec awk -v list=$build_dir/eco_touched_nets.txt {
  BEGIN { while ((getline name < list) > 0) { gsub(/\\/, "", name); skip[name] = 1 } }
  /^\*D_NET / { dropping = 0; key = ($2 in map) ? map[$2] : $2; gsub(/\\/, "", key); if (key in skip) dropping = 1 }
  /^\*NAME_MAP/ { in_map = 1 }
  /^\*PORTS|^\*D_NET/ { in_map = 0 }
  in_map && /^\*[0-9]+ / { map[$1] = $2; gsub(/\\/, "", map[$1]) }
  !dropping { print }
} $build_dir/base.spef > $build_dir/base_untouched.spef
estimate_parasitics -placement
read_corner_spefs $build_dir/base_untouched.spef

set kept_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
repair_design_free_scan
repair_timing -setup -setup_margin $setup_margin_eco -max_utilization $repair_max_util {*}$kept_moves
repair_timing -hold -hold_margin $hold_margin_eco -max_utilization $repair_max_util {*}$kept_moves

foreach name [keep_fitting_sizes $start_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
legalize_new_cells

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco cells: $added added, [llength $removed] removed"
puts "after the repair"
report_corners

# ============================================================================
# Output
# ============================================================================

# The routing session reroutes every touched net, those of resized start
# cells included
set touched_file [open $build_dir/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
set removed_file [open $build_dir/eco_removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
set added_file [open $build_dir/eco_added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $added_file [$inst getName]
  }
}
close $added_file
set link_file [open $build_dir/eco_scan_links.txt w]
foreach inst [concat $order [list $successor]] {
  puts $link_file [$inst getName]
}
close $link_file
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# ============================================================================
# Global route of the changed nets
# ============================================================================

# Every start net with a new or lost pin loses its wiring, because its old
# ends no longer meet the pins and the router rejects such stubs. New nets
# have none. The incremental global route then routes all of them, and
# the routing session routes them in detail.
set rerouted 0
dict for {name net} $touched {
  if {[catch {$net getName}] || [$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    fail "net $name has a non-default rule, which the incremental router leaves open"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco nets: $rerouted start nets lose their wiring, [dict size $new_nets] new gate nets"
global_route -end_incremental
global_connect
write_db $build_dir/8_1_eco.odb
