# ============================================================================
# sqm_shift.sdc : scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the clock muxes pass scan_clk to every tree, the synchronized
# resets are held released and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# scan_clk : every data port
# ============================================================================

set shift_inputs  [get_ports {scan_in[*] fe_i[*] fe_q[*] fe_valid host_in_data[*] host_in_first host_in_valid host_out_ready}]
set shift_outputs [get_ports {scan_out[*] host_in_ready host_out_data[*] host_out_first host_out_valid}]
set_input_delay  -clock scan_clk -max 10.000 $shift_inputs
set_input_delay  -clock scan_clk -min  0.000 $shift_inputs
set_output_delay -clock scan_clk -max 10.000 $shift_outputs
set_output_delay -clock scan_clk -min  0.000 $shift_outputs

# ============================================================================
# Resets
# ============================================================================

# Reset pins are asynchronous and still clear the synchronizer flops in
# shift, so their wiring is bounded to one scan_clk period with no hold check.
set reset_ports [get_ports {core_rst_n fe_rst_n host_rst_n}]
set_max_delay 40.000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
