# =============================================================================
# shift_hold.tcl -- hold repair in scan shift, one corner a session
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl

# The shift constraints are read as they stand, with test_mode and scan_en
# held high, so the chain links and the scan ports are timed. Shift runs at
# 100 MHz, so the buffers cost no setup here. The functional paths keep the
# margins of the tree stage, because the scan inputs of the flops are
# disabled in func.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_wire_rc -clock -layer M5

# Repair margin on the scan inputs, in this session only: each scan_in port
# is repaired as if its minimum input delay were 50 ps below the 0 ps of
# the shift constraints. In run r07 these paths met hold here on placement
# estimates and then missed by up to 32.0 ps at SS and 47.5 ps at FF on
# extracted parasitics, because their capture registers sat on a leaf that
# the extraction found 30 to 50 ps slower than the estimate. Sign-off keeps
# the constraints' 0 ps.
set scan_in_margin 50
set_input_delay {*}[at_mean_arrival clk_core] -min -$scan_in_margin \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival clk_ring] -min -$scan_in_margin [get_ports {scan_in[15]}]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins shift_hold

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/[file rootname [file tail $::env(OUTPUT_DB)]].rpt
report_checks -path_delay min -group_path_count 5 -format end > $report
report_tns -min -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area
puts [exec cat $report]

write_db $::env(OUTPUT_DB)
