# Copy of constraints/pae_func.sdc, written by mk/handoff.mk
# =============================================================================
# pae_func.sdc -- functional mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The divided clocks are defined on the bypass mux outputs, which root their
# trees. A clock on the divider flop itself stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] \
    -master_clock clk_core -divide_by 2 \
    [get_pins u_clock_control.u_half_mux.u_mux/Y]
create_generated_clock -name clk_quarter -source [get_ports clk_core] \
    -master_clock clk_core -divide_by 4 \
    [get_pins u_clock_control.u_quarter_mux.u_mux/Y]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_quarter]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_half clk_quarter clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Functional mode selects the dividers at the bypass muxes.
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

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
# clk_core interfaces: samples and sync
# =============================================================================

set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {rx_valid rx_data[*] sync_in}]
set_input_delay {*}$core_edge -max 450 $core_inputs
set_input_delay {*}$core_edge -min 0   $core_inputs

# =============================================================================
# clk_half interface: results
# =============================================================================

set half_edge [at_mean_arrival clk_half]
set half_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$half_edge -max 800 $half_outputs
set_output_delay {*}$half_edge -min 0   $half_outputs

# =============================================================================
# clk_quarter interface: grants
# =============================================================================

set quarter_edge [at_mean_arrival clk_quarter]
set quarter_inputs [get_ports {grant_valid grant_onu[*] grant_start[*] grant_length[*]}]
set_input_delay  {*}$quarter_edge -max 2000 $quarter_inputs
set_input_delay  {*}$quarter_edge -min 0    $quarter_inputs
set_output_delay {*}$quarter_edge -max 2000 [get_ports grant_ready]
set_output_delay {*}$quarter_edge -min 0    [get_ports grant_ready]

# =============================================================================
# clk_ring interface: ring
# =============================================================================

set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# =============================================================================
# Ring crossing
# =============================================================================

# The ring request and acknowledge levels pass two-flop synchronizers, and
# the request and response words are held until acknowledged. A bound of one
# clk_quarter period keeps each word settled before the level that qualifies
# it leaves its synchronizer. Hold has no meaning between unrelated clocks.
set_max_delay 4000 -ignore_clock_latency \
    -from [get_clocks clk_ring] -to [get_clocks clk_quarter]
set_max_delay 4000 -ignore_clock_latency \
    -from [get_clocks clk_quarter] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_quarter]
set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks clk_ring]

# =============================================================================
# Reset pins
# =============================================================================

# The core-derived reset pins feed two-flop synchronizers on clk_core for the
# clock-control unit. sync_in keeps four core cycles clear of their edges, so
# each pin must reach its synchronizers within one core period. Hold is not
# checked on an asynchronous pin.
set core_resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
# A zero input delay gives the bound a start point, so check_setup counts the
# synchronizer inputs as constrained. The bound itself ignores the clock.
set_input_delay 0 -clock clk_core $core_resets
set_max_delay 1000 -ignore_clock_latency -from $core_resets
set_false_path -hold -from $core_resets

# rst_ring_n is synchronized on clk_ring and on clk_quarter. One clk_quarter
# period keeps both sides of the ring crossing within a cycle of each other
# on entering and leaving reset. Hold is not checked on an asynchronous pin.
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# =============================================================================
# Scan ports
# =============================================================================

# The chains move only in shift mode, which gives these pins their budgets.
# Here scan_in is static and scan_out shows a functional register that
# nothing outside reads. Both keep only the 5 ns that the shift budget
# leaves inside the block, and no hold check.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from $scan_inputs
set_max_delay 5000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs
