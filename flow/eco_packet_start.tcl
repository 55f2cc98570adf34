# ============================================================================
# eco_packet_start.tcl : packet start held at the end of a flush, metal only
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set base_dir [expr {[info exists ::env(SQM_BASE_BUILD)] ? $::env(SQM_BASE_BUILD) : "build/sqm"}]
set eco_dir  $build_dir/eco_packet_start
set step     [expr {[info exists ::env(SQM_ECO_STEP)] ? $::env(SQM_ECO_STEP) : "edit"}]
if {$step ni {edit route final}} {
  fail "unknown step $step"
}

# ============================================================================
# Change
# ============================================================================

# The builder's boundary gates the arbiter's packet start. Release 1.4 forms
# it as NOR3(flush, out_valid, sending), whose flush input is the critical
# one (0.10 ns of setup slack at 6.666 ns). The ECO widens the sending input
# to sending OR flush_q, the flush register of the cycle before, so that no
# packet starts in the cycle in which a flush ends, and the flush path keeps
# its length. The builder's clock enable, which loads the same NOR3, then
# also runs in that cycle, in which every builder register holds. Synthesis
# merged flush_q with the core's flush acknowledge register, which loads the
# same flush every cycle.
#
#   function                          start nets                       spares
#   sending OR flush_q                sending, core_host_flush_ack     or
#   boundary                          NOR3 input on sending            -

set max_fanout   8
set setup_floor  0.50
set hold_floor   0.10

set register(sending)   {u_host_tx.sending$_DFFE_PN0P_}
set register(out_valid) {u_host_tx.out_valid$_DFF_PN0_}
set register(flush)     {core_host_flush$_DFF_PN0_}
set register(flush_q)   {core_host_flush_ack$_DFF_PN0_}
set builder_enable      {u_host_tx.builder_active}

