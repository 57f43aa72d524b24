# Copy of constraints/pae_shift.sdc, written by mk/handoff.mk
# =============================================================================
# pae_shift.sdc -- scan shift mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# No divided clocks are defined here. With test_mode high the bypass muxes
# pass clk_core itself, so every core-derived register shifts on clk_core.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift mode selects clk_core at the bypass muxes.
set_case_analysis 1 [get_ports test_mode]

# Shift mode opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# =============================================================================
# clk_core ports
# =============================================================================

# The tester drives and strobes every pin at the 100 MHz shift rate. Half
# the period is given to the chip's scan routing and pads each way, the same
# split as the ring port, which leaves about 5 ns inside the block.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    rx_valid rx_data[*] sync_in
    grant_valid grant_onu[*] grant_start[*] grant_length[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    result_valid result_data[*] grant_ready}]
set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# =============================================================================
# clk_ring ports
# =============================================================================

set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports {scan_in[15] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {scan_out[15] ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# =============================================================================
# Ring crossing
# =============================================================================

# The clk_quarter side of the ring crossing runs on clk_core here. The
# crossing keeps its functional bound of one clk_quarter period, and hold
# has no meaning between unrelated clocks.
set_max_delay 4000 -ignore_clock_latency \
    -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 4000 -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# =============================================================================
# Reset pins
# =============================================================================

# Reset pins stay asynchronous in shift and keep their functional bounds,
# one core period for the core-derived pins and one clk_quarter period for
# rst_ring_n. Hold is not checked on an asynchronous pin.
set core_resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
# A zero input delay gives the bound a start point, so check_setup counts the
# synchronizer inputs as constrained. The bound itself ignores the clock.
set_input_delay 0 -clock clk_core $core_resets
set_max_delay 1000 -ignore_clock_latency -from $core_resets
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from $core_resets
set_false_path -hold -from [get_ports rst_ring_n]
