# ============================================================================
# clock_arrivals.tcl : register clock arrivals with their leaf, gate and feed
# ============================================================================

# Diagnostic, not a check. For every core_clk register clock pin it writes
# one line: the late arrival at the slow corner, the pin, the leaf buffer
# that drives it with its cell, load count and span (half perimeter of the
# leaf and its loads, um), the leaf's output arrival, the first clock gate
# above the leaf with its output arrival, and the buffer that drives that
# gate (a tap or a gate feed), or the tap for a register behind no gate.
# A placed database is timed on the tree stage's estimate, a routed one on
# the parasitics given in SQM_SPEF.
#
#   SQM_ODB=build/sqm/6_1_cts.odb SQM_OUT=arrivals.txt openroad -no_init -exit scripts/clock_arrivals.tcl

source flow/settings.tcl
source flow/lib.tcl

foreach name {SQM_ODB SQM_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner slow
set_thread_count $thread_count
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) { read_liberty $lib }
read_db $::env(SQM_ODB)
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $rc_script
set block [ord::get_db_block]
if {[info exists ::env(SQM_SPEF)]} {
  read_spef [scaled_spef $::env(SQM_SPEF) $corner]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set out [open $::env(SQM_OUT) w]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set arr [get_property $pin arrival_max_rise]
  set net [$iterm getNet]
  set leaf [net_driver $net]
  set leafinst [$leaf getInst]
  set leafm [[$leafinst getMaster] getName]
  set loads 0; set xs {}; set ys {}
  lassign [$leaf getAvgXY] ok x y
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads; lassign [$it getAvgXY] ok a b; lappend xs $a; lappend ys $b } }
  set span [expr {([tcl::mathfunc::max {*}$xs $x] - [tcl::mathfunc::min {*}$xs $x] + [tcl::mathfunc::max {*}$ys $y] - [tcl::mathfunc::min {*}$ys $y]) / 1000.0}]
  set leafarr [get_property [get_pins [$leafinst getName]/[[$leaf getMTerm] getName]] arrival_max_rise]
  # walk up to gate and to the feed/tap
  set gate "-"; set gatearr 0; set upper "-"; set depth 0
  set n $net
  while {1} {
    set d [net_driver $n]
    if {$d eq "NULL"} break
    set inst [$d getInst]
    set m [[$inst getMaster] getName]
    if {[string match *mux2* $m]} break
    if {[string match *lgcp* $m] && $gate eq "-"} {
      set gate [$inst getName]
      set gatearr [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
      set cin [[$inst findITerm CLK] getNet]
      set upper [[[net_driver $cin] getInst] getName]
      break
    }
    if {$gate eq "-"} { incr depth }
    set in ""
    foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set in $it } }
    if {$in eq ""} break
    set n [$in getNet]
    if {$gate eq "-" && [string match core_clk_tap_* [$inst getName]]} { set upper [$inst getName]; break }
  }
  puts $out [format "%.4f %s %s %s %d %.1f %.4f %s %.4f %s %d" $arr [get_full_name $pin] [$leafinst getName] $leafm $loads $span $leafarr $gate $gatearr $upper $depth]
}
close $out
puts "clock arrivals: [llength [all_registers -clock core_clk -clock_pins]] clock pins on core_clk, written to $::env(SQM_OUT)"
