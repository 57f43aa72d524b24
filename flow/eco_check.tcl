# =============================================================================
# eco_check.tcl -- misses left in one ECO analysis
# =============================================================================

source [file dirname [info script]]/eco_tables.tcl

set label       $::env(ECO_LABEL)
set hold_target $::env(ECO_HOLD_TARGET)

if {[catch {read_eco_tables $::env(ECO_TABLES) $hold_target} message]} {
  puts "eco_check ERROR: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set lines {}
lappend lines "" "$label ($::env(ECO_DATABASE), extracted parasitics)"
lappend lines [format "  %-6s %-6s %10s %12s %12s %10s %12s %10s %10s" \
  mode corner endpoints "hold (ps)" "setup (ps)" "hold < 0" "hold < [format %g $hold_target]" "setup < 0" "slew over"]
set misses 0
foreach session [lsort -index 0 [dict keys $eco_sessions]] {
  lassign $session mode corner
  lassign [dict get $eco_sessions $session] endpoints hold setup
  set below [llength [array names eco_miss $mode,$corner,*]]
  set negative 0
  foreach key [array names eco_miss $mode,$corner,*] {
    if {$eco_miss($key) < 0} {
      incr negative
    }
  }
  set late [expr {$setup < 0 ? "yes" : "no"}]
  set slew_over [llength [array names eco_slew $mode,$corner,*]]
  lappend lines [format "  %-6s %-6s %10d %12.1f %12.1f %10d %12d %10s %10d" \
    $mode $corner $endpoints $hold $setup $negative $below $late $slew_over]
  if {$negative > 0 || $setup < 0 || $slew_over > 0} {
    incr misses
  }
}

set report [open $::env(ECO_REPORT) a]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report

set status [open $::env(ECO_STATUS) w]
puts $status [expr {$misses > 0 ? "misses" : "clean"}]
close $status
