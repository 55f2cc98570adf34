# ============================================================================
# cts.tcl : clock trunks, leaf trees, SRAM branches, repair
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

# ============================================================================
# Clock tree settings
# ============================================================================

set trunk_buffer       sg13g2_buf_16
set trunk_step         920.0
set trunk_ndr          clock_trunk_2w2s
set trunk_layers       Metal4-Metal5
set host_trunk_shift   20.0
set leaf_cluster       8
set leaf_diameter      60
# With 200 um the builder put six buffer levels under each tap; 400 um took
# one or two levels out and 0.09 ns off the mean register arrival (trial on
# R11's placement)
set buffer_distance    400
set tree_buffers       {sg13g2_buf_4 sg13g2_buf_8}
set sram_buffer        sg13g2_buf_8
# Delay cells with their delay at the slow corner under a light load
set sram_delay_cells   {
  sg13g2_dlygate4sd3_1  0.62
  sg13g2_dlygate4sd2_1  0.33
  sg13g2_dlygate4sd1_1  0.25
  sg13g2_buf_1          0.11
}
# Each SRAM clock is trimmed into this band ahead of the mean register
# arrival. R11's routed offsets of 1.14 to 1.26 ns left every macro input
# 0.15 ns or more of hold at the fast corner with no hold cell.
set sram_offset        {1.10 1.30}
set sram_rounds        8
set hold_margin        0.05
# A gated group this far from the mean register moves by one level a round
set gate_band          0.06
set gate_rounds        10
set gate_climb         3
# A late gate this near the driver of a trunk net may hang on that net
set gate_reach         200
# Early gates this near each other on one net share a delay buffer
set gate_cluster       150
# A quarter of the strip with this many of a gate's registers gets a clone
set gate_clone_min     24
# A gate of fewer than gate_clone_min registers that spread wider than this
# gets a clone in every quarter that holds two or more of them (a trial
# that cloned every gate so spread, 11 more gates, left the latest leaves
# at 2.775 ns after the trim against 2.720 ns): u_clear_sweep's gate clocks 16
# registers beside the eight macros, and its single tree left buf_16 leaves
# of four registers across 1.8 mm, 225 ps of clock slew at the typical
# corner against sign-off's 150 ps (R37)
set gate_clone_spread  900.0
set gate_delay_buffer  sg13g2_buf_4
# Register arrival window of the leaf trim, on this stage's slow-corner
# estimate. Routing moves the early end more than the late one: R34's
# registers lay between 2.208 and 2.721 ns at this stage (trim window 2.20
# to 2.70 ns) and between 2.030 and 2.588 ns once routed and extracted
# (0.558 ns of skew), the early end 0.178 ns earlier and the late end
# 0.133 ns. With the low end at 2.26 ns the routed spread is expected near
# 0.51 ns, against the clock report's 0.6 ns, and the latest near 2.59 ns,
# against its 2.7 ns.
set trim_high          2.70
set trim_low           2.26
set trim_rounds        8
# Levels above a late leaf that may be stepped up: in R33 the
# latest leaves under u_blanker's update gate were buf_16 under a buf_16,
# behind a fanout split buffer (buf_8, 0.24 ns of slew) two levels higher
set trim_levels        4
set trim_delay_buffer  sg13g2_buf_4

load_stage $build_dir/5_place.odb
set_dont_use $synth_dont_use
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
# The builder works with the Metal5 clock wire estimate, with which its
# trees were tuned (R05 to R11); the balance below uses $clock_wire_layer.
set_wire_rc -clock -layer Metal5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set trunk_y    [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# ============================================================================
# Procedures
# ============================================================================

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc clock_mux_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  fail "no clock mux behind port $port"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no output net"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [um $x]
}

proc iterm_y {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [um $y]
}

# insert_buffer stops on a net that was reconnected since parasitics were
# last estimated (EST-0104), so they are estimated again first.
set ::parasitics_stale 0

# A buffer is put ahead of the given loads of a net. insert_buffer appends a
# number to both names, so they are set again. The buffer is marked as part
# of the netlist, because the tree builder skips a net whose driver is a
# timing buffer of its own list, and the net is marked as a clock.
proc add_clock_buffer {name master net loads x y} {
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [pin_name $iterm]]
  }
  if {$::parasitics_stale} {
    estimate_parasitics -placement
    set ::parasitics_stale 0
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  set output [output_net $inst]
  $inst rename $name
  $inst setSourceType NETLIST
  $output rename ${name}_net
  $output setSigType CLOCK
  return $inst
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# The loads of a buffer go back to its input net, and the buffer and its
# output net are deleted.
proc remove_clock_buffer {inst} {
  set input  [[input_iterm $inst] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin [get_pins [pin_name $iterm]]
    disconnect_pin [$output getName] $pin
    connect_pin [$input getName] $pin
  }
  set name [$output getName]
  delete_instance [$inst getName]
  delete_net $name
  set ::parasitics_stale 1
}

# A chain of buffers from x0 towards x1, the first beside the driver and one
# every step after it, feeding the given loads at x1.
proc add_trunk {prefix master net loads x0 x1 y step} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $step)))}]
  set buffers {}
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set inst [add_clock_buffer ${prefix}_[expr {$i + 1}] $master $net $loads $x $y]
    set loads [list [input_iterm $inst]]
    lappend buffers $inst
  }
  return [lreverse $buffers]
}

