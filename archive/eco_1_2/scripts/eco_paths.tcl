# ============================================================================
# eco_paths.tcl : ECO path report before and after, one grade
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set odb   $::env(SQM_ODB)
set mode  [expr {[info exists ::env(SQM_MODE)] ? $::env(SQM_MODE) : "func"}]

set ::clock_tree_built 1
read_kit 0
read_db $odb
read_checked_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
source $rc_script
# Either sign-off's own extraction, one file per corner, or the flow's,
# scaled per corner as sign-off scales it
if {[info exists ::env(SQM_SPEF_SLOW)]} {
  read_spef -corner slow $::env(SQM_SPEF_SLOW)
  read_spef -corner fast $::env(SQM_SPEF_FAST)
} else {
  file copy -force $::env(SQM_SPEF) [file rootname $odb].report.spef
  read_corner_spefs [file rootname $odb].report.spef
}
set block [ord::get_db_block]

puts "eco paths: [file tail $odb], $mode mode, grade $grade ($::core_clk_period ns)"
report_corners

# A group that release 1.1 lacks is printed as absent
proc worst {label from to corner kind} {
  if {![llength $to] || $from eq "absent"} {
    puts [format "%-44s %-5s %-5s absent" $label $corner $kind]
    return
  }
  set arguments [list -path_delay $kind -corner $corner -to $to]
  if {$from ne {}} {
    lappend arguments -from $from
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} {
    puts [format "%-44s %-5s %-5s none" $label $corner $kind]
    return
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-44s %-5s %-5s %8.3f  %s -> %s" $label $corner $kind [get_property $path slack] $start $end]
}

proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}

# Paths that the ECO loads or adds
set address   [register_pins {u_host_rx.address\\\[*} CLK]
set response  [register_pins {resp_data\\\[*} D]
set host_read [register_pins {u_config.host_read\\\[*} D]
set latch_out [register_pins {u_config.flag_latch\\\[*} CLK]
set latch_in  [register_pins {u_config.flag_latch\\\[*} D]
set select    [register_pins {u_config.read_select\\\[*} D]
set parser    [concat [register_pins {u_host_rx.state\\\[*} D] [register_pins {malformed$*} D]]
if {![llength $address] || ![llength $response] || ![llength $host_read]} {
  fail "the host read registers are not in [file tail $odb]"
}
foreach corner {slow fast} {
  foreach kind {max min} {
    if {$mode eq "shift"} break
    worst "u_host_rx.address to resp_data"      $address $response $corner $kind
    worst "host read group (u_config.host_read)" {}      $host_read $corner $kind
    worst "read selects (u_config.read_select)"  {}      $select $corner $kind
    worst "parser state and malformed"           {}      $parser $corner $kind
    worst "FLAG_LATCH next state"                {}      $latch_in $corner $kind
    worst "from FLAG_LATCH"                      [expr {[llength $latch_out] ? $latch_out : "absent"}] \
      [all_registers -data_pins] $corner $kind
  }
}
