# ============================================================================
# clock_report.tcl : core_clk insertion, skew and SRAM clock offsets
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# Limits
# ============================================================================

# A tighter limit can be given in the environment, for example to show a miss
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set insertion_limit  [limit SQM_INSERTION_LIMIT  2.70]
set skew_limit       [limit SQM_SKEW_LIMIT       0.60]
set offset_slack_min [limit SQM_OFFSET_SLACK_MIN 0.00]
set fanout_limit     8

set odb    [expr {[info exists ::env(SQM_ODB)] ? $::env(SQM_ODB) : "$build_dir/6_cts.odb"}]
set corner [expr {[info exists ::env(SQM_CORNER)] ? $::env(SQM_CORNER) : "slow"}]
set misses 0

proc result {item passed detail} {
  global misses
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr misses
  }
}

proc finish {} {
  global misses
  if {$misses} {
    puts "FAIL clock report: $misses item(s)"
    exit 1
  }
  puts "PASS clock report"
  exit 0
}

# ============================================================================
# Design at one corner
# ============================================================================

# One corner is loaded at a time, as in sign-off, because a session with
# several corners reports the worst arrival of any of them.
if {$corner ni {slow fast}} {
  result corner 0 "unknown corner $corner"
  finish
}
set_thread_count $thread_count
read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
source $rc_script

# Routed nets are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $odb]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  # Capacitance scaled as sign-off scales it at this corner
  read_spef [scaled_spef $spef $corner]
  set source "extracted, capacitance scaled by [dict get $rc_scale $corner]"
} else {
  # Clock nets as the tree stage estimates them
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "core_clk at the $corner corner, grade $grade ($::core_clk_period ns), $source, [file tail $odb]"

# ============================================================================
# Tree
# ============================================================================

# Every clock net is held to the kit's fanout limit, so an unbuffered clock
# is found before any arrival is read. Antenna diodes are not counted.
set wide {}
foreach net [sta::find_all_clk_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > $fanout_limit} {
    lappend wide "[$net getName] ($loads)"
  }
}
result clock_tree [expr {[llength $wide] == 0}] \
  [expr {[llength $wide] ? "nets over fanout $fanout_limit: [lrange $wide 0 4]" : "every clock net within fanout $fanout_limit"}]

# ============================================================================
# Arrivals
# ============================================================================

# Arrivals are the late ones, with the derates of the constraints
set register_pins {}
set sram_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {![llength $register_pins] || ![llength $sram_pins]} {
  result sinks 0 "[llength $register_pins] register and [llength $sram_pins] SRAM clock pins on core_clk"
  finish
}

set unmeasured {}
foreach pin [concat $register_pins $sram_pins] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend unmeasured [get_full_name $pin]
  } else {
    set arrival($pin) $value
  }
}
result arrivals [expr {[llength $unmeasured] == 0}] \
  "[llength $register_pins] register and [llength $sram_pins] SRAM clock pins,\
   [llength $unmeasured] without an arrival [lrange $unmeasured 0 4]"
if {[llength $unmeasured]} {
  finish
}

set earliest ""
set latest ""
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + $arrival($pin)}]
  if {$earliest eq "" || $arrival($pin) < $arrival($earliest)} {
    set earliest $pin
  }
  if {$latest eq "" || $arrival($pin) > $arrival($latest)} {
    set latest $pin
  }
}
set mean [expr {$total / [llength $register_pins]}]

set deepest $latest
foreach pin $sram_pins {
  if {$arrival($pin) > $arrival($deepest)} {
    set deepest $pin
  }
}

# ============================================================================
# Results
# ============================================================================

# Insertion delay is judged at the slow corner only
if {$corner eq "slow"} {
  result insertion_delay [expr {$arrival($deepest) <= $insertion_limit}] \
    [format "%.3f ns at %s, limit %.2f" $arrival($deepest) [get_full_name $deepest] $insertion_limit]
}

set skew [expr {$arrival($latest) - $arrival($earliest)}]
result unscheduled_skew [expr {$skew <= $skew_limit}] \
  [format "%.3f ns, %.3f to %.3f ns over %d registers, limit %.2f" \
    $skew $arrival($earliest) $arrival($latest) [llength $register_pins] $skew_limit]
puts [format "     %-26s %.3f ns" mean_register_arrival $mean]

# ============================================================================
# Offset rule
# ============================================================================

# An SRAM clock branch has no offset window. Its offset passes when every
# input of the macro meets hold and setup, its read path meets setup, and no
# hold buffer sits in the fan-in of a macro input, at the corner of this
# run, each slack being at least SQM_OFFSET_SLACK_MIN. The register
# insertion delay is held to its limit above.

# Every endpoint's worst path, as slack, check, start and end, worst first
proc endpoint_paths {delay args} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    lappend paths [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end margin] * 1e9}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lsort -real -index 0 $paths]
}

# Hold repair names its buffers hold<N>. A delay cell under any other name
# is counted too, because synthesis maps none. get_fanin stops at registers
# and macros, so the search covers the logic of the input paths alone.
proc hold_cells {pins} {
  set found {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^hold\d+$} $name] || [string match sg13g2_dlygate* $master]} {
      lappend found "$name ($master)"
    }
  }
  return $found
}

# The paths of every macro go to a file for the offset table of the
# constraints, each endpoint with its worst path. The slack follows the
# period, so each grade has its own file.
set path_file_name [file rootname $odb]_offset_paths_${corner}_$grade.txt
set path_file [open $path_file_name w]
puts $path_file "# macro path slack_ns check_ns startpoint endpoint, $corner corner, grade $grade ($::core_clk_period ns), [file tail $odb]"
foreach {inst master} $macro_master {
  set macro   [get_cells $inst.u_macro]
  set clocks  [get_pins -quiet [list $inst.u_macro/A_CLK $inst.u_macro/B_CLK]]
  set inputs  [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set data_inputs {}
  foreach pin $inputs {
    if {![string match *CLK [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }

  set offsets {}
  foreach pin $clocks {
    lappend offsets [format "%.3f" [expr {$mean - [get_property $pin arrival_max_rise]}]]
  }
  set paths [dict create \
    hold_in   [endpoint_paths min -to $inputs] \
    setup_in  [endpoint_paths max -to $inputs] \
    setup_out [endpoint_paths max -through $outputs]]
  set buffers [hold_cells $data_inputs]

  set failing {}
  set worst {}
  dict for {kind kind_paths} $paths {
    if {![llength $kind_paths]} {
      lappend failing "$kind none"
      lappend worst none
      continue
    }
    set slack [lindex $kind_paths 0 0]
    lappend worst [format "%+.3f" $slack]
    if {$slack < $offset_slack_min} {
      lappend failing [format "%s %+.3f" $kind $slack]
    }
    foreach path $kind_paths {
      puts $path_file [format "%-15s %-9s %+.4f %.4f %s %s" $inst $kind {*}$path]
    }
  }
  if {[llength $buffers]} {
    lappend failing "[llength $buffers] hold cells [lrange $buffers 0 2]"
  }
  set detail [format "%s ns early; slack hold in %s, setup in %s, read %s; %d hold cells on %d inputs" \
    [join $offsets /] {*}$worst [llength $buffers] [llength $data_inputs]]
  if {[llength $failing]} {
    append detail "; misses: [join $failing {, }]"
  }
  result "offset $inst" [expr {[llength $failing] == 0}] $detail

  puts [format "SLACK %-15s %s offset %s hold_in %s setup_in %s setup_out %s" $inst $corner \
    [join $offsets /] {*}$worst]
}
close $path_file
puts "offset paths: $path_file_name"

finish
