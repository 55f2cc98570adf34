# ============================================================================
# spare_trial.tcl : metal-only change trial on spare cells
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set trial_dir $::env(SQM_TRIAL_DIR)
set step [expr {[info exists ::env(SQM_TRIAL_STEP)] ? $::env(SQM_TRIAL_STEP) : "edit"}]
if {$step ni {edit route final}} {
  fail "unknown step $step"
}

# ============================================================================
# Trial settings
# ============================================================================

# The pair and its detour must fit in the slack of the net that takes it at
# both corners, so only nets with this much margin and all their pins near
# the cluster are taken
set trial_cluster    [expr {[info exists ::env(SQM_TRIAL_CLUSTER)] ? $::env(SQM_TRIAL_CLUSTER) : ""}]
set setup_floor      1.00
set hold_floor       0.50
set search_radius    60.0
set max_loads        4
set control_pins     {SCD SCE RESET_B SET_B}
set route_iterations 64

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

proc pin_slack {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no timing pin $name"
  }
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Nets near a cluster that can take the pair, nearest first. Candidates are
# driven by a cell near the cluster and load only data pins near it. Clock,
# reset, scan, port, macro and protected nets are left alone, as are nets
# that already carry a diode.
proc near_nets {block cluster_x cluster_y} {
  global radius clock_nets control_pins max_loads setup_floor hold_floor
  set candidates {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {hypot($x - $cluster_x, $y - $cluster_y) > $radius} continue
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    foreach driver [$inst getITerms] {
      if {![$driver isOutputSignal]} continue
      set net [$driver getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
          [llength [$net getBTerms]] || $net in $clock_nets || [$net getWire] eq "NULL"} continue
      set loads {}
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      set usable 1
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set load_box [$load getBBox]
        set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0}]
        set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0}]
        set reach [expr {hypot($load_x - $cluster_x, $load_y - $cluster_y)}]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL" ||
            [[$iterm getMTerm] getName] in $control_pins || [string match spare_* [$load getName]] ||
            $reach > $radius} {
          set usable 0
          break
        }
        lappend loads $iterm
        set distance [expr {$distance + $reach}]
      }
      if {!$usable || ![llength $loads] || [llength $loads] > $max_loads} continue
      lassign [pin_slack $driver] setup hold
      if {$setup eq "INF" || $hold eq "INF" || $setup < $setup_floor || $hold < $hold_floor} continue
      lappend candidates [list $distance $net $driver $loads $setup $hold]
    }
  }
  return [lsort -real -index 0 $candidates]
}

# ============================================================================
# Edit: copy, choice of spares and net, reconnection
# ============================================================================

