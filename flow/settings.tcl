# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

# ============================================================================
# Design and kit
# ============================================================================

set design_name        sqm
set build_dir          [expr {[info exists ::env(SQM_BUILD)] ? $::env(SQM_BUILD) : "build/sqm"}]
set thread_count       8

set kit_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir       $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef           $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef           $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow)     $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)     $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_suffix(slow)  slow_1p08V_125C
set sram_suffix(fast)  fast_1p32V_m55C

set macro_master {
  u_fill          RM_IHPSG13_2P_256x32_c2_bm_bist
  u_work0         RM_IHPSG13_2P_256x32_c2_bm_bist
  u_work1         RM_IHPSG13_2P_256x32_c2_bm_bist
  u_output        RM_IHPSG13_2P_256x32_c2_bm_bist
  u_bin_power     RM_IHPSG13_2P_256x32_c2_bm_bist
  u_context       RM_IHPSG13_1P_256x64_c2_bm_bist
  u_metric_store  RM_IHPSG13_1P_256x64_c2_bm_bist
  u_threshold     RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_masters [lsort -unique [dict values $macro_master]]
set sram_lef {}
foreach master $sram_masters {
  lappend sram_lef $kit_dir/sg13g2_sram/lef/$master.lef
  foreach corner {slow fast} {
    lappend sram_lib($corner) $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
  }
}

# Speed grade, 150 (default) or 140 MHz. Its file sets the core_clk period,
# which the constraints and synthesis both take.
set grade              [expr {[info exists ::env(SQM_GRADE)] ? $::env(SQM_GRADE) : 150}]
set grade_sdc          constraints/sqm_grade_$grade.sdc
if {![file exists $grade_sdc]} {
  error "no constraints for grade $grade: $grade_sdc"
}
source $grade_sdc
set func_sdc           [list $grade_sdc constraints/sqm_func.sdc]
set shift_sdc          [list $grade_sdc constraints/sqm_shift.sdc]

# Clock wires are estimated with Metal3's resistance and capacitance once the
# tree is built. Against R11's extracted tree this estimate was within 0.04 ns
# (one standard deviation) of every register's routed arrival and 0.09 ns
# early of sign-off's slow extraction on average; the Metal5 estimate used
# before was 0.50 ns early with 0.10 ns of scatter.
set clock_wire_layer   Metal3
set rc_script          $platform_dir/setRC.tcl

# ============================================================================
# Synthesis
# ============================================================================

set synth_corner       slow
set synth_period_ps    [expr {round($::core_clk_period * 1000)}]
set synth_driver       sg13g2_buf_4
set synth_load_pf      0.020
# ABC maps for delay with area recovery and adds no buffers, so repair_design
# alone buffers the placed netlist. The &nf rounds and map -D at 5 ns both
# placed over 2 ns slower than this script on the same RTL.
set synth_abc_script   "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
set synth_tie_high     {sg13g2_tiehi L_HI}
set synth_tie_low      {sg13g2_tielo L_LO}
set synth_dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ============================================================================
# Floorplan
# ============================================================================

set site_name          CoreSite
set core_margin_x      11.52
set core_margin_y      11.34
# Frozen outline from the synthesized scan netlist at RTL freeze (TAPS = 5),
# with the cells and macros at 52% of the core in a 4:1 strip of whole rows
# and sites:
#   standard cells   1,092,932 um2   956,562 mapped, 9,395 flops +14.515 um2 for scan
#   macros             717,183 um2
#   core at 52%      3,480,990 um2
#   height             933.66 um     247 rows of 3.78 um, from sqrt(core / 4)
#   width             3728.16 um     7,767 sites of 0.48 um, from core / height
set core_size          {3728.16 933.66}
set macro_spacing      40.0
set macro_keepout      10.0
# NW.b1 asks 1.80 um of PWell between the SRAM's NWell, which fills its
# corners and reaches 0.23 um past its edge, and a cell's, which reaches
# 0.39 um past the cell, so no cell may come within 2.42 um of a macro
# corner. The keep-out squares reach 4 um, for margin.
set corner_keepout     4.0
set north_row          {u_fill u_work0 u_bin_power u_context}
set south_row          {u_work1 u_output u_threshold u_metric_store}
set north_orient       R0
set south_orient       MX
set target_util_pct    52.0

set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      {Metal1 Metal5}
set pin_layer_h        Metal3
set pin_layer_v        Metal2
set fe_pin_span        {40 540}
set host_pin_width     300
set west_pin_span      {200 630}

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.44
set sram_m5_width      2.0
set sram_m5_pitch      30.0
set sram_m5_offset     10.0
set strap_tm1_width    2.2
set strap_tm1_pitch    75.6
set strap_tm1_offset   13.6

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60
set capture_rows       4
set layer_adjust       0.30

set port_buffer        sg13g2_buf_2
set setup_margin       0.10
set repair_buffer_pct  10
# The SRAM inputs allow 0.595 ns of slew at the slow corner but 0.476 ns at
# the typical one, which no repair corner covers, so every slew limit is
# taken 20% lower.
set slew_margin_pct    20
set repair_max_util    70
set rebuffer_limit     6

# Scan chains per clock root, south to north within a domain, numbered in
# this order. A lane of 25 um keeps the serpentine near its shortest for
# about 1,100 flops over a band of the strip.
set scan_chains        {core_clk 6 host_clk 1 fe_clk 1}
set scan_lane_pitch    25.0
set sync_first_stage   {*_sync.stage1*}
set sync_stage         {*_sync.stage*}

# ============================================================================
# Spare cells
# ============================================================================

# One cluster per grid point, 23 cells with its ties, for metal-only changes
set spare_cells {
  inv    sg13g2_inv_2      4
  nand   sg13g2_nand2_2    2
  nor    sg13g2_nor2_2     2
  and    sg13g2_and2_2     1
  or     sg13g2_or2_2      1
  aoi    sg13g2_a21oi_1    1
  oai    sg13g2_o21ai_1    1
  mux    sg13g2_mux2_2     1
  xor    sg13g2_xor2_1     1
  buf    sg13g2_buf_4      1
  diode  sg13g2_antennanp  2
  flop   sg13g2_sdfrbp_1   1
}
set spare_tie_loads    8
set spare_pitch_x      150.0
set spare_pitch_y      140.0
set spare_clear        20.0
set spare_gap_clocks   {south fe_clk north host_clk}

# ============================================================================
# Shift mode
# ============================================================================

set scan_port_buffer   sg13g2_buf_8
# Delay cells with their delay at the slow corner under a light load. The
# fast corner's delays of these cells are 0.44 to 0.48 of the slow ones.
set shift_delay_cells  {
  sg13g2_dlygate4sd3_1  0.62
  sg13g2_dlygate4sd2_1  0.33
  sg13g2_dlygate4sd1_1  0.25
  sg13g2_buf_2          0.11
}
set shift_band         0.08
set shift_hold_target  0.30
set shift_rounds       8
set port_hold_margin   0.15
set fast_to_slow       2.2