proc read_layout {def} {
  global tech_lef cell_lef sram_lef thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lef {
    read_lef $lef
  }
  read_def $def
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines {file_name} {
  if {![file exists $file_name]} {
    fail "missing $file_name"
  }
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# ============================================================================
# Queries
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is open"
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_inst {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  return [$driver getInst]
}

# The distance from a cell to the nearest other pin of a net, where a new
# branch would join it
proc reach {net cell} {
  set best {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $cell} continue
    set length [distance $other $cell]
    if {![llength $best] || $length < $best} {
      set best $length
    }
  }
  return [expr {[llength $best] ? $best : 0.0}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets of a buffer tree below a root net, the root first
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# Up through buffers to the net that a logic cell or register drives
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_inst $net]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
  fail "no root above [$net getName]"
}

# The net of a tree with a free fanout slot that passes nearest a cell
proc free_leaf {root near} {
  global max_fanout
  set best {}
  foreach net [tree_nets $root] {
    if {[load_count $net] >= $max_fanout} continue
    set reach [reach $net $near]
    if {![llength $best] || $reach < [lindex $best 0]} {
      set best [list $reach $net]
    }
  }
  if {![llength $best]} {
    fail "no leaf of [$root getName] has a free slot"
  }
  return [lindex $best 1]
}

# ============================================================================
# Edit: start, spares, reconnection
# ============================================================================

if {$step eq "edit"} {
  file delete -force $eco_dir
  file mkdir $eco_dir
  foreach name {final.odb final.def final.spef} {
    if {![file exists $base_dir/$name]} {
      fail "missing $base_dir/$name"
    }
  }
  file copy $base_dir/final.def $eco_dir/start.def

  set ::clock_tree_built 1
  read_kit 0
  read_db $base_dir/final.odb
  read_checked_sdc $func_sdc
  source $rc_script
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]

  foreach key [array names register] {
    set reg($key) [find_inst $register($key)]
  }

  # ==========================================================================
  # Start nets
  # ==========================================================================

  set sending   [pin_net $reg(sending) Q]
  set out_valid [pin_net $reg(out_valid) Q]
  set flush     [pin_net $reg(flush) Q]
  set flush_q   [pin_net $reg(flush_q) Q]
  if {[tree_root [pin_net $reg(flush_q) D]] ne $flush} {
    fail "[$reg(flush_q) getName] does not load core_host_flush"
  }

  # The boundary: the one NOR3 of sending, out_valid and a leaf of flush
  set gates {}
  foreach iterm [$sending getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_nor3_* [[$gate getMaster] getName]]} continue
    set inputs [lmap name {A B C} {tree_root [pin_net $gate $name]}]
    if {[lsearch -exact $inputs $out_valid] >= 0 && [lsearch -exact $inputs $flush] >= 0} {
      lappend gates $gate
    }
  }
  if {[llength $gates] != 1} {
    fail "[llength $gates] NOR3 gates of sending, out_valid and flush"
  }
  set boundary_gate [lindex $gates 0]
  set boundary [pin_net $boundary_gate Y]

  set sending_pin {}
  foreach name {A B C} {
    if {[pin_net $boundary_gate $name] eq $sending} {
      set sending_pin $name
    }
  }
  if {$sending_pin eq ""} {
    fail "[$boundary_gate getName] takes sending through a buffer"
  }
  set enable_loads 0
  foreach iterm [$boundary getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] eq $builder_enable} {
        incr enable_loads
      }
    }
  }
  if {$enable_loads != 1} {
    fail "boundary [$boundary getName] has $enable_loads loads on the builder's clock enable"
  }
  puts [format "eco boundary %s from %s, sending on pin %s, %d loads" \
    [$boundary getName] [$boundary_gate getName] $sending_pin [load_count $boundary]]

  # ==========================================================================
  # Spares
  # ==========================================================================

  set tie_low [lindex $synth_tie_low 0]
  proc spare {cluster kind} {
    global used tie_low
    set block [ord::get_db_block]
    for {set index 0} {$index < 8} {incr index} {
      set inst [$block findInst ${cluster}_${kind}_$index]
      if {$inst eq "NULL"} break
      if {[info exists used([$inst getName])]} continue
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
      if {!$free} continue
      set used([$inst getName]) 1
      $inst setDoNotTouch 0
      return $inst
    }
    fail "no free $kind in $cluster"
  }

  # The cluster nearest the boundary gate
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_or_0$} [$inst getName] -> cluster]} continue
    set length [distance $inst $boundary_gate]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $cluster]
    }
  }
  if {![llength $best]} {
    fail "no spare cluster in [$block getName]"
  }
  lassign $best cluster_distance cluster
  set sending_or [spare $cluster or]
  puts [format "eco cluster %s, %.1f um from the boundary gate" $cluster $cluster_distance]

  # ==========================================================================
  # Timing before the change
  # ==========================================================================

  proc pin_slacks {names} {
    set slacks {}
    foreach name $names {
      set timing_pin [get_pins -quiet $name]
      if {[llength $timing_pin] != 1} {
        fail "no timing pin $name"
      }
      dict set slacks $name [list [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]]
    }
    return $slacks
  }
  set boundary_pins [lmap name {A B C} {string cat [$boundary_gate getName]/$name}]
  read_corner_spefs $base_dir/final.spef
  set extracted [pin_slacks $boundary_pins]
  estimate_parasitics -placement
  set estimated [pin_slacks $boundary_pins]

  # ==========================================================================
  # Reconnection
  # ==========================================================================

  set changed {}
  set start_loads {}
  set reasons {}
  proc note {net} {
    global changed start_loads reasons row
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
      dict set start_loads [$net getName] [load_count $net]
      dict set reasons [$net getName] $row
    }
  }
  set touched {}
  proc wire {inst pin_name net} {
    global touched
    set iterm [pin $inst $pin_name]
    if {[$iterm isInputSignal]} {
      lappend touched "[$inst getName]/$pin_name"
    }
    note [$iterm getNet]
    note $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      set old [$iterm getNet]
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    note $net
    return $net
  }

  set row "packet start held in the cycle in which a host flush ends"
  set held [new_net eco_sending_or_flush_q]
  wire $sending_or A [free_leaf $sending $sending_or]
  wire $sending_or B [free_leaf $flush_q $sending_or]
  wire $sending_or X $held
  wire $boundary_gate $sending_pin $held

  # ==========================================================================
  # Checks on the edit
  # ==========================================================================

  set faults {}
  foreach net $changed {
    if {[load_count $net] > $max_fanout} {
      lappend faults "[$net getName] has [load_count $net] loads"
    }
  }

  # The boundary's inputs are given as the extracted slack before plus the
  # change that placement-based estimates see. Pins that the change
  # connected are given on the estimate alone, and must keep the floors.
  estimate_parasitics -placement
  set after [pin_slacks $boundary_pins]
  set report {}
  foreach name $boundary_pins {
    lassign [dict get $after $name] setup hold
    lassign [dict get $extracted $name] setup_before hold_before
    lassign [dict get $estimated $name] setup_estimate hold_estimate
    set setup [expr {$setup_before + $setup - $setup_estimate}]
    set hold  [expr {$hold_before + $hold - $hold_estimate}]
    lappend report [format "eco endpoint %-56s setup %7.3f -> %7.3f  hold %7.3f -> %7.3f" \
      $name $setup_before $setup $hold_before $hold]
    puts [lindex $report end]
    if {$name ne "[$boundary_gate getName]/$sending_pin" && $setup < $setup_before - 0.005} {
      lappend faults [format "%s loses setup slack, %.3f ns from %.3f" $name $setup $setup_before]
    }
  }
  set touched [lsort -unique $touched]
  dict for {name slacks} [pin_slacks $touched] {
    lassign $slacks setup hold
    lappend report [format "eco pin %-60s setup %7.3f  hold %7.3f" $name $setup $hold]
    puts [lindex $report end]
    if {$setup < $setup_floor} {
      lappend faults [format "%s keeps %.3f ns of setup slack, under %.2f" $name $setup $setup_floor]
    }
    if {$hold < $hold_floor} {
      lappend faults [format "%s keeps %.3f ns of hold slack, under %.2f" $name $hold $hold_floor]
    }
  }

  # ==========================================================================
  # Table and lists
  # ==========================================================================

  # Distance from each spare to the logic that it joins: the nearest pin of
  # a net that it taps, and the farthest load of a net that it drives
  set table {}
  foreach inst [lsort -dictionary [array names used]] {
    set cell [find_inst $inst]
    set farthest 0.0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set farthest [expr {max($farthest, [reach $net $cell])}]
      } else {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $cell} {
            set farthest [expr {max($farthest, [distance [$other getInst] $cell])}]
          }
        }
      }
    }
    lappend table [format "spare %-22s %-16s joins logic up to %6.1f um away" $inst [[$cell getMaster] getName] $farthest]
    puts [lindex $table end]
  }
  foreach net $changed {
    lappend table [format "net   %-40s loads %d -> %d" [$net getName] [dict get $start_loads [$net getName]] [load_count $net]]
    puts [lindex $table end]
  }
  write_lines $eco_dir/eco_table.txt [concat $table $report]
  write_lines $build_dir/eco_spares_used.txt [concat \
    [list "# Spare cells taken into use by the packet start ECO, written by flow/eco_packet_start.tcl"] \
    [lsort -dictionary [array names used]]]

  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_lines $eco_dir/changed_nets.txt [lmap net $changed {$net getName}]
  write_lines $eco_dir/changed_reasons.txt [lmap net $changed {string cat [$net getName] "\t" [dict get $reasons [$net getName]]}]
  puts "eco cells: [array size used] spares, [llength $changed] nets changed"
  write_def $eco_dir/patched.def

  if {[llength $faults]} {
    puts [join [lmap fault $faults {string cat "eco fault: " $fault}] \n]
    fail "[llength $faults] faults in the edit"
  }
}