proc move_near_pin {inst port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [expr {[$core xMin] + 2000}] [expr {[$box yMin] - 2000}]
  $inst setPlacementStatus PLACED
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks below a net, through the buffers of its tree. The builder's dummy
# loads are buffers with no output net and are passed over.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [clock_sinks $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set output [output_net [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ============================================================================
# Roots
# ============================================================================

# Each clock mux sits at the west edge beside its own pins, because global
# placement pulled it towards the middle of its ideal-clock loads.
foreach port {core_clk host_clk fe_clk} {
  set mux($port) [clock_mux_of $port]
  move_near_pin $mux($port) $port
  set root($port) [output_net $mux($port)]
  $root($port) setSigType CLOCK
}

# ============================================================================
# Clock gates
# ============================================================================

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net setSigType CLOCK
    lappend gated_nets $net
  }
}

# A gate whose registers spread over more than one quarter of the strip is
# cloned, one clone for each quarter that holds at least gate_clone_min of
# its registers, each driving the registers of its quarter. Every clone
# takes the same clock, enable and test enable as the gate. The blanker's
# update gate drove 471 registers across 1.9 mm, and its single tree spread
# them over 0.31 ns (trial on R11's placement).
set tap_count 4
set quarter [expr {$core_width / $tap_count}]
set clones 0
foreach net [lrange $gated_nets 0 end] {
  set gate [[net_driver $net] getInst]
  set groups [dict create]
  foreach iterm [clock_sinks $net] {
    set k [expr {min($tap_count - 1, max(0, int(([iterm_x $iterm] - $core_x0) / $quarter)))}]
    dict lappend groups $k $iterm
  }
  # The largest group and every group of gate_clone_min or more registers
  # are kept; a smaller group joins the nearest kept quarter. Merged into
  # the largest group wherever it lay, seven registers of the blanker's
  # update gate in quarter 2 stayed with its quarter-0 group, and the tree
  # builder cloned the gate itself and moved tap 0 by 490 um (R12).
  set largest ""
  dict for {k members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
      set largest $k
    }
  }
  set xs [lmap iterm [clock_sinks $net] {iterm_x $iterm}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set kept {}
  dict for {k members} $groups {
    if {$k eq $largest || [llength $members] >= $gate_clone_min
        || ($spread > $gate_clone_spread && [llength [clock_sinks $net]] < $gate_clone_min && [llength $members] >= 2)} {
      lappend kept $k
    }
  }
  dict for {k members} $groups {
    if {$k in $kept} continue
    set nearest $largest
    foreach q $kept {
      if {abs($q - $k) < abs($nearest - $k)} {
        set nearest $q
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] $members]
    dict unset groups $k
  }
  if {[dict size $groups] < 2} continue
  dict for {k members} $groups {
    if {$k eq $largest} continue
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_q$k"]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_q$k"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    lappend gated_nets $clone_net
    incr clones
  }
}
puts "clock gate clones: $clones"

# The kit has only a weak clock gate, and placement can leave one far from
# its registers, so each gate is moved to the middle of its own registers.
# Its gated tree then starts where its sinks are. The gates move before the
# sinks are shared out among the taps, so that each gate hangs on the tap of
# the quarter where it stands: in R11 five gates stood 1.1 to 1.3 mm from
# their hub, which loaded it with 0.35 pF.
foreach net $gated_nets {
  set sinks [clock_sinks $net]
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    set x [expr {$x + [iterm_x $iterm]}]
    set y [expr {$y + [iterm_y $iterm]}]
  }
  set gate [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate setLocation [expr {round($x / [llength $sinks] * $dbu)}] [expr {round($y / [llength $sinks] * $dbu)}]
  $gate setPlacementStatus PLACED
}

# ============================================================================
# SRAM clock pins off the register tree
# ============================================================================

set sram_pins {}
foreach iterm [$root(core_clk) getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  disconnect_pin [$root(core_clk) getName] [get_pins [pin_name $iterm]]
}
puts "SRAM clock pins taken off the register tree: [llength $sram_pins]"

# ============================================================================
# core_clk trunk
# ============================================================================

# Four taps, one in the middle of each quarter of the strip, fed through a
# split in the middle, so every tap sees the same trunk length.
set sinks [clock_sinks $root(core_clk)]
for {set k 0} {$k < $tap_count} {incr k} {
  set region($k) {}
}
foreach iterm $sinks {
  set k [expr {min($tap_count - 1, max(0, int(([iterm_x $iterm] - $core_x0) / $quarter)))}]
  lappend region($k) $iterm
}

set taps {}
for {set k 0} {$k < $tap_count} {incr k} {
  set x [expr {$core_x0 + ($k + 0.5) * $quarter}]
  lappend taps [add_clock_buffer core_clk_tap_$k $trunk_buffer $root(core_clk) $region($k) $x $trunk_y]
  puts [format "core_clk tap %d at x %7.1f um: %5d sinks" $k $x [llength $region($k)]]
}

# The splits stand halfway between the middle and their hubs, so that no
# trunk wire is longer than an eighth of the strip. With both splits in the
# middle, the 930 um wire to each hub cost 0.36 to 0.45 ns at the slow
# corner after routing (R08).
set middle [expr {$core_x0 + $core_width / 2.0}]
set hub(west) [add_clock_buffer core_clk_hub_west $trunk_buffer $root(core_clk) \
  [list [input_iterm [lindex $taps 0]] [input_iterm [lindex $taps 1]]] [expr {$core_x0 + $quarter}] $trunk_y]
set hub(east) [add_clock_buffer core_clk_hub_east $trunk_buffer $root(core_clk) \
  [list [input_iterm [lindex $taps 2]] [input_iterm [lindex $taps 3]]] [expr {$core_x0 + 3 * $quarter}] $trunk_y]
