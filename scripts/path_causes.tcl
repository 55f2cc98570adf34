# ============================================================================
# path_causes.tcl : worst setup paths written out for cause tables
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set odb    [setting SQM_ODB    $build_dir/final.odb]
set spef   [setting SQM_SPEF   $build_dir/final_slow.slow.spef]
set sdc    [setting SQM_SDC    $func_sdc]
set out    [setting SQM_OUT    $build_dir/reports/causes]
set margin [setting SQM_MARGIN 0.1]
file mkdir $out

# ============================================================================
# Design at the slow corner, as sign-off reads it
# ============================================================================

# Sign-off times the standard cells with the flow platform's copy of the
# slow library (revision 0.1.3), not the kit's (0.1.4), so that copy is read
# here. The SPEF must already hold sign-off's capacitance scale.
set_thread_count $thread_count
read_liberty [setting SQM_CELL_LIB $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib $sram_lib(slow) {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
read_checked_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
set_cmd_units -time ns -capacitance fF

# ============================================================================
# Every endpoint
# ============================================================================

set file [open $out/endpoints.tsv w]
puts $file "group\tcheck\tslack_ns\tstartpoint\tendpoint"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000] {
  set group [path_group $path_end]
  set slack [expr {[$path_end slack] * 1e9}]
  puts $file [format "%s\t%s\t%.4f\t%s\t%s" $group [$path_end check_role] \
    $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  if {![info exists group_worst($group)] || $slack < $group_worst($group)} {
    set group_worst($group) $slack
  }
  incr count
}
close $file
puts [format "worst setup %.4f ns, %d path ends" [expr {[sta::worst_slack_cmd max] * 1e9}] $count]
foreach group [lsort [array names group_worst]] {
  puts [format "worst group %-14s %+.3f ns" $group $group_worst($group)]
}

# ============================================================================
# Named groups of the host read path
# ============================================================================

# The path from the parsed read address to the response register, and the
# host read registers from any start, as the run records of releases 1.2
# and 1.3 compare them
proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}
set address   [register_pins {u_host_rx.address\\\[*} CLK]
set response  [register_pins {resp_data\\\[*} D]
set host_read [register_pins {u_config.host_read\\\[*} D]
if {![llength $address] || ![llength $response] || ![llength $host_read]} {
  fail "the host read registers are not in [file tail $odb]"
}
foreach {label from to} [list "u_host_rx.address to resp_data" $address $response \
                              "host read group (u_config.host_read)" {} $host_read] {
  set arguments [list -path_delay max -to $to]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  set path_end [lindex [find_timing_paths {*}$arguments] 0]
  if {$path_end eq ""} {
    fail "no timed path for $label"
  }
  puts [format "worst named %-38s %+.3f ns, %s -> %s" $label [expr {[$path_end slack] * 1e9}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
}

# ============================================================================
# Register clock arrivals
# ============================================================================

# Mean late and early arrival of each clock's registers, SRAMs left out,
# as in the clock report
set file [open $out/arrivals.tsv w]
puts $file "clock\tregisters\tmean_late_ns\tmean_early_ns"
foreach clock [all_clocks] {
  set late 0.0
  set early 0.0
  set registers 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || abs($max) > 1e6 || abs($min) > 1e6} continue
    set late  [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr registers
  }
  if {$registers} {
    puts $file [format "%s\t%d\t%.4f\t%.4f" [get_name $clock] $registers \
      [expr {$late / $registers}] [expr {$early / $registers}]]
  }
}
close $file

# ============================================================================
# Places of cells, ports and macro pins
# ============================================================================

set block [ord::get_db_block]
set microns [expr {double([$block getDefUnits])}]
set file [open $out/places.tsv w]
puts $file "kind\tname\tx_um\ty_um"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "cell\t%s\t%.2f\t%.2f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      puts $file [format "pin\t%s/%s\t%.2f\t%.2f" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$x / $microns}] [expr {$y / $microns}]]
    }
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $file [format "port\t%s\t%.2f\t%.2f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]]
}
close $file

# ============================================================================
# Worst path of each endpoint near failing
# ============================================================================

report_checks -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
  -format full -fields {input_pins cap slew fanout} -digits 4 > $out/paths.rpt
puts "paths with slack below $margin ns: $out/paths.rpt"
