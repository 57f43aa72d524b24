# =============================================================================
# clock_gate_pins.tcl -- slew at the clock gates' clock and enable pins
# =============================================================================

# Environment: INPUT_DB, SDC, MODE, CORNER, SPEF (empty for placement
# estimates), REPORT. For every clock gate (ICG cell) of the design, the
# largest slew (rise or fall, ps) at its CLK, ENA and SE pins; the report
# gives per pin the number of gates, the mean and the largest, and the
# gates of the five largest. The report stops if a pin has no slew.

set report_tag CLOCK_GATE_PINS
source [file dirname [info script]]/report_session.tcl

set block [ord::get_db_block]
set figures [dict create CLK {} ENA {} SE {}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {CLK ENA SE} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] != 1} {
      session_error "no pin [$inst getName]/$pin_name"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $slew] || $slew > 1e6} {
      session_error "no slew at [$inst getName]/$pin_name"
    }
    dict lappend figures $pin_name [list $slew [$inst getName]]
  }
}
if {[llength [dict get $figures CLK]] == 0} {
  session_error "no clock gate in the design"
}
set report [open $::env(REPORT) w]
puts $report "Clock gate pin slew, $::env(MODE), $::env(CORNER), [expr {$::env(SPEF) eq "" ? "placement estimates" : "extracted parasitics"}], ps"
puts $report [format "%-4s %6s %8s %8s" pin gates mean largest]
dict for {pin_name items} $figures {
  set total 0.0
  foreach item $items {
    set total [expr {$total + [lindex $item 0]}]
  }
  set sorted [lsort -real -decreasing -index 0 $items]
  puts $report [format "%-4s %6d %8.1f %8.1f" $pin_name [llength $items] [expr {$total / [llength $items]}] [lindex $sorted 0 0]]
  foreach item [lrange $sorted 0 4] {
    puts $report [format "       %8.1f  %s" {*}$item]
  }
}
close $report
puts [exec cat $::env(REPORT)]