set split(west) [add_clock_buffer core_clk_split_west $trunk_buffer $root(core_clk) \
  [list [input_iterm $hub(west)]] [expr {$middle - $quarter / 2.0}] $trunk_y]
set split(east) [add_clock_buffer core_clk_split_east $trunk_buffer $root(core_clk) \
  [list [input_iterm $hub(east)]] [expr {$middle + $quarter / 2.0}] $trunk_y]

# Trunk from the root mux to the split. Its first buffer stands beside the
# mux and its last in the middle, so that both split nets are alike: with
# the last one two thirds of the way, the east split hung on 1.1 mm of wire
# and the west one on 0.17 mm, and the east taps came 0.2 ns later (trial
# on R11's placement).
set mux_x [um [lindex [$mux(core_clk) getLocation] 0]]
set core_trunk [add_trunk core_clk_trunk $trunk_buffer $root(core_clk) \
  [list [input_iterm $split(west)] [input_iterm $split(east)]] $mux_x [expr {$middle - 10.0}] $trunk_y $trunk_step]
set count [llength $core_trunk]
if {$count > 1} {
  for {set i 1} {$i < $count} {incr i} {
    set x [expr {$mux_x + ($middle - $mux_x) * $i / double($count - 1)}]
    [lindex $core_trunk $i] setLocation [expr {round($x * $dbu)}] [expr {round($trunk_y * $dbu)}]
  }
  set ::parasitics_stale 1
}

set tap_nets {}
foreach tap $taps {
  lappend tap_nets [output_net $tap]
}
set trunk_nets [list $root(core_clk)]
foreach inst [concat $core_trunk [list $split(west) $split(east) $hub(west) $hub(east)]] {
  lappend trunk_nets [output_net $inst]
}

# ============================================================================
# host_clk trunk and fe_clk root
# ============================================================================

# host_clk runs along the band to the middle of its own registers in the
# north-east, a little off the core_clk trunk.
set sinks [clock_sinks $root(host_clk)]
set host_x 0.0
set host_y 0.0
foreach iterm $sinks {
  set host_x [expr {$host_x + [iterm_x $iterm]}]
  set host_y [expr {$host_y + [iterm_y $iterm]}]
}
set host_x [expr {$host_x / [llength $sinks]}]
set host_y [expr {$host_y / [llength $sinks]}]
set mux_x [um [lindex [$mux(host_clk) getLocation] 0]]
set host_trunk [add_trunk host_clk_trunk $trunk_buffer $root(host_clk) $sinks \
  $mux_x $host_x [expr {$trunk_y + $host_trunk_shift}] $trunk_step]
set host_tap [lindex $host_trunk end]
$host_tap setLocation [expr {round($host_x * $dbu)}] [expr {round($host_y * $dbu)}]
lappend trunk_nets $root(host_clk)
foreach inst [lrange $host_trunk 0 end-1] {
  lappend trunk_nets [output_net $inst]
}
lappend tap_nets [output_net $host_tap]
puts [format "host_clk tap at %.1f %.1f um: %d sinks" $host_x $host_y [llength $sinks]]

lappend tap_nets $root(fe_clk)

# ============================================================================
# Trunk rule
# ============================================================================

create_ndr -name $trunk_ndr -width {*2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
}
puts "trunk nets on $trunk_ndr: [llength $trunk_nets]"

# ============================================================================
# Leaf trees
# ============================================================================

# Clock gates behind a tap get a tree only when their output net is listed.
# The list goes in as one string of database names, since the builder looks
# each word up as it stands and the bus brackets keep their escapes.
set tree_nets {}
foreach net [concat $tap_nets $gated_nets] {
  lappend tree_nets [$net getName]
}
puts "leaf trees: [llength $tap_nets] taps, [llength $gated_nets] clock gates"

# Each leaf tree's root buffer drives up to 0.28 pF across its quarter, and a
# buf_16 there took 0.07 ns off the mean register arrival and 0.11 ns off the
# latest (trial on R11's placement), for 130 more hold buffers.
# The builder's dummy loads, 930 cells and 7,000 um2 on the gated RTL's
# placement and 1.7 mW in release 1.3.1, are left out.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list $tree_buffers -root_buf sg13g2_buf_16 -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster \
  -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none

# The builder clones a gate whose registers lie far apart, outside the gate
# balance below, and moves its tap towards the clone (R12): no such clone may
# stand. (It also clones the host tap buffer, to drive the clock gates apart
# from the registers; a buffer clone is part of its tree and stays.)
set builder_clones {}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
    lappend builder_clones [$inst getName]
  }
}
if {[llength $builder_clones]} {
  fail "the tree builder cloned clock gates: [join $builder_clones {, }]"
}
foreach tap $taps {
  lassign [$tap getLocation] x y
  puts [format "%s after the builder at x %7.1f um" [$tap getName] [um $x]]
}

# The builder can leave an upper level of a gated tree with 16 loads, so
# any clock net over the kit's fanout limit is split into groups by position.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [clock_sinks $net]
  if {[llength $loads] <= $leaf_cluster} continue
  set loads [lsort -command {apply {{a b} {expr {[iterm_x $a] < [iterm_x $b] ? -1 : 1}}}} $loads]
  set groups [expr {int(ceil([llength $loads] / double($leaf_cluster)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      set x [expr {$x + [iterm_x $iterm]}]
      set y [expr {$y + [iterm_y $iterm]}]
    }
    add_clock_buffer clock_split_$split_count sg13g2_buf_8 $net $group \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    incr split_count
  }
}
puts "clock nets split for fanout: $split_count buffers"

# The builder puts a buffer with a single load between each tap and its
# register tree, which only adds a stage, so it is taken out.
set removed 0
foreach net $tap_nets {
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    set loads [clock_sinks [output_net $inst]]
    if {[llength [clock_sinks $net]] - 1 + [llength $loads] > $leaf_cluster} continue
    remove_clock_buffer $inst
    incr removed
  }
}
puts "single-load tree buffers removed: $removed"

