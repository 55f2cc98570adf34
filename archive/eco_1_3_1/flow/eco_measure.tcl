# ============================================================================
# eco_measure.tcl : notch measure mode on spare cells, metal only
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

set base_dir [expr {[info exists ::env(SQM_BASE_BUILD)] ? $::env(SQM_BASE_BUILD) : "build/sqm"}]
set eco_dir  $build_dir/eco_measure
set step     [expr {[info exists ::env(SQM_ECO_STEP)] ? $::env(SQM_ECO_STEP) : "edit"}]
if {$step ni {edit route final}} {
  fail "unknown step $step"
}

# ============================================================================
# Change table
# ============================================================================

# Each row: the new function, the registers or nets of release 1.3 that it
# taps, and the cluster whose spares build it. The start nets are found from
# the registers by name, and their load counts are printed by the edit step.
#
#   function                          start nets                                  spares
#   NOTCH_CONFIG[3] stored bit        write_data[3] inverse, NOTCH_CONFIG write   spare_10_3 flop, inv
#                                     enable (low), synchronized core reset
#   NOTCH_CONFIG[3] read back         read_select[17], transform_read[3] term     spare_10_3 nand, and
#   measure, taken at frame start     frame_start leaf, stored bit                spare_10_4 flop
#   enable | measure into detection   enable (4 detection loads)                  spare_10_4 or
#   smooth_valid & enable into the    smooth_valid, enable through a repeater     spare_8_4 nand,
#   zero_lo and zero_hi D gates                                                   spare_9_4 buf
#   detect_lo, detect_hi              smooth_valid inverse, zero_next inverses    spare_8_3 nor x2 and
#                                                                                 flop, spare_8_2 flop
#   pair_bins from detect_lo/hi       pair_bins[1] nand, pair_bins[0] D           spare_8_2 xor
#   ID revision 0x02: bit 0 drops     host_read[0] ID term to TAPS select,        spare_16_2 aoi
#   the ID term, bit 1 gains it       host_read[1] term with read_select[0]

set max_fanout   8
set setup_floor  0.50
set hold_floor   0.10

set register(notch_enable)  {notch_enable$_DFFE_PN0P_}
set register(enable)        {u_fft_sequencer.u_notch.enable$_DFFE_PN0P_}
set register(smooth_valid)  {u_fft_sequencer.u_notch.smooth_valid$_DFF_PN0_}
set register(zero_lo)       {u_fft_sequencer.u_butterfly.zero_top$_DFF_PN0_}
set register(zero_hi)       {u_fft_sequencer.u_butterfly.zero_bottom$_DFF_PN0_}
set register(pair_bins0)    {u_fft_sequencer.u_notch.pair_bins\[0\]$_DFF_PN0_}
set register(pair_bins1)    {u_fft_sequencer.u_notch.pair_bins\[1\]$_DFF_PN0_}
set register(transform3)    {u_config.transform_read\[3\]$_DFF_PN0_}
set register(host0)         {u_config.host_read\[0\]$_DFF_PN0_}
set register(host1)         {u_config.host_read\[1\]$_DFF_PN0_}
set register(write_data3)   {u_config.write_data\[3\]$_DFFE_PN0P_}
set register(select_id)     {u_config.read_select\[0\]$_DFF_PN0_}
set register(select_taps)   {u_config.read_select\[1\]$_DFF_PN0_}
set register(select_notch)  {u_config.read_select\[17\]$_DFF_PN0_}
set register(select_metric) {u_config.read_select\[20\]$_DFF_PN0_}
set register(core_reset)    {u_core_rst_sync.stage2$_DFF_PN0_}

