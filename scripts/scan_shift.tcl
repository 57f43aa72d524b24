# =============================================================================
# scan_shift.tcl -- stitched netlist for the scan shift bench
# =============================================================================

read_db $::env(INPUT_DB)

# Tap, filler and decap cells have no logic and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_VERILOG)
