# ============================================================================
# power_estimate.tcl : workload power of a placed or clocked stage
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set stage [expr {[info exists ::env(SQM_STAGE)] ? $::env(SQM_STAGE) : "place"}]
set stage_odb {place 5_place.odb cts 6_cts.odb}
if {![dict exists $stage_odb $stage]} {
  fail "unknown stage $stage, expected place or cts"
}
set odb $build_dir/[dict get $stage_odb $stage]
if {![info exists ::env(SQM_ACTIVITY)]} {
  fail "no activity file given (SQM_ACTIVITY)"
}
set activity_file $::env(SQM_ACTIVITY)
set duty_file [expr {[info exists ::env(SQM_DUTY)] ? $::env(SQM_DUTY) : ""}]
foreach file [list $odb $activity_file {*}$duty_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ============================================================================
# Typical corner
# ============================================================================

# Sign-off's power corner takes the platform's typical Liberty where the
# platform has one and the kit's otherwise. The two standard-cell files
# differ in their tables, so the platform's is read here as well.
set typ_libs {}
foreach name [list sg13g2_stdcell {*}$sram_masters] {
  set files [glob -nocomplain $platform_dir/lib/${name}_typ_1p20V_25C.lib $kit_dir/*/lib/${name}_typ_1p20V_25C.lib]
  if {![llength $files]} {
    fail "no typical Liberty of $name"
  }
  lappend typ_libs [lindex $files 0]
}

set_thread_count 4
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $odb
if {$stage eq "cts"} {
  set ::clock_tree_built 1
}
read_checked_sdc $func_sdc
source $rc_script
if {$stage eq "cts"} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# Flat names as the workload's activity file writes them
proc plain {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Clock nets from each clock source through buffers, muxes and gates
set registers [all_registers -cells]
foreach cell $registers {
  set is_register([plain $cell]) 1
}
set gate_cell sg13g2_slgcp_1
set gates [get_cells -hierarchical -filter "ref_name == $gate_cell"]
set clock_pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net eq ""} {
      fail "no net on clock source [get_full_name $source]"
    }
    lappend nets $net
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend clock_pins $load
    set cell [get_cells -of_objects $load]
    if {[info exists is_register([plain $cell])]} continue
    if {[get_property $cell ref_name] eq $gate_cell && [get_property $load lib_pin_name] ne "CLK"} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend clock_pins $output
      lappend nets [get_nets -of_objects $output]
    }
  }
}

# OpenSTA caps a pin's toggle rate at one over its slew. Before the tree is
# built each clock drives its sinks on one net, with slews of tens of ns, so
# the clock pins are given the tree's slew limit instead.
if {$stage eq "place"} {
  set_assigned_transition 0.150 $clock_pins
}

# ============================================================================
# Workload activity
# ============================================================================

set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  } elseif {[string match "set *" $line]} {
    fail "cannot read $activity_file: $line"
  }
}
close $file

# By default only registers, gates, macros and ports are annotated. Their
# names come from the RTL, whereas a combinational cell of another synthesis
# or repair run can carry the name of an unrelated cell in the workload's
# netlist. OpenSTA propagates the rest from these. SQM_ANNOTATE=all takes
# every pin that the workload names, for a database of the workload's own
# synthesis.
set annotate [expr {[info exists ::env(SQM_ANNOTATE)] ? $::env(SQM_ANNOTATE) : "registers"}]
if {$annotate eq "all"} {
  set annotate_pins [get_pins -hierarchical *]
} elseif {$annotate eq "registers"} {
  set annotate_pins [get_pins -of_objects [concat $registers $gates]]
} else {
  fail "unknown SQM_ANNOTATE $annotate, expected registers or all"
}
set annotated 0
set unannotated 0
set signal_pins [llength [all_inputs]]
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
    incr signal_pins
  }
}
foreach pin $annotate_pins {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  set name [plain $pin]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  } else {
    incr unannotated
  }
}
foreach port [all_inputs] {
  set name [plain $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr annotated
  } else {
    incr unannotated
  }
}
if {$annotated == 0} {
  fail "no pin of $odb is named in $activity_file"
}

# ============================================================================
# Gate duties
# ============================================================================

# A listed gate's clock and every clock pin behind it toggle at the duty
# times the rate at the gate's clock pin. This overrides the workload's
# figures for flops that the workload ran ungated. An entry also covers the
# clones that the tree stage makes of the gate (suffix _q and a quarter).
set duty [dict create]
if {$duty_file ne ""} {
  set file [open $duty_file]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> gate value] || $value < 0 || $value > 1} {
      fail "cannot read $duty_file: $line"
    }
    dict set duty $gate $value
  }
  close $file
}

set gated_pins 0
set listed {}
foreach gate $gates {
  if {![regexp {^(.*?)(_q\d+)?$} [plain $gate] -> name] || ![dict exists $duty $name]} continue
  lappend listed $name
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "clock gate [plain $gate] is reached by [llength $clocks] clocks"
  }
  set value [dict get $duty $name]
  set rate [expr {$value * 2.0 / ([get_property [lindex $clocks 0] period] * 1e-9)}]
  # A closed gate holds its clock low, and an inverter below it high
  set pins [list [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] [expr {$value * 0.5}]]
  while {[llength $pins]} {
    lassign [lrange $pins 0 1] pin high
    set pins [lrange $pins 2 end]
    sta::set_power_pin_activity $pin $rate $high
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      sta::set_power_pin_activity $load $rate $high
      incr gated_pins
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set out_high [expr {[get_property $master is_inverter] ? 1.0 - $high : $high}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $output $out_high
        }
      }
    }
  }
}

foreach name [dict keys $duty] {
  if {$name ni $listed} {
    fail "$duty_file: no clock gate $name"
  }
}

# ============================================================================
# Report
# ============================================================================

report_power -digits 4
set values [sta::design_power [sta::cmd_scene]]
puts [format "stage %s database %s" $stage $odb]
puts [format "pins %d: annotated %d, not in the workload %d, propagated %d" \
        $signal_pins $annotated $unannotated [expr {$signal_pins - $annotated - $unannotated}]]
puts [format "gate duties %d, clock pins set behind them %d" [dict size $duty] $gated_pins]
foreach group {total sequential combinational clock macro} offset {0 4 8 12 16} {
  puts [format "estimate %-13s %9.3f mW" $group [expr {[lindex $values [expr {$offset + 3}]] * 1e3}]]
}
