# =============================================================================
# place.tcl -- repair, legalization and placed timing
# =============================================================================

source [file dirname [info script]]/setup.tcl

source $platform_dir/liberty_suppressions.tcl
foreach library $slow_libraries {
  read_liberty $library
}
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
read_flow_sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins place

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area
report_checks -path_delay max -group_path_count 1 -format end

write_db $::env(OUTPUT_DB)
