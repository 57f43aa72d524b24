# =============================================================================
# write_netlist.tcl -- Verilog netlist of a flow database
# =============================================================================

read_db $::env(INPUT_DB)

# Physical-only cells carry no logic and have no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
