# ============================================================================
# place.tcl : global placement, or repair and detailed placement
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set step $::env(SQM_PLACE_STEP)

# ============================================================================
# Global placement
# ============================================================================

if {$step eq "global"} {
  load_stage $build_dir/3_pdn.odb
  set_dont_use $synth_dont_use
  set_routing_layers -signal [join $signal_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjust

  # Timing-driven mode is left off, and repair_design follows. Its kept
  # repairs made the wirelength run away after the second one (4.23 m of
  # HPWL against 2.47 m in R17's trial, a known fault of the placer), and
  # with -keep_resize_below_overflow 0 it gained nothing at placement.
  global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

  # Scan chains
  source flow/scan.tcl

  check_macros
  check_unconstrained
  estimate_parasitics -placement
  report_stage 4_global_place
  utl::redirectFileAppendBegin $build_dir/reports/4_global_place.rpt
  puts "==== scan chains"
  puts $scan_table
  utl::redirectFileEnd
  write_stage 4_global_place
}

# ============================================================================
# Repair and detailed placement
# ============================================================================

if {$step eq "detail"} {
  load_stage $build_dir/4_1_spares.odb
  set_dont_use $synth_dont_use
  set_routing_layers -signal [join $signal_layers -]

  # SRAM capture flops
  # Global placement leaves a capture flop where its fanout pulls it, and the
  # long net loads the SRAM output past its 64 fF limit, so each flop is
  # moved to its pin, just past the keep-out, before repair and legalizing.
  # A flop fed through one buffer or inverter is moved too.
  proc capture_flops {net {through 1}} {
    set flops {}
    set others {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set pin  [[$load getMTerm] getName]
      if {$pin eq "D" && [$inst findITerm Q] ne "NULL"} {
        lappend flops $inst
      } elseif {$through && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] &&
                [[$inst getFirstOutput] getNet] ne "NULL"} {
        set inner [capture_flops [[$inst getFirstOutput] getNet] 0]
        lappend flops {*}[lindex $inner 0]
        lappend others {*}[lindex $inner 1]
      } else {
        lappend others "[[$inst getMaster] getName]/$pin"
      }
    }
    return [list $flops $others]
  }

  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set site    [[lindex [$block getRows] 0] getSite]
  set row_h   [$site getHeight]
  set site_w  [$site getWidth]
  set keepout [expr {round($macro_keepout * [$block getDefUnits])}]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set dout_pins 0
  set unused    0
  set captures  {}
  set shared    {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box   [$macro getBBox]
    set north [expr {[$macro getOrient] eq $north_orient}]
    set edge  {}
    foreach iterm [$macro getITerms] {
      if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]]} continue
      incr dout_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        incr unused
        continue
      }
      lassign [capture_flops $net] flops others
      if {[llength $others] || [llength $flops] != 1} {
        lappend shared "[$macro getName]/[[$iterm getMTerm] getName]: [llength $flops] flops, [lsort -unique $others]"
      }
      set pin_box [$iterm getBBox]
      foreach flop $flops {
        lappend edge [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
        lappend captures [list $iterm $flop]
      }
    }

    # Flops go west to east along the edge, each into the row where it lands
    # nearest its pin once clear of the flop before, so dense pins stagger
    # their flops over a few rows.
    if {$north} {
      set first [expr {[$core yMin] + (([$box yMin] - $keepout - [$core yMin]) / $row_h - 1) * $row_h}]
      set step  [expr {-$row_h}]
    } else {
      set first [expr {[$core yMin] + (([$box yMax] + $keepout - [$core yMin] + $row_h - 1) / $row_h) * $row_h}]
      set step  $row_h
    }
    set row_end {}
    foreach entry [lsort -integer -index 0 $edge] {
      lassign $entry pin_x flop
      set width [[$flop getMaster] getWidth]
      set x [expr {$pin_x - $width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
      set x [expr {max([$core xMin] + $site_w, min($x, [$core xMax] - $width - $site_w))}]
      set best {}
      for {set row 0} {$row < $capture_rows} {incr row} {
        set row_x $x
        if {[dict exists $row_end $row]} {
          set row_x [expr {max($x, [dict get $row_end $row] + $site_w)}]
        }
        set cost [expr {$row_x - $x + $row * $row_h}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row $row_x]
        }
      }
      lassign $best cost row x
      set y [expr {$first + $row * $step}]
      if {[dict exists $row_orient $y]} {
        $flop setOrient [dict get $row_orient $y]
      }
      $flop setLocation $x $y
      dict set row_end $row [expr {$x + $width + $site_w}]
    }
  }
  puts "sram capture flops placed: [llength $captures] on [expr {$dout_pins - $unused}] of $dout_pins DOUT pins, $unused unused, [llength $shared] shared"
  foreach line $shared {
    puts "  shared DOUT $line"
  }

  repair_tie_fanout -separation 1 [join $synth_tie_high /]
  repair_tie_fanout -separation 1 [join $synth_tie_low /]

  # Port buffers
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  # buffer_ports passes over inputs held by case analysis, so the scan
  # controls get their buffers one by one.
  foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
  }

  # Electrical and setup repair
  estimate_parasitics -placement
  # The 8,400 scan enable pins and the scan_mode net across the strip get
  # their buffer trees here
  repair_design_free_scan
  repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $repair_buffer_pct -max_utilization $repair_max_util

  # Long rebuffer series are taken out again and the drivers resized instead,
  # because such a series slows the branch that it was meant to mend.
  set chains [rebuffer_chains $rebuffer_limit]
  set chain_cells [concat {*}$chains]
  puts "rebuffer chains: [llength $chains] of $rebuffer_limit or more, [llength $chain_cells] cells"
  if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    repair_design_free_scan
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -max_utilization $repair_max_util
  }

  set_placement_padding -global -left 1 -right 1
  detailed_placement

  # Legalizing moves the upsized cells and new buffers by up to 50 um, so
  # setup is repaired once more on the legal placement. The incremental
  # legalizer leaves resized cells inside their neighbours' padding, so the
  # full one runs again.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $repair_buffer_pct -max_utilization $repair_max_util
  detailed_placement
  optimize_mirroring
  if {[catch {check_placement -verbose} result]} {
    fail "illegal placement: $result"
  }

  # Spare cells stay where they were legalized, so that the tree and the
  # repairs build around them. In R24 the tree's legalizing pushed a cluster
  # in the host pin gap 118 um from its grid point.
  set held 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spare cells held in place: $held"

  # Capture flops after legalizing
  set farthest 0
  foreach capture $captures {
    lassign $capture iterm flop
    set pin_box [$iterm getBBox]
    set d_box   [[$flop findITerm D] getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$d_box xMin] - [$d_box xMax]) / 2) +
                        abs(([$pin_box yMin] + [$pin_box yMax] - [$d_box yMin] - [$d_box yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "sram capture flops legal: %d, farthest D pin %.1f um from its DOUT pin" \
    [llength $captures] [expr {$farthest / double([$block getDefUnits])}]]

  # Ties and buffers from repair join the supplies here
  global_connect
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
      fail "power grid $net: $result"
    }
  }

  check_macros
  estimate_parasitics -placement
  report_stage 5_place
  write_stage 5_place
  write_def $build_dir/5_place.def
  write_verilog $build_dir/5_place.v
}