# ============================================================================
# Leaf buffers for power
# ============================================================================

# A leaf buffer drives at most eight register clock pins within 60 um,
# near 40 fF, and the builder gave the leaves a buf_8 or, under most gates,
# a buf_16: 1,218 buf_16 leaves of three to seven registers on the gated
# RTL's placement. A buf_4 there left the worst clock-pin slew unchanged,
# moved the mean register arrival by 0.023 ns and the latest by 0.041 ns,
# and took 1.5% off a slow-corner power estimate (trial of the buf_8
# leaves on R26's tree database). A buf_2 raised the worst slew to 0.33 ns.
# A leaf whose registers lie further apart keeps the builder's size: under
# small gates whose registers are spread over the strip, buf_4 leaves of
# four registers across up to 0.5 mm reached 0.47 ns of clock slew and
# came 0.5 ns late (R30: u_clear_sweep's gate, 28 pins over sign-off's
# 150 ps).
set leaf_buffer sg13g2_buf_4
set leaf_span   [expr {2.0 * $leaf_diameter}]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_swaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} || ![regexp {^(clkbuf|clock_split)_} [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set sinks [clock_sinks $net]
  if {![llength $sinks] || [llength $sinks] > $leaf_cluster} continue
  # The leaf's own output counts: a leaf beside a compact group but away
  # from it drives the wire between them (R32: a buf_4 under u_blanker's
  # capture gate drove 0.13 pF to four registers and set the latest arrival)
  set driver_pin [net_driver $net]
  set xs [concat [lmap iterm $sinks {iterm_x $iterm}] [list [iterm_x $driver_pin]]]
  set ys [concat [lmap iterm $sinks {iterm_y $iterm}] [list [iterm_y $driver_pin]]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $leaf_span} continue
  set registers_only 1
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {![regexp {dfr|sdf} [[$sink getMaster] getName]] && ![string match clkload* [$sink getName]]} {
      set registers_only 0
      break
    }
  }
  if {!$registers_only} continue
  $inst swapMaster $leaf_master
  incr leaf_swaps
}
set ::parasitics_stale 1
puts "leaf buffers set to $leaf_buffer: $leaf_swaps"

set_placement_padding -global -left 1 -right 1
detailed_placement

# From here on the tree is judged with the clock wire estimate that matches
# the routed tree, and the clocks are propagated
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_checked_sdc $func_sdc

# Register clock pins of each functional clock, macros aside
foreach clock {core_clk host_clk fe_clk} {
  set clock_pins($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend clock_pins($clock) $pin
    }
  }
}
set register_pins $clock_pins(core_clk)

# ============================================================================
# Clock gate balance
# ============================================================================

# The builder does not balance gated trees against the tap trees. A gate
# whose registers come late moves one level up its tap tree in each round,
# and one whose registers come early gets a buffer ahead of its clock pin.
# Hanging late gates straight on their tap overshot by up to 0.37 ns (R08).
# A gate may climb up its tap tree onto the tap net, and onto a trunk net
# only from near its driver: in R11 the gates and delay buffers that had
# climbed onto the hub and split nets hung up to 1.3 mm of wire on them, and
# the routed hub delay rose from 0.24 to 0.40 ns for every register behind
# it.
# Each gate is measured against its own clock's registers: in R11 the host
# gates were measured against core_clk, delayed by 0.5 ns, and
# broke the host port skew.
set trunk_names {}
foreach net $trunk_nets {
  lappend trunk_names [$net getName]
}
foreach net $gated_nets {
  set gate_clock([$net getName]) [clock_root [[[net_driver $net] getInst] findITerm CLK]]
  if {$gate_clock([$net getName]) ni {core_clk host_clk fe_clk}} {
    fail "clock gate [[[net_driver $net] getInst] getName] reaches no functional clock port"
  }
}
# Nets onto which a gate climbs only from nearby: the trunk and the taps
set protected_names $trunk_names
foreach tap $taps {
  lappend protected_names [[output_net $tap] getName]
}

# A late gate far from its tap hangs on a gate feed of the tap: a buffer
# beside the tap that shares its input. A tap gets a new feed when its feeds
# are at the fanout limit.
set gate_feeds 0
proc hang_on_feed {tap clock_pin} {
  global feeds_of leaf_cluster trunk_buffer gate_feeds
  set pin [get_pins [pin_name $clock_pin]]
  set name [$tap getName]
  if {![info exists feeds_of($name)]} {
    set feeds_of($name) {}
  }
  foreach feed $feeds_of($name) {
    set feed_net [output_net $feed]
    if {[llength [clock_sinks $feed_net]] < $leaf_cluster} {
      disconnect_pin [[$clock_pin getNet] getName] $pin
      connect_pin [$feed_net getName] $pin
      set ::parasitics_stale 1
      return
    }
  }
  set hub_net [[input_iterm $tap] getNet]
  disconnect_pin [[$clock_pin getNet] getName] $pin
  connect_pin [$hub_net getName] $pin
  set ::parasitics_stale 1
  lassign [$tap getLocation] x y
  set feed [add_clock_buffer core_clk_gate_feed_$gate_feeds $trunk_buffer $hub_net [list $clock_pin] \
    [um $x] [expr {[um $y] - 10.0 * ([llength $feeds_of($name)] + 1)}]]
  incr gate_feeds
  lappend feeds_of($name) $feed
}

