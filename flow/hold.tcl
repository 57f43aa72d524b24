# =============================================================================
# hold.tcl -- hold repair at the fast corner
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# This session loads the fast corner alone, so the divided clocks carry
# fast delays up to their dividers. The slow corner's setup is repaired
# again after global routing.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins hold

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/4_cts_fast.rpt
report_checks -path_delay min -group_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area
puts [exec cat $report]

write_db $::env(OUTPUT_DB)