if {$step eq "edit"} {
  set start_odb $::env(SQM_TRIAL_ODB)
  set start_def $::env(SQM_TRIAL_DEF)
  set start_spef [expr {[info exists ::env(SQM_TRIAL_SPEF)] ? $::env(SQM_TRIAL_SPEF) : "[file rootname $start_odb].spef"}]
  file mkdir $trial_dir
  foreach {source copy} [list $start_odb start.odb $start_def start.def $start_spef start.spef] {
    if {![file exists $source]} {
      fail "missing $source"
    }
    if {[file normalize [file dirname $source]] eq [file normalize $trial_dir]} {
      fail "$source lies in the trial folder, which holds only copies"
    }
    file copy -force $source $trial_dir/$copy
  }

  set ::clock_tree_built 1
  read_kit 0
  read_db $trial_dir/start.odb
  read_checked_sdc $func_sdc
  source $rc_script
  read_corner_spefs $trial_dir/start.spef
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]

  # ==========================================================================
  # Spare cluster
  # ==========================================================================

  # An inverter serves while its input is on a tie net and its output is
  # open, a diode while its pin is open
  set tie_low [lindex $synth_tie_low 0]
  set members   {}
  set inverters {}
  set diodes    {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} continue
    dict lappend members $cluster $inst
    if {$kind eq "inv"} {
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
      set tie [net_driver $input]
      if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq $tie_low} {
        dict lappend inverters $cluster $inst
      }
    } elseif {$kind eq "diode" && [[$inst findITerm A] getNet] eq "NULL"} {
      dict lappend diodes $cluster $inst
    }
  }
  if {![dict size $members]} {
    fail "no spare cells in $start_odb"
  }

  # Clusters by distance from the core's centre
  set core [$block getCoreArea]
  set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set order {}
  dict for {cluster cells} $members {
    if {$trial_cluster ne "" && $cluster ne $trial_cluster} continue
    if {![dict exists $inverters $cluster] || [llength [dict get $inverters $cluster]] < 2 ||
        ![dict exists $diodes $cluster]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    lappend order [list [expr {hypot($x - $core_x, $y - $core_y)}] $cluster $x $y]
  }
  if {![llength $order]} {
    fail "no spare cluster[expr {$trial_cluster eq "" ? "" : " $trial_cluster"}] with two free inverters and a free diode"
  }

  # ==========================================================================
  # Net
  # ==========================================================================

  # The nearest cluster with a candidate is taken
  set clock_nets [sta::find_all_clk_nets]
  set radius [expr {$search_radius * $dbu}]
  set candidates {}
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry -> cluster cluster_x cluster_y
    set candidates [near_nets $block $cluster_x $cluster_y]
    if {[llength $candidates]} break
    puts [format "trial cluster %s: no net within %.0f um with %.2f ns of setup and %.2f ns of hold slack" \
      $cluster $search_radius $setup_floor $hold_floor]
  }
  if {![llength $candidates]} {
    fail "no spare cluster has a net to take the pair"
  }
  set names [lsort -dictionary [lmap inst [dict get $inverters $cluster] {$inst getName}]]
  set first  [$block findInst [lindex $names 0]]
  set second [$block findInst [lindex $names 1]]
  set diode  [$block findInst [lindex [lsort -dictionary [lmap inst [dict get $diodes $cluster] {$inst getName}]] 0]]
  puts [format "trial cluster: %s at %.1f %.1f um, %s %s %s" $cluster \
    [expr {$cluster_x / $dbu}] [expr {$cluster_y / $dbu}] [$first getName] [$second getName] [$diode getName]]

  lassign [lindex $candidates 0] -> net driver loads setup hold
  set load_names [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  puts [format "trial net: %s of %d candidates, driver %s/%s, %d loads, slack %.3f ns setup, %.3f ns hold" \
    [$net getName] [llength $candidates] [[$driver getInst] getName] [[$driver getMTerm] getName] \
    [llength $loads] $setup $hold]

  # ==========================================================================
  # Reconnection
  # ==========================================================================

  # A pin of a dont_touch cell or net cannot be moved, so the flag is taken
  # off the spares in use and off their ties for the edit. The ties keep it
  # afterwards, as in the released database.
  set tie_nets [lsort -unique [list [[$first findITerm A] getNet] [[$second findITerm A] getNet]]]
  foreach inst [list $first $second $diode] {
    $inst setDoNotTouch 0
  }
  foreach tie $tie_nets {
    $tie setDoNotTouch 0
  }

  set middle [odb::dbNet_create $block ${cluster}_trial_middle]
  set output [odb::dbNet_create $block ${cluster}_trial_output]
  [$first findITerm A] disconnect
  [$second findITerm A] disconnect
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  [$diode findITerm A] connect $net
  foreach tie $tie_nets {
    $tie setDoNotTouch 1
  }

  set changed [concat [list $net $middle $output] $tie_nets]
  foreach changed_net $changed {
    set wire [$changed_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "trial changed nets: [lmap changed_net $changed {$changed_net getName}]"

  # ==========================================================================
  # Output
  # ==========================================================================

  # DEF keeps no dont_touch flag, so the flags are listed for the final
  # database
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept "inst [$inst getName]"
    }
  }
  foreach kept_net [$block getNets] {
    if {[$kept_net isDoNotTouch]} {
      lappend kept "net [$kept_net getName]"
    }
  }
  write_lines $trial_dir/dont_touch.txt $kept
  write_lines $trial_dir/changed_nets.txt [lmap changed_net $changed {$changed_net getName}]
  write_lines $trial_dir/trial.txt [concat [list \
    "cluster $cluster" \
    "pair    [$first getName] [$second getName]" \
    "diode   [$diode getName]" \
    "net     [$net getName]" \
    "driver  [[$driver getInst] getName]/[[$driver getMTerm] getName]" \
    "before  setup [format %.3f $setup] hold [format %.3f $hold]"] \
    [lmap name $load_names {string cat "load    " $name}]]
  write_def $trial_dir/patched.def
}

# ============================================================================
# Route: changed nets alone, every other net held as special wiring
# ============================================================================

# A plain incremental route is free to move neighbours and clock trunks,
# whatever their wire type or dont_touch flag, so every net that stays is
# special in this scratch session and the router sees only the changed
# ones. The session reads DEF, because from the database it crashes.
if {$step eq "route"} {
  read_layout $trial_dir/scratch.def
  set_routing_layers -signal [join $signal_layers -]
  global_route -verbose

  set drc_report $trial_dir/route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "router violations: $violations"
  write_def $trial_dir/routed.def
  if {$violations} {
    fail "$violations router violations, see $drc_report"
  }
}

# ============================================================================
# Final database, checks and timing through the pair
# ============================================================================

if {$step eq "final"} {
  set ::clock_tree_built 1
  read_kit 0
  read_layout $trial_dir/spliced.def
  set block [ord::get_db_block]

  foreach line [read_lines $trial_dir/dont_touch.txt] {
    regexp {^(\S+) (.*)$} $line -> kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      fail "no $kind $name to keep"
    }
    $object setDoNotTouch 1
  }

  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]

  write_db $trial_dir/trial.odb
  write_def $trial_dir/trial.def

  read_checked_sdc $func_sdc
  source $rc_script
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $trial_dir/trial.spef
  read_corner_spefs $trial_dir/trial.spef

  # Slack before the change, and at the driver and loads now
  set pins {}
  foreach line [read_lines $trial_dir/trial.txt] {
    regexp {^(\S+)\s+(.*)$} $line -> key value
    if {$key eq "before"} {
      puts "trial slack before at the driver: $value"
    } elseif {$key in {driver load}} {
      lappend pins $value
    }
  }
  foreach name $pins {
    set pin [get_pins $name]
    puts [format "trial slack after at %s: setup %.3f hold %.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }

  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
  if {![regexp {Found 0 net violations} $antenna_log]} {
    fail "antenna violations in the trial database"
  }
}