proc read_layout {def} {
  global tech_lef cell_lef sram_lef thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lef {
    read_lef $lef
  }
  read_def $def
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines {file_name} {
  if {![file exists $file_name]} {
    fail "missing $file_name"
  }
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# ============================================================================
# Queries
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is open"
  }
  return $net
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_inst {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  return [$driver getInst]
}

# The distance from a cell to the nearest other pin of a net, where a new
# branch would join it
proc reach {net cell} {
  set best {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $cell} continue
    set length [distance $other $cell]
    if {![llength $best] || $length < $best} {
      set best $length
    }
  }
  return [expr {[llength $best] ? $best : 0.0}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets of a buffer tree below a root net, the root first
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $nets
}

# Up through buffers to the net that a logic cell or register drives
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_inst $net]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
  fail "no root above [$net getName]"
}

# The net of a tree with a free fanout slot that passes nearest a cell
proc free_leaf {root near} {
  global max_fanout
  set best {}
  foreach net [tree_nets $root] {
    if {[load_count $net] >= $max_fanout} continue
    set reach [reach $net $near]
    if {![llength $best] || $reach < [lindex $best 0]} {
      set best [list $reach $net]
    }
  }
  if {![llength $best]} {
    fail "no leaf of [$root getName] has a free slot"
  }
  return [lindex $best 1]
}

# The single inverter that a net feeds
proc inverter_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[$net getName] feeds [llength $found] inverters"
  }
  return [lindex $found 0]
}

# The loads of a net on cells of one kind, as pins
proc loads_on {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# The input pin of a cell whose net is the given one
proc input_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return $iterm
    }
  }
  fail "[$inst getName] has no input on [$net getName]"
}

# ============================================================================
# Edit: start, spares, reconnection
# ============================================================================

