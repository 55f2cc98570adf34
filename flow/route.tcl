# ============================================================================
# route.tcl : global route, antennas, fill, detailed route
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# Routing settings
# ============================================================================

set clock_layers       Metal4-Metal5
# Metal2 is crowded by pin access, so it gets the most room
set route_adjust       {Metal1 0.30 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set congestion_rounds  50
set antenna_diode      sg13g2_antennanp
set antenna_rounds     5
set antenna_margin     40
set antenna_fixes      2
# Setup reads about 0.6 ns worse at global route than after extraction. With
# the spare clusters one ripple path into output_b_din read -0.704 ns there
# (R24), while the failing count and TNS were below release 1.1's, so the
# floor stops only a run that is clearly lost.
set groute_wns_floor   -0.80
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations   64

# SQM_STOP_AFTER=global_route ends the stage once the guides are repaired,
# for trials that are judged at global route. A slack under the floor is
# then reported and the repair still runs, so that both figures are read.
set stop_after_groute [expr {[info exists ::env(SQM_STOP_AFTER)] && $::env(SQM_STOP_AFTER) eq "global_route"}]

set ::clock_tree_built 1
load_stage $build_dir/6_cts.odb
set_dont_use $synth_dont_use
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# Port diodes
# ============================================================================

# The chip reads this block from an abstract without antenna values, so a
# long wire at the top could charge an input gate here unseen. Every input
# port therefore gets its own diode beside the first cell that it drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set load [lindex [$net getITerms] 0]
  if {$load eq ""} continue
  set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] _} [$bterm getName]]_diode]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$load getInst] getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "port diodes: $diodes"
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjust} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

utl::teeStringBegin
set routed [catch {global_route -congestion_iterations $congestion_rounds -verbose} message]
set log [utl::teeStringEnd]
set overflow -1
foreach line [split $log \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} {
    set overflow $value
  }
}
puts "global route overflow: $overflow"
if {$routed || $overflow != 0} {
  write_db $build_dir/7_groute_failed.odb
  fail "global route left overflow $overflow: $message"
}

repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
global_connect

estimate_parasitics -global_routing
set groute_wns [report_corners]
report_stage 7_groute
if {$groute_wns < $groute_wns_floor} {
  write_db $build_dir/7_groute_failed.odb
  set message [format "setup %.3f ns at global route, below %.2f ns" $groute_wns $groute_wns_floor]
  if {!$stop_after_groute} {
    fail $message
  }
  puts "global route floor: $message"
}

# Some guides run far longer than the placed estimate (a nand3_1 reached
# 0.17 pF and 2.3 ns of slew after routing), so slew and setup are
# repaired again on the guides before the wires are drawn.
global_route -start_incremental
repair_design_free_scan
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_corners

if {$stop_after_groute} {
  report_stage 7_groute_repaired
  write_db $build_dir/7_groute.odb
  puts "stopped after global route"
  exit
}

# ============================================================================
# Fill and detailed route
# ============================================================================

filler_placement $fill_cells
global_connect

set drc_report $build_dir/reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# Antennas left by the router get diodes and are routed again. Fill is
# taken out first, since it holds every free site.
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

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

set spef $build_dir/7_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
read_spef $spef
report_corners
report_stage 7_route

if {$violations} {
  fail "$violations router violations, see $drc_report"
}
# The ECO rounds check antennas again and repair them in rounds of their
# own, and the final stage fails on any that is left, so a residue here is
# handed on. R25 kept 1 of 23 after the last round here.
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  fail "no antenna count in the last check"
}
puts "antenna nets left to the ECO rounds: $antenna_nets"
