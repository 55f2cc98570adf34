# ============================================================================
# floorplan.tcl : strip outline, macro rows, keep-outs, pins, scan flops
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $design_name
read_checked_sdc $func_sdc
source $rc_script

# ============================================================================
# Outline
# ============================================================================

lassign $core_size core_width core_height
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [expr {$core_urx + $core_margin_x}] [expr {$core_ury + $core_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ============================================================================
# Macro rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(\w+)\.u_macro$} [$inst getName] -> bank]} {
    set macro($bank) $inst
  }
}
dict for {bank master} $macro_master {
  if {![info exists macro($bank)]} {
    fail "no macro instance $bank.u_macro"
  }
  if {[[$macro($bank) getMaster] getName] ne $master} {
    fail "$bank.u_macro is [[$macro($bank) getMaster] getName], not $master"
  }
}
if {[array size macro] != [dict size $macro_master]} {
  fail "found [array size macro] macros: [lsort [array names macro]]"
}

# North row hangs from the core top, west to east, pins facing south
set x $core_llx
foreach bank $north_row {
  set master [$macro($bank) getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  $macro($bank) setOrient $north_orient
  $macro($bank) setLocation [expr {round($x * $dbu)}] [expr {round(($core_ury - $height) * $dbu)}]
  $macro($bank) setPlacementStatus FIRM
  set x [expr {$x + [$master getWidth] / double($dbu) + $macro_spacing}]
}

# South row stands on the core bottom, east to west, pins facing north
set x $core_urx
foreach bank [lreverse $south_row] {
  set master [$macro($bank) getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set x [expr {$x - $width}]
  $macro($bank) setOrient $south_orient
  $macro($bank) setLocation [expr {round($x * $dbu)}] [expr {round($core_lly * $dbu)}]
  $macro($bank) setPlacementStatus FIRM
  set x [expr {$x - $macro_spacing}]
}

# Keep-outs along every pin edge
set keepout [expr {round($macro_keepout * $dbu)}]
foreach bank [array names macro] {
  set box [$macro($bank) getBBox]
  if {[$macro($bank) getOrient] eq $north_orient} {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
  }
}

# Corner keep-outs
set core   [$block getCoreArea]
set corner [expr {round($corner_keepout * $dbu)}]
foreach bank [array names macro] {
  set box [$macro($bank) getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      set llx [expr {max($x - $corner, [$core xMin])}]
      set lly [expr {max($y - $corner, [$core yMin])}]
      set urx [expr {min($x + $corner, [$core xMax])}]
      set ury [expr {min($y + $corner, [$core yMax])}]
      if {$llx < $urx && $lly < $ury} {
        odb::dbBlockage_create $block $llx $lly $urx $ury
      }
    }
  }
}

# No rows between neighbouring macros, where the rails could reach no strap
cut_rows -halo_width_x [expr {$macro_spacing / 2}] -halo_width_y 0

# ============================================================================
# Pins
# ============================================================================

set fe_pins   {}
set host_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {_clk$|_rst_n$|^scan_} $name]} {
    lappend west_pins $name
  } elseif {[string match fe_* $name]} {
    lappend fe_pins $name
  } elseif {[string match host_* $name]} {
    lappend host_pins $name
  } else {
    fail "port $name belongs to no edge"
  }
}
set_io_pin_constraint -pin_names $fe_pins   -region bottom:[join $fe_pin_span -]
# Host pins take the east end of the north edge, beyond the macro row
set host_pin_span [list [expr {$core_urx - $host_pin_width}] [expr {$core_urx - 20}]]
set_io_pin_constraint -pin_names $host_pins -region top:[join $host_pin_span -]
set_io_pin_constraint -pin_names $west_pins -region left:[join $west_pin_span -]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ============================================================================
# Scan flops
# ============================================================================

# Flops become scan flops here, because scan_replace crashes once the power
# grid is built. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# ============================================================================
# Output
# ============================================================================

report_stage 2_floorplan
write_stage 2_floorplan
