# ============================================================================
# liberty_check.tcl : hand-off model against the flat timing
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/model_shell.tcl

# Every port of the groups below is timed twice at one corner: in the flat
# final database with its corner's parasitics, and through the model file
# of that corner, read with a plain read_liberty on a shell that holds only
# the model. Both sides read the functional SDC without the port driver,
# with its 0.95 / 1.05 derates, which on the shell reach only the model's
# delay arcs, as in a chip session. For each port the worst slack of its
# input setup and hold, or of its late and early clock-to-output, may lie
# at most 5 ps above the flat slack and at most 50 ps below it. A port
# timed on one side only fails.
set optimism_limit_ns  0.005
set pessimism_limit_ns 0.050

set port_groups {
  fe_inputs    {fe_i[*] fe_q[*] fe_valid}
  host_inputs  {host_in_data[*] host_in_first host_in_valid host_out_ready}
  host_outputs {host_in_ready host_out_data[*] host_out_first host_out_valid}
  scan_inputs  {scan_in[*]}
  scan_outputs {scan_out[*]}
}

set corner [expr {[info exists ::env(SQM_CORNER)] ? $::env(SQM_CORNER) : "slow"}]
set side   [expr {[info exists ::env(SQM_SIDE)] ? $::env(SQM_SIDE) : "flat"}]
set model  [expr {[info exists ::env(SQM_LIBERTY)] ? $::env(SQM_LIBERTY) : "$build_dir/views/sqm_$corner.lib"}]
set table  $build_dir/reports/liberty_flat_${corner}_$grade.txt
file mkdir $build_dir/reports
if {$corner ni {slow fast} || $side ni {flat model}} {
  fail "corner $corner and side $side: the corner is slow or fast, the side flat or model"
}

# ============================================================================
# Design at one corner
# ============================================================================

set_thread_count $thread_count
set ::clock_tree_built 1
set ::sqm_model_view 1

if {$side eq "flat"} {
  read_liberty $cell_lib($corner)
  foreach lib $sram_lib($corner) {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  read_checked_sdc $func_sdc
  source $rc_script
  read_spef $build_dir/views/sqm_$corner.spef
} else {
  if {![file exists $model]} {
    fail "no model $model"
  }
  read_model_shell $model $build_dir/reports/liberty_shell.v
  read_checked_sdc $func_sdc
}

# ============================================================================
# Slack of every port
# ============================================================================

proc worst_path {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc worst_slack {delay args} {
  set path_end [worst_path $delay {*}$args]
  if {$path_end eq ""} {
    return none
  }
  return [format "%.4f" [expr {[$path_end slack] * 1e9}]]
}

set measured {}
foreach {group patterns} $port_groups {
  foreach port [get_ports $patterns] {
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lappend measured $group [get_full_name $port] [worst_slack max $key $port] [worst_slack min $key $port]
  }
}

if {$side eq "flat"} {
  set output [open $table w]
  foreach {group name late early} $measured {
    puts $output "$group $name $late $early"
  }
  close $output
  puts "flat slack of [expr {[llength $measured] / 4}] ports at the $corner corner, grade $grade: $table"
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

if {![file exists $table]} {
  fail "no flat table $table"
}
set input [open $table r]
foreach line [split [string trim [read $input]] \n] {
  if {[llength $line] != 4} {
    fail "unparsed line in $table: $line"
  }
  lassign $line group name late early
  set flat($name) [list $late $early]
}
close $input

puts [format "model %s against the flat timing at the %s corner, grade %s (%s ns), limits +%.3f / -%.3f ns" \
  [file tail $model] $corner $grade $::core_clk_period $optimism_limit_ns $pessimism_limit_ns]
puts [format "%-4s %-13s %5s  %-6s %10s  %-24s %10s  %s" "" group ports check optimism "at" pessimism "at"]
set misses 0
foreach {group patterns} $port_groups {
  set output [string match *outputs $group]
  set labels [expr {$output ? {late early} : {setup hold}}]
  set ports 0
  set wrong {}
  foreach check {late early} {
    set optimism($check) ""
    set pessimism($check) ""
  }
  foreach {member name late early} $measured {
    if {$member ne $group} continue
    incr ports
    if {![info exists flat($name)]} {
      lappend wrong "$name not in the flat table"
      continue
    }
    foreach check {late early} label $labels model_slack [list $late $early] flat_slack $flat($name) {
      if {$model_slack eq "none" || $flat_slack eq "none"} {
        lappend wrong "$name $label: model $model_slack, flat $flat_slack"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      if {$optimism($check) eq "" || $difference > [lindex $optimism($check) 0]} {
        set optimism($check) [list $difference $name]
      }
      if {$pessimism($check) eq "" || $difference < [lindex $pessimism($check) 0]} {
        set pessimism($check) [list $difference $name]
      }
      if {$difference > $optimism_limit_ns || $difference < -$pessimism_limit_ns} {
        lappend wrong [format "%s %s: model %+.4f, flat %+.4f" $name $label $model_slack $flat_slack]
      }
    }
  }
  set passed [expr {$ports > 0 && [llength $wrong] == 0}]
  if {!$passed} {
    incr misses
  }
  foreach check {late early} label $labels {
    if {$optimism($check) eq ""} continue
    puts [format "%-4s %-13s %5d  %-6s %+10.4f  %-24s %+10.4f  %s" \
      [expr {$passed ? "PASS" : "FAIL"}] $group $ports $label \
      [lindex $optimism($check) 0] [lindex $optimism($check) 1] \
      [expr {-[lindex $pessimism($check) 0]}] [lindex $pessimism($check) 1]]
  }
  foreach line [lrange $wrong 0 9] {
    puts "     $line"
  }
}

# ============================================================================
# Arcs taken at the outputs
# ============================================================================

# Path ends are freed by the next search, so each value is read at once
proc arrival {delay port} {
  set path_end [worst_path $delay -rise_to $port]
  if {$path_end eq ""} {
    fail "[get_full_name $port] has no rising path to compare arcs"
  }
  return [expr {[$path_end data_arrival_time] * 1e9}]
}

# With one clock-to-output arc, late arrival / 1.05 equals early arrival /
# 0.95. A gap between them shows that the timer takes a second, earlier arc
# for the hold check.
foreach {group patterns} $port_groups {
  if {![string match *outputs $group]} continue
  set smallest ""
  set largest ""
  foreach port [get_ports $patterns] {
    set late  [arrival max $port]
    set early [arrival min $port]
    set gap [expr {$late / 1.05 - $early / 0.95}]
    if {$smallest eq "" || $gap < $smallest} {
      set smallest $gap
      set first [list [get_full_name $port] $late $early]
    }
    if {$largest eq "" || $gap > $largest} {
      set largest $gap
    }
  }
  puts [format "arcs %-13s late arrival / 1.05 - early arrival / 0.95, rising: %.4f to %.4f ns" \
    $group $smallest $largest]
  lassign $first name late early
  puts [format "     %s: late arrival %.4f ns, early arrival %.4f ns, arcs:" $name $late $early]
  report_edges -to u_model/$name
}

if {$misses} {
  puts "FAIL liberty check: $misses group(s) at the $corner corner, grade $grade"
  exit 1
}
puts "PASS liberty check at the $corner corner, grade $grade"
