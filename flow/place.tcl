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

  # Timing-driven mode stays off on this kit, and repair_design follows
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
  load_stage $build_dir/4_global_place.odb
  set_dont_use $synth_dont_use
  set_routing_layers -signal [join $signal_layers -]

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
  # repair_design passes over a net held by case analysis, so scan_en is
  # freed while it runs and its 8,400 scan enable pins get a buffer tree.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin_pct
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin \
    -max_buffer_percent $repair_buffer_pct -max_utilization $repair_max_util

  # Long rebuffer series are taken out again and the drivers resized instead,
  # because such a series slows the branch that it was meant to mend.
  set chains [rebuffer_chains $rebuffer_limit]
  set chain_cells [concat {*}$chains]
  puts "rebuffer chains: [llength $chains] of $rebuffer_limit or more, [llength $chain_cells] cells"
  if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    repair_design -slew_margin $slew_margin_pct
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