# Most registers now sit behind gates, so their mean is no anchor: each
# gate is measured against the mean of its clock's registers that no gate
# drives, and falls back to the mean of all where a clock has none
set gated_sinks [dict create]
foreach net $gated_nets {
  foreach iterm [tree_sinks $net] {
    dict set gated_sinks $iterm 1
  }
}
foreach clock {core_clk host_clk fe_clk} {
  set free_pins($clock) {}
  foreach pin $clock_pins($clock) {
    if {![dict exists $gated_sinks [sta::sta_to_db_pin $pin]]} {
      lappend free_pins($clock) $pin
    }
  }
  if {![llength $free_pins($clock)]} {
    set free_pins($clock) $clock_pins($clock)
  }
  puts [format "%s registers behind no gate: %d of %d" $clock [llength $free_pins($clock)] [llength $clock_pins($clock)]]
}

set gate_delays 0
set gate_way {}
foreach net $gated_nets {
  dict set gate_way [[[net_driver $net] getInst] getName] 0
}
for {set round 1} {$round <= $gate_rounds} {incr round} {
  estimate_parasitics -placement
  set ::parasitics_stale 0
  foreach clock {core_clk host_clk fe_clk} {
    set clock_mean($clock) [mean_arrival $clock_pins($clock)]
    set free_mean($clock) [mean_arrival $free_pins($clock)]
  }
  set mean $clock_mean(core_clk)
  set late {}
  set early {}
  foreach net $gated_nets {
    set pins {}
    foreach iterm [tree_sinks $net] {
      lappend pins [get_pins [pin_name $iterm]]
    }
    set lateness [expr {[mean_arrival $pins] - $free_mean($gate_clock([$net getName]))}]
    set gate [[net_driver $net] getInst]
    set clock_pin [$gate findITerm CLK]
    set name [$gate getName]
    # A gate that has had a delay buffer climbs no more, so that no gate
    # swings about the mean. One that climbed too far gets buffers back.
    if {$lateness > $gate_band && [dict get $gate_way $name] in {0 late}} {
      lappend late $clock_pin
      dict set gate_way $name late
    } elseif {$lateness < -$gate_band} {
      lappend early $clock_pin
      dict set gate_way $name early
    }
  }

  # Buffers go in before any pin is reconnected, while the parasitics hold.
  # Early gates on one net that stand within gate_cluster of each other
  # share one delay buffer, so that the net carries one stub to them and
  # not one each: six gates 0.5 mm from tap 3 had a buffer each (trial on
  # R11's placement).
  set moved 0
  set by_net [dict create]
  foreach clock_pin $early {
    dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
  }
  dict for {net_name pins} $by_net {
    while {[llength $pins]} {
      set first [lindex $pins 0]
      set group {}
      set rest {}
      foreach clock_pin $pins {
        set distance [expr {abs([iterm_x $clock_pin] - [iterm_x $first]) + abs([iterm_y $clock_pin] - [iterm_y $first])}]
        if {$distance <= $gate_cluster && [llength $group] < $leaf_cluster} {
          lappend group $clock_pin
        } else {
          lappend rest $clock_pin
        }
      }
      set pins $rest
      set x 0.0
      set y 0.0
      foreach clock_pin $group {
        set x [expr {$x + [iterm_x $clock_pin]}]
        set y [expr {$y + [iterm_y $clock_pin]}]
      }
      add_clock_buffer clock_gate_delay_$gate_delays $gate_delay_buffer [$first getNet] $group \
        [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      incr gate_delays
      incr moved [llength $group]
    }
  }
  # A gate climbs past a level that is already at the fanout limit. It
  # climbs onto a tap or trunk net only from within gate_reach of that
  # net's driver, so that no long stub loads the tap or the trunk. A gate
  # that would climb onto a tap net from farther away hangs on a gate feed
  # of that tap instead: a buffer beside the tap, driven by the tap's input,
  # which carries the stubs to such gates (hang_on_feed).
  foreach clock_pin $late {
    set net [$clock_pin getNet]
    set parent ""
    set feed_tap ""
    for {set level 0} {$level < $gate_climb} {incr level} {
      set driver [[net_driver $net] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[input_iterm $driver] getNet]
      if {[$net getName] in $protected_names} {
        set upper [net_driver $net]
        if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} break
        set reach [expr {abs([iterm_x $upper] - [iterm_x $clock_pin]) + abs([iterm_y $upper] - [iterm_y $clock_pin])}]
        if {$reach > $gate_reach} {
          if {[string match core_clk_tap_* [[$upper getInst] getName]]} {
            set feed_tap [$upper getInst]
          }
          break
        }
      }
      if {[llength [clock_sinks $net]] < $leaf_cluster} {
        set parent $net
        break
      }
    }
    if {$feed_tap ne ""} {
      hang_on_feed $feed_tap $clock_pin
      incr moved
      continue
    }
    if {$parent eq ""} continue
    set pin [get_pins [pin_name $clock_pin]]
    disconnect_pin [[$clock_pin getNet] getName] $pin
    connect_pin [$parent getName] $pin
    set ::parasitics_stale 1
    incr moved
  }
  puts [format "gate round %d: mean register arrival %.3f ns core_clk (%.3f behind no gate), %.3f host_clk, %.3f fe_clk, %d gates moved or delayed" \
    $round $clock_mean(core_clk) $free_mean(core_clk) $clock_mean(host_clk) $clock_mean(fe_clk) $moved]
  if {!$moved} break
}