if {$step eq "edit"} {
  file delete -force $eco_dir
  file mkdir $eco_dir
  foreach name {final.odb final.def final.spef} {
    if {![file exists $base_dir/$name]} {
      fail "missing $base_dir/$name"
    }
  }
  file copy $base_dir/final.def $eco_dir/start.def

  set ::clock_tree_built 1
  read_kit 0
  read_db $base_dir/final.odb
  read_checked_sdc $func_sdc
  source $rc_script
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDefUnits])}]

  foreach key [array names register] {
    set reg($key) [find_inst $register($key)]
  }

  # ==========================================================================
  # Start nets
  # ==========================================================================

  set enable        [pin_net $reg(enable) Q]
  set smooth_valid  [pin_net $reg(smooth_valid) Q]
  set zero_lo       [pin_net $reg(zero_lo) Q]
  set zero_hi       [pin_net $reg(zero_hi) Q]

  # zero_lo and zero_hi are NOR gates of the inverted smooth_valid and the
  # inverted zero_next of their bin
  set zero_lo_gate  [driver_inst [pin_net $reg(zero_lo) D]]
  set zero_hi_gate  [driver_inst [pin_net $reg(zero_hi) D]]
  set valid_low     [pin_net $zero_lo_gate A]
  set valid_inverter [driver_inst $valid_low]
  set zero_next_lo_low [pin_net $zero_lo_gate B]
  set zero_next_hi_low [pin_net $zero_hi_gate B]
  if {![string match sg13g2_inv_* [[$valid_inverter getMaster] getName]] ||
      [tree_root [pin_net $valid_inverter A]] ne $smooth_valid} {
    fail "[$zero_lo_gate getName]/A is not smooth_valid's inverse"
  }
  foreach gate [list $zero_lo_gate $zero_hi_gate] {
    if {[[$gate getMaster] getName] ne "sg13g2_nor2_1" || [pin_net $gate A] ne $valid_low} {
      fail "[$gate getName] is not the NOR of smooth_valid's inverse and zero_next's"
    }
  }

  # Detection: every load of enable but its own hold mux and the scan chain
  set detection {}
  foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $reg(enable) || [is_scan_flop $inst]} continue
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set hold_mux $inst
      continue
    }
    lappend detection $iterm
  }
  if {![info exists hold_mux] || [llength $detection] != 4} {
    fail "enable has [llength $detection] detection loads and [expr {[info exists hold_mux] ? "a" : "no"}] hold mux"
  }
  set frame_start   [pin_net $hold_mux S]

  # pair_bins[1] is the AND of zero_lo and zero_hi through one NAND
  set pair_high_gate [driver_inst [pin_net [driver_inst [pin_net $reg(pair_bins1) D]] A]]
  if {[pin_net $pair_high_gate A] ne $zero_lo || [pin_net $pair_high_gate B] ne $zero_hi} {
    fail "[$pair_high_gate getName] is not the NAND of zero_lo and zero_hi"
  }

  # The NOTCH_CONFIG write enable (low) and the inverted write data reach the
  # stored bits through o21ai gates
  set config_gate   [driver_inst [pin_net $reg(notch_enable) D]]
  set write_low     [tree_root [pin_net $config_gate A2]]
  set data_low      [pin_net [inverter_of [pin_net $reg(write_data3) Q]] Y]
  set core_reset    [tree_root [pin_net $reg(enable) RESET_B]]
  if {[tree_root [pin_net $reg(notch_enable) RESET_B]] ne $core_reset} {
    fail "NOTCH_CONFIG and the notch are reset from different trees"
  }
  set reset_source  [pin_net $reg(core_reset) Q]
  if {[lsearch [lmap iterm [[driver_inst $core_reset] getITerms] {$iterm getNet}] $reset_source] < 0
      && $core_reset ne $reset_source} {
    fail "the reset tree of enable ([$core_reset getName]) is not driven from the core reset synchronizer"
  }

  # Read paths
  set transform_gate [driver_inst [pin_net $reg(transform3) D]]
  set thresh_term    [pin_net $transform_gate C]
  set select_notch   [pin_net $reg(select_notch) Q]
  set select_id      [pin_net $reg(select_id) Q]
  set select_taps    [pin_net $reg(select_taps) Q]
  set host0_gate     [driver_inst [pin_net $reg(host0) D]]
  set host1_gate     [driver_inst [pin_net $reg(host1) D]]

  # bit 0: the a21oi that ORs the ID select over the METRIC_CONFIG term
  set id_pin {}
  foreach input {A B C} {
    set gate [driver_inst [pin_net $host0_gate $input]]
    if {[[$gate getMaster] getName] eq "sg13g2_a21oi_1" && [pin_net $gate A2] eq [pin_net $reg(select_metric) Q]} {
      set id_pin [pin $gate B1]
    }
  }
  if {$id_pin eq "" || [tree_root [$id_pin getNet]] ne $select_id} {
    fail "no ID select term in host_read\[0\]'s gate"
  }

  # bit 1: the NAND4 input that is a NAND of a register and a select leaf,
  # nearest the spare, is widened by the ID select
  set malformed_gate [driver_inst [pin_net $host1_gate B]]
  if {[[$malformed_gate getMaster] getName] ne "sg13g2_nand2_1"} {
    fail "host_read\[1\]'s B input is not a NAND2"
  }

  # ==========================================================================
  # Spares
  # ==========================================================================

  set tie_low [lindex $synth_tie_low 0]
  proc spare {cluster kind} {
    global used tie_low
    set block [ord::get_db_block]
    for {set index 0} {$index < 8} {incr index} {
      set inst [$block findInst ${cluster}_${kind}_$index]
      if {$inst eq "NULL"} break
      if {[info exists used([$inst getName])]} continue
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
      if {!$free} continue
      set used([$inst getName]) 1
      $inst setDoNotTouch 0
      return $inst
    }
    fail "no free $kind in $cluster"
  }

  set stored_flop  [spare spare_10_3 flop]
  set data_inv     [spare spare_10_3 inv]
  set read_nand    [spare spare_10_3 nand]
  set read_and     [spare spare_10_3 and]
  set measure_flop [spare spare_10_4 flop]
  set detect_or    [spare spare_10_4 or]
  set enable_buf   [spare spare_9_4 buf]
  set valid_nand   [spare spare_8_4 nand]
  set detect_lo_nor [spare spare_8_3 nor]
  set detect_hi_nor [spare spare_8_3 nor]
  set detect_lo_flop [spare spare_8_3 flop]
  set detect_hi_flop [spare spare_8_2 flop]
  set pair_xor     [spare spare_8_2 xor]
  set id_aoi       [spare spare_16_2 aoi]

  # Each spare flop must sit on the core clock's ungated tree, as its register
  foreach flop [list $stored_flop $measure_flop $detect_lo_flop $detect_hi_flop] {
    set root [clock_root [pin $flop CLK]]
    if {$root ne "core_clk"} {
      fail "[$flop getName] is clocked from '$root', not core_clk"
    }
  }

  # ==========================================================================
  # Timing before the change
  # ==========================================================================

  proc endpoint_pins {} {
    global reg stored_flop measure_flop detect_lo_flop detect_hi_flop
    set pins {}
    foreach key {zero_lo zero_hi pair_bins0 pair_bins1 transform3 host0 host1} {
      lappend pins "[$reg($key) getName]/D"
    }
    return $pins
  }
  proc pin_slacks {names} {
    set slacks {}
    foreach name $names {
      set timing_pin [get_pins -quiet $name]
      if {[llength $timing_pin] != 1} {
        fail "no timing pin $name"
      }
      dict set slacks $name [list [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]]
    }
    return $slacks
  }
  set detection_pins [lmap iterm $detection {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  read_corner_spefs $base_dir/final.spef
  set extracted [pin_slacks [concat [endpoint_pins] $detection_pins]]
  estimate_parasitics -placement
  set estimated [pin_slacks [concat [endpoint_pins] $detection_pins]]

  # ==========================================================================
  # Reconnection
  # ==========================================================================

  set changed {}
  set start_loads {}
  set reasons {}
  proc note {net} {
    global changed start_loads reasons row
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
      dict set start_loads [$net getName] [load_count $net]
      dict set reasons [$net getName] $row
    }
  }
  set touched {}
  proc wire {inst pin_name net} {
    global touched
    set iterm [pin $inst $pin_name]
    if {[$iterm isInputSignal]} {
      lappend touched "[$inst getName]/$pin_name"
    }
    note [$iterm getNet]
    note $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
      set old [$iterm getNet]
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $net setDoNotTouch $kept
  }
  proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    note $net
    return $net
  }

  # NOTCH_CONFIG[3]: load on the write enable (low), hold otherwise
  set row "NOTCH_CONFIG bit 3 stored on a spare flop"
  set config_bit [new_net eco_notch_measure_config]
  set data_high  [new_net eco_write_data3]
  set write_leaf [free_leaf $write_low $stored_flop]
  set data_leaf  [free_leaf $data_low $data_inv]
  set reset_leaf [free_leaf $core_reset $stored_flop]
  wire $data_inv A $data_leaf
  wire $data_inv Y $data_high
  wire $stored_flop D $data_high
  wire $stored_flop SCE $write_leaf
  wire $stored_flop SCD $config_bit
  wire $stored_flop RESET_B $reset_leaf
  wire $stored_flop Q $config_bit

  # NOTCH_CONFIG[3] read back, ORed into the NOTCH_THRESH term of bit 3
  set row "NOTCH_CONFIG bit 3 read back through transform_read"
  set read_low   [new_net eco_notch_measure_read]
  set read_term  [new_net eco_transform_read3_term]
  wire $read_nand A [free_leaf $select_notch $read_nand]
  wire $read_nand B $config_bit
  wire $read_nand Y $read_low
  wire $read_and A $thresh_term
  wire $read_and B $read_low
  wire $read_and X $read_term
  wire $transform_gate C $read_term

  # measure: load at frame start, hold otherwise
  set row "measure register, loaded at frame start"
  set measure [new_net eco_measure]
  wire $measure_flop D $measure
  wire $measure_flop SCE [free_leaf [tree_root $frame_start] $measure_flop]
  wire $measure_flop SCD $config_bit
  wire $measure_flop RESET_B [free_leaf $core_reset $measure_flop]
  wire $measure_flop Q $measure

  # enable | measure into the four detection gates
  set row "detection on enable or measure"
  set detect_enable [new_net eco_detect_enable]
  wire $detect_or A $enable
  wire $detect_or B $measure
  wire $detect_or X $detect_enable
  foreach iterm $detection {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $detect_enable
  }

  # smooth_valid & enable on the smooth_valid input of the zero gates
  set row "zero_lo and zero_hi gated by enable"
  set enable_far [new_net eco_enable_repeated]
  set valid_gate [new_net eco_valid_enable_low]
  wire $enable_buf A $enable
  wire $enable_buf X $enable_far
  wire $valid_nand A $smooth_valid
  wire $valid_nand B $enable_far
  wire $valid_nand Y $valid_gate
  wire $zero_lo_gate A $valid_gate
  wire $zero_hi_gate A $valid_gate

  # detect_lo and detect_hi, loaded every cycle
  set row "detect_lo and detect_hi registers"
  set detect_lo_next [new_net eco_detect_lo_next]
  set detect_hi_next [new_net eco_detect_hi_next]
  set detect_lo [new_net eco_detect_lo]
  set detect_hi [new_net eco_detect_hi]
  wire $detect_lo_nor A $valid_low
  wire $detect_lo_nor B $zero_next_lo_low
  wire $detect_lo_nor Y $detect_lo_next
  wire $detect_hi_nor A $valid_low
  wire $detect_hi_nor B $zero_next_hi_low
  wire $detect_hi_nor Y $detect_hi_next
  wire $detect_lo_flop D $detect_lo_next
  wire $detect_hi_flop D $detect_hi_next
  wire $detect_lo_flop RESET_B [free_leaf $core_reset $detect_lo_flop]
  wire $detect_hi_flop RESET_B [free_leaf $core_reset $detect_hi_flop]
  wire $detect_lo_flop Q $detect_lo
  wire $detect_hi_flop Q $detect_hi

  # pair_bins counts detected bins
  set row "pair_bins counts detected bins"
  set pair_low [new_net eco_pair_bins0_next]
  wire $pair_high_gate A $detect_lo
  wire $pair_high_gate B $detect_hi
  wire $pair_xor A $detect_lo
  wire $pair_xor B $detect_hi
  wire $pair_xor X $pair_low
  set old_pair_low [pin_net $reg(pair_bins0) D]
  wire $reg(pair_bins0) D $pair_low

  # ID 0x53514D02: the ID term of bit 0 moves to the TAPS select, which also
  # sets bit 0, and bit 1 takes the ID select
  set row "ID revision byte 0x02"
  wire [$id_pin getInst] B1 [free_leaf $select_taps [$id_pin getInst]]
  set host1_term [new_net eco_host_read1_term]
  wire $id_aoi A1 [pin_net $malformed_gate A]
  wire $id_aoi A2 [pin_net $malformed_gate B]
  wire $id_aoi B1 [free_leaf $select_id $id_aoi]
  wire $id_aoi Y $host1_term
  set old_host1_term [pin_net $host1_gate B]
  wire $host1_gate B $host1_term

  # ==========================================================================
  # Checks on the edit
  # ==========================================================================

  set faults {}
  foreach net $changed {
    if {[load_count $net] > $max_fanout} {
      lappend faults "[$net getName] has [load_count $net] loads"
    }
  }
  foreach net [list $old_pair_low $old_host1_term] {
    if {[load_count $net]} {
      lappend faults "[$net getName] still has loads"
    }
  }

  # Endpoints of release 1.3 are given as the extracted slack before plus
  # the change that placement-based estimates see. Pins that the change
  # connected are given on the estimate alone, and must keep the floors.
  estimate_parasitics -placement
  set after [pin_slacks [concat [endpoint_pins] $detection_pins]]
  set report {}
  foreach name [concat [endpoint_pins] $detection_pins] {
    lassign [dict get $after $name] setup hold
    lassign [dict get $extracted $name] setup_before hold_before
    lassign [dict get $estimated $name] setup_estimate hold_estimate
    set setup [expr {$setup_before + $setup - $setup_estimate}]
    set hold  [expr {$hold_before + $hold - $hold_estimate}]
    lappend report [format "eco endpoint %-56s setup %7.3f -> %7.3f  hold %7.3f -> %7.3f" \
      $name $setup_before $setup $hold_before $hold]
    puts [lindex $report end]
  }
  set touched [lsort -unique $touched]
  dict for {name slacks} [pin_slacks $touched] {
    lassign $slacks setup hold
    lappend report [format "eco pin %-60s setup %7.3f  hold %7.3f" $name $setup $hold]
    puts [lindex $report end]
    if {$setup < $setup_floor} {
      lappend faults [format "%s keeps %.3f ns of setup slack, under %.2f" $name $setup $setup_floor]
    }
    if {$hold < $hold_floor} {
      lappend faults [format "%s keeps %.3f ns of hold slack, under %.2f" $name $hold $hold_floor]
    }
  }

  # ==========================================================================
  # Table and lists
  # ==========================================================================

  # Distance from each spare to the logic that it joins: the nearest pin of
  # a net that it taps, and the farthest load of a net that it drives
  set table {}
  foreach inst [lsort -dictionary [array names used]] {
    set cell [find_inst $inst]
    set farthest 0.0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set farthest [expr {max($farthest, [reach $net $cell])}]
      } else {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $cell} {
            set farthest [expr {max($farthest, [distance [$other getInst] $cell])}]
          }
        }
      }
    }
    lappend table [format "spare %-22s %-16s joins logic up to %6.1f um away" $inst [[$cell getMaster] getName] $farthest]
    puts [lindex $table end]
  }
  foreach net $changed {
    lappend table [format "net   %-40s loads %d -> %d" [$net getName] [dict get $start_loads [$net getName]] [load_count $net]]
    puts [lindex $table end]
  }
  write_lines $eco_dir/eco_table.txt [concat $table $report]
  write_lines $build_dir/eco_spares_used.txt [concat \
    [list "# Spare cells taken into use by the notch measure ECO, written by flow/eco_measure.tcl"] \
    [lsort -dictionary [array names used]]]

  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_lines $eco_dir/changed_nets.txt [lmap net $changed {$net getName}]
  write_lines $eco_dir/changed_reasons.txt [lmap net $changed {string cat [$net getName] "\t" [dict get $reasons [$net getName]]}]
  puts "eco cells: [array size used] spares, [llength $changed] nets changed"
  write_def $eco_dir/patched.def

  if {[llength $faults]} {
    puts [join [lmap fault $faults {string cat "eco fault: " $fault}] \n]
    fail "[llength $faults] faults in the edit"
  }
}

