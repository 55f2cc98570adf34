# ============================================================================
# sqm_func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The core_clk period comes from the grade file read ahead of this one
if {![info exists ::core_clk_period]} {
  error "sqm_func.sdc: no core_clk period, read sqm_grade_140.sdc or sqm_grade_150.sdc first"
}

create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
create_clock -name host_clk -period 10.000 [get_ports host_clk]
create_clock -name fe_clk   -period 61.090 [get_ports fe_clk]

set_clock_uncertainty -setup 0.200 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks host_clk]
set_clock_uncertainty -setup 1.500 [get_clocks fe_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk host_clk fe_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the clock muxes pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port drivers and loads
# ============================================================================

# The hand-off timing model is written without the driver, because the
# model would otherwise carry the driver's delay in every input arc.
if {![info exists ::sqm_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ============================================================================
# fe_clk : samples, south edge
# ============================================================================

# Port delays count from the clock pin and not from the mean register
# arrival, because fe_clk and host_clk arrive together with their data.
set fe_inputs [get_ports {fe_i[*] fe_q[*] fe_valid}]
set_input_delay -clock fe_clk -max 24.000 $fe_inputs
set_input_delay -clock fe_clk -min  2.000 $fe_inputs

# ============================================================================
# host_clk : host stream, north edge
# ============================================================================

set host_inputs  [get_ports {host_in_data[*] host_in_first host_in_valid host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_first host_out_valid}]
set_input_delay  -clock host_clk -max 4.000 $host_inputs
set_input_delay  -clock host_clk -min 0.000 $host_inputs
set_output_delay -clock host_clk -max 4.000 $host_outputs
set_output_delay -clock host_clk -min 0.000 $host_outputs

# ============================================================================
# Scan ports, west edge
# ============================================================================

# Chains 0 to 5 run on core_clk, chain 6 on host_clk and chain 7 on fe_clk,
# so each pair of scan ports is timed against the clock of its own chain.
# The budget outside is a quarter of that clock's period, rounded up to the
# picosecond (1.786 ns at 7.142 ns).
set scan_clocks   {core_clk core_clk core_clk core_clk core_clk core_clk host_clk fe_clk}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock  [lindex $scan_clocks $chain]
  set period [get_property [get_clocks $clock] period]
  set budget [expr {int(ceil(round($period * 1000.0) / 4.0)) / 1000.0}]
  set_input_delay  -clock $clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  -clock $clock -min 0.000   [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0.000   [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Resets, west edge
# ============================================================================

# Reset pins are asynchronous and reach only synchronizer clears, so their
# wiring is bounded to one core_clk period and has no hold check.
set reset_ports [get_ports {core_rst_n fe_rst_n host_rst_n}]
set_max_delay $::core_clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings
# ============================================================================

# Sample FIFO: Gray pointers, FIFO words and the flush request between fe_clk and
# core_clk pass two-flop synchronizers, so their skew is bounded to one
# core_clk period instead of being timed.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Sample FIFO read pointer, released core reset and flush acknowledge into
# fe_clk pass two-flop synchronizers, so they are bounded the same way.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Host FIFOs: pointers, FIFO words and the flush request between host_clk and
# core_clk pass two-flop synchronizers, so they are bounded to one core_clk
# period instead of being timed.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# Host FIFO pointers, released core reset and flush acknowledge into host_clk
# pass two-flop synchronizers, so they are bounded the same way.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# ============================================================================
# Scheduled offsets
# ============================================================================

# The SRAM clocks are taken early by the tree itself, which needs no command
# here. Their offsets, paths, reason and slack at both corners are listed in
# sqm_offsets.sdc, generated from the final database.