# A buffer whose only load climbed away is left driving nothing
set idle 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [clock_sinks $output]]} continue
  set input [[input_iterm $inst] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  remove_clock_buffer $inst
  incr idle
}
puts "clock buffers left without a load removed: $idle"

# ============================================================================
# Gate feeds by direction
# ============================================================================

# Gates join a tap's feeds in the order in which they turn late, so one feed
# could carry gates on both sides of its tap: in R32 core_clk_gate_feed_3
# drove eight gates across 1.7 mm (0.53 pF, 0.39 ns at the slow corner) and
# set the latest registers, those of u_blanker's capture gate. The loads of
# each tap's feeds are shared out again by their direction from the tap, in
# as many groups as the tap has feeds, so that each feed drives one sector.
set regrouped 0
foreach name [array names feeds_of] {
  set feeds $feeds_of($name)
  if {[llength $feeds] < 2} continue
  lassign [[$block findInst $name] getLocation] tap_x tap_y
  set loads {}
  foreach feed $feeds {
    foreach iterm [clock_sinks [output_net $feed]] {
      set angle [expr {atan2([iterm_y $iterm] - [um $tap_y], [iterm_x $iterm] - [um $tap_x])}]
      lappend loads [list $angle $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  # The sectors start at the widest gap between neighbouring loads
  set count [llength $loads]
  set start 0
  set widest -1.0
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $loads $i 0]
    set b [lindex $loads [expr {($i + 1) % $count}] 0]
    set gap [expr {$b - $a}]
    if {$gap < 0} {
      set gap [expr {$gap + 2 * acos(-1)}]
    }
    if {$gap > $widest} {
      set widest $gap
      set start [expr {($i + 1) % $count}]
    }
  }
  set loads [concat [lrange $loads $start end] [lrange $loads 0 [expr {$start - 1}]]]
  set size [expr {int(ceil($count / double([llength $feeds])))}]
  for {set i 0} {$i < $count} {incr i} {
    set iterm [lindex $loads $i 1]
    set feed_net [output_net [lindex $feeds [expr {$i / $size}]]]
    if {[$iterm getNet] eq $feed_net} continue
    set pin [get_pins [pin_name $iterm]]
    disconnect_pin [[$iterm getNet] getName] $pin
    connect_pin [$feed_net getName] $pin
    incr regrouped
  }
}
set ::parasitics_stale 1
puts "gate feed loads moved to the feed of their sector: $regrouped"

# Each tap adds a feed when its feeds are full, whatever its hub already
# drives. In R34 the west hub drove both taps and seven feeds, one over the
# kit's fanout limit of 8 (the own clock report's clock_tree item). While a
# hub is over the limit, its feed with the fewest loads takes its input from
# the hub's own input, the split net, and stands beside the hub: its gates
# then skip the hub stage, and the leaf trim below sets their leaves again.
set relieved 0
foreach side {west east} {
  set hub_net [output_net $hub($side)]
  set split_net [[input_iterm $hub($side)] getNet]
  while {[llength [clock_sinks $hub_net]] > $leaf_cluster} {
    set fewest ""
    foreach iterm [clock_sinks $hub_net] {
      set inst [$iterm getInst]
      if {![string match core_clk_gate_feed_* [$inst getName]]} continue
      set loads [llength [clock_sinks [output_net $inst]]]
      if {$fewest eq "" || $loads < [lindex $fewest 1]} {
        set fewest [list $inst $loads]
      }
    }
    if {$fewest eq "" || [llength [clock_sinks $split_net]] >= $leaf_cluster} {
      fail "[$hub_net getName] drives [llength [clock_sinks $hub_net]] loads and no feed can move to [$split_net getName]"
    }
    set feed [lindex $fewest 0]
    set pin [get_pins [pin_name [input_iterm $feed]]]
    disconnect_pin [$hub_net getName] $pin
    connect_pin [$split_net getName] $pin
    lassign [$hub($side) getLocation] x y
    $feed setLocation $x [expr {$y - round(10.0 * ($relieved + 1) * $dbu)}]
    set ::parasitics_stale 1
    puts [format "%s moved from %s to %s beside the hub (%d loads)" [$feed getName] [$hub_net getName] \
      [$split_net getName] [lindex $fewest 1]]
    incr relieved
  }
}

# ============================================================================
# Leaf trim
# ============================================================================

# After the gate balance the registers still spread over 1.98 to 2.96 ns on
# this stage's estimate in R33 (the placement of f6fa475): the gates of 400 registers or
# more run three buffer levels under a weak gate, mostly buf_4 leaves, and
# come 0.2 to 0.45 ns after the registers that no gate drives, some of
# which (spare flops, synchronizers) hang on short tap branches. Each round,
# a leaf net with a register after trim_high has its driver stepped up in
# drive, or the nearest buffer above it that is not yet the largest; a
# leaf net whose registers all come before trim_low, with room below
# trim_high, gets a delay buffer ahead of its driver.
set step_up {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc trim_can_step {inst} {
  global step_up
  return [expr {[dict exists $step_up [[$inst getMaster] getName]] \
    && [regexp {^(clkbuf|clock_split|clock_gate_delay|clock_trim)_} [$inst getName]]}]
}
proc trim_step_up {inst} {
  global step_up
  $inst swapMaster [[ord::get_db] findMaster [dict get $step_up [[$inst getMaster] getName]]]
}
set trim_delays 0
set trim_steps 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
  estimate_parasitics -placement
  set ::parasitics_stale 0
  set leaf_min [dict create]
  set leaf_max [dict create]
  foreach pin $clock_pins(core_clk) {
    set arrival [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key [$net getName]
    if {![dict exists $leaf_min $key] || $arrival < [dict get $leaf_min $key]} {
      dict set leaf_min $key $arrival
    }
    if {![dict exists $leaf_max $key] || $arrival > [dict get $leaf_max $key]} {
      dict set leaf_max $key $arrival
    }
  }
  set late_nets 0
  set early_nets 0
  set changed 0
  set stepped [dict create]
  set step_list {}
  dict for {key latest} $leaf_max {
    set net [$block findNet $key]
    set driver [[net_driver $net] getInst]
    set earliest [dict get $leaf_min $key]
    if {$latest > $trim_high} {
      incr late_nets
      # The leaf's driver, or the one above it if the leaf is the largest
      set inst $driver
      for {set level 0} {$level < $trim_levels} {incr level} {
        if {[dict exists $stepped [$inst getName]]} break
        if {[trim_can_step $inst]} {
          dict set stepped [$inst getName] 1
          lappend step_list $inst
          break
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set input [input_iterm $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set upper [net_driver [$input getNet]]
        if {$upper eq "NULL"} break
        set inst [$upper getInst]
      }
    } elseif {$earliest < $trim_low && $latest < $trim_high - 0.12} {
      incr early_nets
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match core_clk_* [$driver getName]]} continue
      set input [input_iterm $driver]
      add_clock_buffer clock_trim_$trim_delays $trim_delay_buffer [$input getNet] [list $input] \
        [iterm_x $input] [iterm_y $input]
      incr trim_delays
      incr changed
    }
  }
  # Sizes change after the delay buffers are in, since insert_buffer needs
  # the parasitics that the round started with
  foreach inst $step_list {
    trim_step_up $inst
    incr trim_steps
    incr changed
  }
  set ::parasitics_stale 1
  puts [format "trim round %d: registers %.3f to %.3f ns, %d late and %d early leaf nets, %d changes" \
    $round [tcl::mathfunc::min {*}[dict values $leaf_min]] [tcl::mathfunc::max {*}[dict values $leaf_max]] \
    $late_nets $early_nets $changed]
  if {!$changed} break
}
puts "leaf trim: $trim_steps buffers stepped up, $trim_delays delay buffers"

# ============================================================================
# SRAM branches
# ============================================================================

# Each macro gets its own buffer beside its clock pins, so that the macro
# sees a sharp clock edge: the macros' hold time grows with the slope of
# the clock at their pins (at the fast corner from 0.34 ns at 4 ps to
# 0.64 ns at 380 ps), and a trial that drove the pins from the feeds put
# hold cells on 18 inputs of u_fill. Each branch buffer is driven from a
# feed buffer beside the split of its side, one feed for the side's two
# macros nearest the split and one for the two farthest. The branches hung
# on the split nets in R11 and loaded them with up to 1.3 mm of wire each,
# which delayed every register behind them.
#
# The feeds hang on an SRAM trunk buffer of their own, which stands beside
# the last trunk buffer but one and shares its input, so the macros skip a
# trunk stage. In R12 the feeds shared the input of the splits: the
# branches came 0.88 to 1.09 ns ahead of the registers on the tree stage's
# estimate, below the band, u_metric_store took 22 hold cells on its inputs
# in this stage, and the four feed inputs on the last trunk net put every
# register about 0.05 ns later.
foreach iterm $sram_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
if {[llength $core_trunk] < 2} {
  fail "the core_clk trunk has [llength $core_trunk] buffer: the SRAM trunk needs two or more"
}
set sram_tap [lindex $core_trunk end-1]
lassign [$sram_tap getLocation] sram_tap_x sram_tap_y
set sram_trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] core_clk_sram_trunk]
$sram_trunk setSourceType NETLIST
[input_iterm $sram_trunk] connect [[input_iterm $sram_tap] getNet]
set trunk_end [odb::dbNet_create $block core_clk_sram_trunk_net]
$trunk_end setSigType CLOCK
foreach iterm [$sram_trunk getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $trunk_end
  }
}
$sram_trunk setLocation $sram_tap_x [expr {$sram_tap_y - round(10.0 * $dbu)}]
$sram_trunk setPlacementStatus PLACED
set ::parasitics_stale 1
assign_ndr -ndr $trunk_ndr -net [$trunk_end getName]
foreach side {west east} {
  set side_macros($side) {}
}
dict for {name pins} $macro_pins {
  set x [iterm_x [lindex $pins 0]]
  set side [expr {$x < $middle ? "west" : "east"}]
  lassign [$split($side) getLocation] split_x split_y
  lappend side_macros($side) [list $name [expr {abs($x - [um $split_x]) + abs([iterm_y [lindex $pins 0]] - [um $split_y])}]]
}
set feeds 0
foreach side {west east} {
  set macros [lsort -real -index 1 $side_macros($side)]
  set half [expr {int(ceil([llength $macros] / 2.0))}]
  lassign [$split($side) getLocation] split_x split_y
  foreach group [list [lrange $macros 0 [expr {$half - 1}]] [lrange $macros $half end]] {
    if {![llength $group]} continue
    set group_pins {}
    foreach entry $group {
      set name [lindex $entry 0]
      foreach iterm [dict get $macro_pins $name] {
        connect_pin [$trunk_end getName] [get_pins [pin_name $iterm]]
        lappend group_pins $iterm
      }
    }
    set ::parasitics_stale 1
    set feed [add_clock_buffer core_clk_sram_feed_$feeds $trunk_buffer $trunk_end $group_pins \
      [um $split_x] [expr {[um $split_y] + 10.0 * ($feeds + 1)}]]
    foreach entry $group {
      set macro_feed([lindex $entry 0]) $feed
    }
    incr feeds
  }
}
set branch_index 0
dict for {name pins} $macro_pins {
  set x [iterm_x [lindex $pins 0]]
  set y [iterm_y [lindex $pins 0]]
  set branch($name) [add_clock_buffer core_clk_sram_$branch_index $sram_buffer [output_net $macro_feed($name)] $pins $x $y]
  incr branch_index
}