# ============================================================================
# Route: changed nets alone, every other net held as special wiring
# ============================================================================

# As in the spare trial: the session reads DEF, with every unchanged net
# made special, so the router sees only the changed ones.
if {$step eq "route"} {
  read_layout $eco_dir/scratch.def
  set_routing_layers -signal [join $signal_layers -]
  global_route -verbose

  set drc_report $eco_dir/route_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "router violations: $violations"
  write_def $eco_dir/routed.def
  if {$violations} {
    fail "$violations router violations, see $drc_report"
  }
}

# ============================================================================
# Final: database for the final stage, antennas, slack on the changed paths
# ============================================================================

if {$step eq "final"} {
  set ::clock_tree_built 1
  read_kit 0
  read_db $base_dir/final.odb
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [expr {double([$block getDefUnits])}]

  # The final database starts from release 1.3's, so that every table
  # keeps its order (a database read from DEF lists the block's pins in
  # another order, and its abstract then differs from release 1.3's). The
  # changed nets take their pins and routed wiring from the spliced DEF.
  set used {}
  foreach line [read_lines $build_dir/eco_spares_used.txt] {
    if {![string match #* $line]} {
      lappend used $line
    }
  }
  foreach name $used {
    [find_inst $name] setDoNotTouch 0
  }

  set statements {}
  set statement ""
  foreach line [split [read [open $eco_dir/wires.def]] \n] {
    if {[regexp {^\s+- } $line]} {
      set statement $line
    } elseif {$statement ne ""} {
      append statement " " $line
    }
    if {$statement ne "" && [regexp {;\s*$} $line]} {
      lappend statements $statement
      set statement ""
    }
  }
  set changed [read_lines $eco_dir/changed_nets.txt]
  if {[llength $statements] != [llength $changed]} {
    fail "[llength $statements] net statements in wires.def for [llength $changed] changed nets"
  }

  set kept {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Pins
  set pins {}
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [regsub -all {([()])} $statement { \1 }]]
    set net [$block findNet [lindex $tokens 1]]
    set wiring [lsearch -exact $tokens +]
    set head [expr {$wiring < 0 ? $tokens : [lrange $tokens 0 [expr {$wiring - 1}]]}]
    foreach {open inst_name pin_name close} [lrange $head 2 end] {
      if {$open ne "(" || $close ne ")"} {
        fail "unparsed connection in [$net getName]: $open $inst_name $pin_name $close"
      }
      set iterm [pin [find_inst $inst_name] $pin_name]
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      dict lappend pins [$net getName] "$inst_name/$pin_name"
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    set want [expr {[dict exists $pins $name] ? [lsort [dict get $pins $name]] : {}}]
    if {$now ne $want} {
      fail "$name has pins $now, the spliced DEF gives $want"
    }
  }

  # Routed wiring, encoded as the DEF reader does
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} [regsub -all {([()])} $statement { \1 }]]
    set net [$block findNet [lindex $tokens 1]]
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} continue
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set layer [$tech findLayer [lindex $tokens [incr index]]]
    $encoder newPath $layer ROUTED
    set x 0
    set y 0
    incr index
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq ";" || $token eq "+"} {
        break
      } elseif {$token eq "NEW"} {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
          fail "unknown layer in [$net getName]"
        }
        $encoder newPath $layer ROUTED
        incr index
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open x1 y1 x2 y2 close
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } elseif {$token eq "("} {
        set close [lsearch -exact -start $index $tokens )]
        set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } elseif {[llength $point] == 2} {
          $encoder addPoint $x $y
        } else {
          fail "unparsed point in [$net getName]: $point"
        }
        set index [expr {$close + 1}]
      } else {
        set tech_via [$tech findVia $token]
        if {$tech_via ne "NULL"} {
          $encoder addTechVia $tech_via
        } else {
          set block_via [$block findVia $token]
          if {$block_via eq "NULL"} {
            fail "unknown via $token in [$net getName]"
          }
          $encoder addVia $block_via
        }
        incr index
      }
    }
    $encoder end
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  foreach name $used {
    if {[[find_inst $name] isDoNotTouch]} {
      fail "$name is in use and still dont_touch"
    }
  }

  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
  utl::teeStringBegin
  check_antennas
  set antenna_log [utl::teeStringEnd]
  if {![regexp {Found 0 net violations} $antenna_log]} {
    fail "antenna violations on the changed nets"
  }

  write_db $build_dir/8_3_eco.odb

  read_checked_sdc $func_sdc
  source $rc_script
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $eco_dir/eco.spef
  read_corner_spefs $eco_dir/eco.spef
  foreach name $used {
    set cell [find_inst $name]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
      set timing_pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      puts [format "eco routed slack %-36s setup %7.3f hold %7.3f" "$name/[[$iterm getMTerm] getName]" \
        [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]]
    }
  }
  report_stage 8_3_eco
}
