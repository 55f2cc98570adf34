# ============================================================================
# liberty_check.tcl : Liberty model against the flat timing
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# Every port of the groups below is timed twice at one corner: in the flat
# final database with its corner's parasitics, and through the Liberty model
# on a shell that holds only the model. Both read the functional SDC without
# the port driver, as the model was written. For each port the worst slack
# of its paths is compared: setup and hold from an input, and the late
# clock-to-output to an output. A difference over the tolerance of 20 ps,
# under half the hold uncertainty, fails, and so does a port timed on one
# side only.
#
# write_timing_model writes the delays without the SDC's derates, and a
# chip session derates only the model's delay arcs, not its setup and hold
# arcs. Both sides are therefore compared with the derates set to 1. How far
# the model lies from the flat timing with the 5% derates is printed for the
# integration notes and is not judged.
set tolerance_ns [expr {[info exists ::env(SQM_LIBERTY_TOLERANCE)] ? $::env(SQM_LIBERTY_TOLERANCE) : 0.020}]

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
set table  $build_dir/reports/liberty_flat_$corner.txt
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
  read_lef $tech_lef
  read_lef $build_dir/views/sqm.lef
  read_liberty $model

  # Shell module with the ports of the netlist, holding the model alone
  set netlist [open $build_dir/views/sqm.v r]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "$direction $range$name;"
      lappend names $name
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $netlist
  set shell $build_dir/reports/liberty_shell.v
  set output [open $shell w]
  puts $output "module sqm_shell ([join $names {, }]);"
  foreach declaration $declarations {
    puts $output "  $declaration"
  }
  puts $output "  sqm u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $shell
  link_design sqm_shell
  read_checked_sdc $func_sdc
}

# ============================================================================
# Slack of every port
# ============================================================================

proc worst_slack {delay args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format "%.4f" [expr {$worst * 1e9}]]
}

proc measure_ports {} {
  global port_groups
  set measured {}
  foreach {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
      set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      lappend measured $group [get_full_name $port] [worst_slack max $key $port] [worst_slack min $key $port]
    }
  }
  return $measured
}

set derated [measure_ports]
foreach {when} {-early -late} {
  set_timing_derate $when -cell_delay 1.0
  set_timing_derate $when -net_delay  1.0
}
set measured {}
foreach {group name late early} [measure_ports] {- - derated_late derated_early} $derated {
  lappend measured $group $name $late $early $derated_late $derated_early
}

if {$side eq "flat"} {
  set output [open $table w]
  foreach {group name late early derated_late derated_early} $measured {
    puts $output "$group $name $late $early $derated_late $derated_early"
  }
  close $output
  puts "flat slack of [expr {[llength $measured] / 6}] ports at the $corner corner: $table"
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
  lassign $line group name late early derated_late derated_early
  set flat($name) [list $late $early]
  set flat_derated($name) [list $derated_late $derated_early]
}
close $input

# A Liberty arc holds one delay, and write_timing_model gives it the late
# one, so the model's early clock-to-output is the late one. It is printed
# and not judged.
puts "model [file tail $model] against the flat database at the $corner corner, tolerance [format %.3f $tolerance_ns] ns"
set misses 0
foreach {group patterns} $port_groups {
  set ports 0
  set largest 0.0
  set largest_at ""
  set optimistic 0.0
  set early_gap ""
  set wrong {}
  foreach {member name late early derated_late derated_early} $measured {
    if {$member ne $group} continue
    incr ports
    if {![info exists flat($name)]} {
      lappend wrong "$name not in the flat table"
      continue
    }
    set output [string match *outputs $group]
    foreach check {late early} model_slack [list $late $early] flat_slack $flat($name) \
        derated_slack [list $derated_late $derated_early] flat_derated_slack $flat_derated($name) {
      if {$model_slack eq "none" && $flat_slack eq "none"} continue
      if {$model_slack eq "none" || $flat_slack eq "none"} {
        lappend wrong "$name $check: model $model_slack, flat $flat_slack"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      if {$output && $check eq "early"} {
        if {$early_gap eq "" || $difference > $early_gap} {
          set early_gap $difference
        }
        continue
      }
      set optimistic [expr {max($optimistic, $derated_slack - $flat_derated_slack)}]
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set largest_at "$name $check"
      }
      if {abs($difference) > $tolerance_ns} {
        lappend wrong [format "%s %s: model %+.3f, flat %+.3f" $name $check $model_slack $flat_slack]
      }
    }
  }
  set passed [expr {$ports > 0 && [llength $wrong] == 0}]
  if {!$passed} {
    incr misses
  }
  puts [format "%-4s %-13s %3d ports, largest difference %.4f ns at %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $group $ports $largest $largest_at]
  puts [format "     %-13s with the 5%% derates the model is up to %.3f ns optimistic" "" $optimistic]
  if {$early_gap ne ""} {
    puts [format "     %-13s early clock-to-output not judged, model slack up to %.3f ns above the flat one" "" $early_gap]
  }
  foreach line [lrange $wrong 0 9] {
    puts "     $line"
  }
}

if {$misses} {
  puts "FAIL liberty check: $misses group(s) at the $corner corner"
  exit 1
}
puts "PASS liberty check at the $corner corner"