# Each branch is trimmed with delay cells ahead of its buffer until its
# offset lies in a band a little narrower than the window, since repair and
# routing move the offsets by a few tens of picoseconds. A cell that
# overshoots is taken out again and only smaller ones are tried after it.
lassign $sram_offset offset_min offset_max
set band_low  [expr {$offset_min + 0.01}]
set band_high [expr {$offset_max - 0.03}]
dict for {name pins} $macro_pins {
  set delay_cells($name) {}
  set ceiling($name) 1e9
}
for {set round 1} {$round <= $sram_rounds} {incr round} {
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
  set trimmed 0
  dict for {name pins} $macro_pins {
    set pin [get_pins [pin_name [lindex $pins 0]]]
    set offset [expr {$mean - [get_property $pin arrival_max_rise]}]
    puts [format "round %d %-24s offset %6.3f ns" $round $name $offset]
    if {$offset >= $band_low && $offset <= $band_high} continue

    if {$offset < $band_low} {
      # A branch that is late without delay cells stays as it is: moving
      # branches onto the trunk net loaded it with their wires and put every
      # register 0.44 ns later (trial on R11's placement).
      if {[llength $delay_cells($name)]} {
        set cell [lindex $delay_cells($name) end]
        set delay_cells($name) [lrange $delay_cells($name) 0 end-1]
        set ceiling($name) [dict get $sram_delay_cells [[$cell getMaster] getName]]
        remove_clock_buffer $cell
        incr trimmed
      }
      continue
    }

    set cell ""
    foreach {candidate delay} $sram_delay_cells {
      if {$delay < $ceiling($name) && $delay <= $offset - $band_low} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} continue
    set input [input_iterm $branch($name)]
    lappend delay_cells($name) [add_clock_buffer core_clk_sram_delay_$branch_index $cell [$input getNet] \
      [list $input] [iterm_x $input] [iterm_y $input]]
    incr branch_index
    incr trimmed
  }
  if {!$trimmed} break
}
puts [format "mean register arrival %.3f ns (slow)" $mean]

