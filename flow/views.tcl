# ============================================================================
# views.tcl : parasitics and Liberty timing model at one corner
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/model_shell.tcl

# ============================================================================
# Corner
# ============================================================================

# The typical corner serves only the hand-off model
set cell_lib(typ)    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_suffix(typ) typ_1p20V_25C
set sram_lib(typ)    {}
foreach master $sram_masters {
  lappend sram_lib(typ) $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix(typ).lib
}

# One corner is loaded per session. With several loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(SQM_CORNER)
if {$corner ni {slow typ fast}} {
  fail "unknown corner $corner"
}
set step [expr {[info exists ::env(SQM_VIEW_STEP)] ? $::env(SQM_VIEW_STEP) : "flat"}]
if {$step ni {flat model}} {
  fail "unknown step $step"
}

set raw_dir   $build_dir/views/raw
set raw_model $raw_dir/sqm_$corner.lib
file mkdir $raw_dir

# ============================================================================
# Port slack by transition
# ============================================================================

# The padded arcs are those of the data ports. Reset pins are asynchronous
# and keep the arcs that write_timing_model gives them.
set model_ports {fe_i[*] fe_q[*] fe_valid host_in_data[*] host_in_first host_in_valid
                 host_out_ready host_in_ready host_out_data[*] host_out_first host_out_valid
                 scan_in[*] scan_out[*]}

proc port_slack {delay args} {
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
  return [format "%.5f" [expr {$worst * 1e9}]]
}

proc write_slack_table {file} {
  global model_ports
  set output [open $file w]
  foreach port [get_ports $model_ports] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set checks {setup max from hold min from}
    } else {
      set checks {late max to early min to}
    }
    foreach {check delay side} $checks {
      foreach transition {rise fall} {
        puts $output "$name $check $transition [port_slack $delay -${transition}_$side $port]"
      }
    }
  }
  close $output
  puts "slack table: $file"
}

set_thread_count $thread_count
set ::clock_tree_built 1
set ::sqm_model_view 1

# ============================================================================
# Model timed as a chip reads it
# ============================================================================

# The functional SDC derates the model's delay arcs, as a chip session
# does, and leaves its setup and hold arcs as written.
if {$step eq "model"} {
  read_model_shell $raw_model $raw_dir/shell_$corner.v
  read_checked_sdc $func_sdc
  write_slack_table $raw_dir/model_$corner.txt
  exit 0
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules are nominal only. The slow and fast parasitics
# take every capacitance 12% higher and lower, the spread of the kit's other
# rule sets, which is also the spread that sign-off times with.
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal_spef $build_dir/views/sqm.spef
set corner_spef  $build_dir/views/sqm_$corner.spef

set input [open $nominal_spef r]
set text [read $input]
close $input
set unit_at [string first "*C_UNIT 1 PF" $text]
if {$unit_at < 0} {
  fail "$nominal_spef has no *C_UNIT 1 PF line"
}
set text [string replace $text $unit_at [expr {$unit_at + 11}] "*C_UNIT $capacitance_scale PF"]
set output [open $corner_spef w]
puts -nonewline $output $text
close $output
unset text
puts "spef: $corner_spef"

# ============================================================================
# Raw timing model and flat slack
# ============================================================================

read_liberty $cell_lib($corner)
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The models are written once, with the constraints of the grade that the
# build targets (SQM_GRADE, 150 for release 1.1), and serve the slower grade
# too. Their arcs are delays and check margins, which hold no period, and
# each pad is the difference of two slacks at the same period, so the period
# drops out. make check-liberty checks them at every grade.
#
# The model is written without the port driving cell, which the timer would
# otherwise count into every input arc of the model. write_timing_model
# leaves the derates out, so flow/liberty_pad.py pads each port arc from
# the flat table written here with the derates in.
read_checked_sdc $func_sdc
source $rc_script
read_spef $corner_spef

# The flat slack is read ahead of write_timing_model, which leaves the
# timer in a state that reads output slack up to 0.05 ns high.
write_slack_table $raw_dir/flat_$corner.txt
write_timing_model -library_name sqm_$corner -cell_name sqm $raw_model
puts "raw model: $raw_model"