# ============================================================================
# Route: changed nets alone, every other net held as special wiring
# ============================================================================

# As in the spare trial: the session reads DEF, with every unchanged net
# made special, so the router sees only the changed ones.
if {$step eq "route"} {
  read_layout $eco_dir/scratch.def
  set_routing_layers -signal [join $signal_layers -]
  global_route -verbose

  set drc_report $eco_dir/route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "router violations: $violations"
  write_def $eco_dir/routed.def
  if {$violations} {
    fail "$violations router violations, see $drc_report"
  }
}

# ============================================================================
# Final: database for the final stage, antennas, slack on the changed paths
# ============================================================================

if {$step eq "final"} {
  set ::clock_tree_built 1
  read_kit 0
  read_db $base_dir/final.odb
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [expr {double([$block getDefUnits])}]

  # The final database starts from release 1.4's, so that every table
  # keeps its order (a database read from DEF lists the block's pins in
  # another order, and its abstract then differs from release 1.4's). The
  # changed nets take their pins and routed wiring from the spliced DEF.
  set used {}
  foreach line [read_lines $build_dir/eco_spares_used.txt] {
    if {![string match #* $line]} {
      lappend used $line
    }
  }
  foreach name $used {
    [find_inst $name] setDoNotTouch 0
  }

  set statements {}
  set statement ""
  foreach line [split [read [open $eco_dir/wires.def]] \n] {
    if {[regexp {^\s+- } $line]} {
      set statement $line
    } elseif {$statement ne ""} {
      append statement " " $line
    }
    if {$statement ne "" && [regexp {;\s*$} $line]} {
      lappend statements $statement
      set statement ""
    }
  }
  set changed [read_lines $eco_dir/changed_nets.txt]
  if {[llength $statements] != [llength $changed]} {
    fail "[llength $statements] net statements in wires.def for [llength $changed] changed nets"
  }

  set kept {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Pins
  set pins {}
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [regsub -all {([()])} $statement { \1 }]]
    set net [$block findNet [lindex $tokens 1]]
    set wiring [lsearch -exact $tokens +]
    set head [expr {$wiring < 0 ? $tokens : [lrange $tokens 0 [expr {$wiring - 1}]]}]
    foreach {open inst_name pin_name close} [lrange $head 2 end] {
      if {$open ne "(" || $close ne ")"} {
        fail "unparsed connection in [$net getName]: $open $inst_name $pin_name $close"
      }
      set iterm [pin [find_inst $inst_name] $pin_name]
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      dict lappend pins [$net getName] "$inst_name/$pin_name"
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    set want [expr {[dict exists $pins $name] ? [lsort [dict get $pins $name]] : {}}]
    if {$now ne $want} {
      fail "$name has pins $now, the spliced DEF gives $want"
    }
  }

  # Routed wiring, encoded as the DEF reader does
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [regsub -all {([()])} $statement { \1 }]]
    set net [$block findNet [lindex $tokens 1]]
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} continue
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set layer [$tech findLayer [lindex $tokens [incr index]]]
    $encoder newPath $layer ROUTED
    set x 0
    set y 0
    incr index
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq ";" || $token eq "+"} {
        break
      } elseif {$token eq "NEW"} {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
          fail "unknown layer in [$net getName]"
        }
        $encoder newPath $layer ROUTED
        incr index
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open x1 y1 x2 y2 close
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } elseif {$token eq "("} {
        set close [lsearch -exact -start $index $tokens )]
        set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } elseif {[llength $point] == 2} {
          $encoder addPoint $x $y
        } else {
          fail "unparsed point in [$net getName]: $point"
        }
        set index [expr {$close + 1}]
      } else {
        set tech_via [$tech findVia $token]
        if {$tech_via ne "NULL"} {
          $encoder addTechVia $tech_via
        } else {
          set block_via [$block findVia $token]
          if {$block_via eq "NULL"} {
            fail "unknown via $token in [$net getName]"
          }
          $encoder addVia $block_via
        }
        incr index
      }
    }
    $encoder end
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  foreach name $used {
    if {[[find_inst $name] isDoNotTouch]} {
      fail "$name is in use and still dont_touch"
    }
  }

  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {![regexp {Found 0 net violations} $antenna_log]} {
    fail "antenna violations on the changed nets"
  }

  write_db $build_dir/8_3_eco.odb

  read_checked_sdc $func_sdc
  source $rc_script
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $eco_dir/eco.spef
  read_corner_spefs $eco_dir/eco.spef
  foreach name $used {
    set cell [find_inst $name]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
      set timing_pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      puts [format "eco routed slack %-36s setup %7.3f hold %7.3f" "$name/[[$iterm getMTerm] getName]" \
        [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]]
    }
  }
  report_stage 8_3_eco
}
