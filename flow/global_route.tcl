# =============================================================================
# global_route.tcl -- global routing, congestion and repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl
set ::clock_tree_built 1
read_flow_sdc

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# M8 and M9 carry only the grid. The kept M7 tracks are obstructions, which
# the router already counts against M7 capacity.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# The router stops on overflow, with the congestion map in the report file.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_design.rpt

# The session loads the slow corner alone. Buffer removal is left out so
# that the fast-corner hold buffers stay.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 15

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
check_supply_pins global_route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/5_1_global_route_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area
puts [exec cat $report]

write_db $::env(OUTPUT_DB)
