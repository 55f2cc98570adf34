# ============================================================================
# eco_paths.tcl : worst paths through the ECO's changed nets
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set odb     [setting SQM_ODB $build_dir/final.odb]
set spef    $::env(SQM_SPEF)
set corner  [setting SQM_CORNER slow]
set nets    $::env(SQM_NETS)
set sdc     [setting SQM_SDC $func_sdc]

# ============================================================================
# Design at one corner, as sign-off reads it
# ============================================================================

set_thread_count $thread_count
read_liberty $platform_dir/lib/sg13g2_stdcell_[expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}].lib
foreach lib $sram_lib($corner) {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_checked_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $spef
set_cmd_units -time ns -capacitance fF

# ============================================================================
# Worst setup and hold path through each net
# ============================================================================

set file [open $nets]
set names [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts [format "path %-40s absent" $name]
    continue
  }
  set line [format "path %-40s" $name]
  foreach {delay label} {max setup min hold} {
    set path_ends [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {![llength $path_ends]} {
      append line [format "  %s %8s" $label "-"]
      continue
    }
    set path_end [lindex $path_ends 0]
    append line [format "  %s %+8.3f %s" $label [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
  }
  puts $line
}