detailed_placement

# ============================================================================
# Repair
# ============================================================================

# The constraints are read again with every clock propagated through the
# finished tree, so that port delays and checks see its latency.
read_checked_sdc $func_sdc
estimate_parasitics -placement

repair_design_free_scan
repair_timing -setup -setup_margin $setup_margin \
  -max_buffer_percent $repair_buffer_pct -max_utilization $repair_max_util

set chains [rebuffer_chains $rebuffer_limit]
set chain_cells [concat {*}$chains]
puts "rebuffer chains: [llength $chains] of $rebuffer_limit or more, [llength $chain_cells] cells"
if {[llength $chain_cells]} {
  remove_buffers {*}$chain_cells
  repair_design_free_scan
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -max_utilization $repair_max_util
}

# The macros' data inputs are left out of this hold repair and left to the
# repair after routing, which reads the extracted wiring. On this stage's
# estimate every clock wire has Metal3 resistance, also the SRAM trunk and
# the long branch nets on Metal4 and Metal5, and the macros read late
# against their registers: in R12 u_metric_store took 22 hold cells here,
# 0.92 ns ahead of the registers on the estimate and 1.00 ns after routing.
# A macro input needs no hold cell (the offset rule of the specification's
# clocking section); a miss after routing is repaired and then shows in the
# clock report.
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend macro_inputs [get_pins [pin_name $iterm]]
    }
  }
}
if {![llength $macro_inputs]} {
  fail "no macro data input found"
}
puts "macro data inputs left to the repair after routing: [llength $macro_inputs]"
set_false_path -hold -to $macro_inputs
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
unset_path_exceptions -hold -to $macro_inputs

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "illegal placement: $result"
}

global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "power grid $net: $result"
  }
}

# ============================================================================
# Report
# ============================================================================

# Slack by group at both corners
estimate_parasitics -placement

puts [format "%-14s %-6s %-5s %10s %12s %9s" group corner check "wns (ns)" "tns (ns)" failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set group [path_group $path_end]
      set slack [expr {[$path_end slack] * 1e9}]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set failing $group 0
      }
    }
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
      set group [path_group $path_end]
      dict incr failing $group
      dict set total $group [expr {[dict get $total $group] + [$path_end slack] * 1e9}]
    }
    foreach group [lsort [dict keys $worst]] {
      puts [format "%-14s %-6s %-5s %10.3f %12.3f %9d" $group $corner $check [dict get $worst $group] \
        [dict get $total $group] [dict get $failing $group]]
    }
  }
}

# Register clock arrivals at the slow corner, on placement estimates
set arrivals {}
foreach pin $register_pins {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "register arrival (slow): min %.3f, mean %.3f, max %.3f ns over %d registers" \
  [lindex $arrivals 0] [mean_arrival $register_pins] [lindex $arrivals end] [llength $arrivals]]

# Hold repair names every buffer that it adds hold<N>
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 standard-cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

report_stage 6_cts
write_stage 6_1_cts
