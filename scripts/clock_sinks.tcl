# =============================================================================
# clock_sinks.tcl -- every core-derived clock sink with its clock path
# =============================================================================

# Environment: INPUT_DB, SDC, MODE, CORNER, SPEF (empty for placement
# estimates), REPORT. One line a sink: tree, sink, cell, late rising
# arrival (ps), slew (ps), x and y (um), and the path from the tree's root
# buffer as name:cell:arrival:x:y steps joined by '|'.

set report_tag CLOCK_SINKS
source [file dirname [info script]]/report_session.tcl

set block [ord::get_db_block]
set sources [dict create \
  clk_core    [[$block findBTerm clk_core] getNet] \
  clk_half    [[[$block findInst u_clock_control.u_half_mux.u_mux] findITerm Y] getNet] \
  clk_quarter [[[$block findInst u_clock_control.u_quarter_mux.u_mux] findITerm Y] getNet]]

proc micron {value} {
  return [format %.1f [expr {$value / 1000.0}]]
}

set output [open $::env(REPORT) w]
set count 0
dict for {tree source} $sources {
  set root ""
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {_root$} [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    session_error "no root buffer on [$source getName]"
  }

  # Breadth first through buffers, inverters and clock gates
  set queue [list [list [$root findITerm A] {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] iterm path
    set queue  [lrange $queue 1 end]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      session_error "no arrival at [get_full_name $pin]"
    }
    lassign [$inst getLocation] x y
    if {![regexp {^(BUF|INV|ICG)} $master] && ![regexp {_root$} [$inst getName]]} {
      puts $output [join [list $tree [$inst getName] $master [format %.1f $arrival] \
        [format %.1f [get_property $pin slew_max_rise]] [micron $x] [micron $y] [join $path |]] \t]
      incr count
      continue
    }
    lappend path [join [list [$inst getName] $master [format %.1f $arrival] [micron $x] [micron $y]] :]
    foreach pin_out [$inst getITerms] {
      if {![$pin_out isOutputSignal] || [$pin_out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$pin_out getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getName] in {A CLK clk}} {
          lappend queue [list $load $path]
        }
      }
    }
  }
}
close $output
if {$count == 0} {
  session_error "no clock sink found"
}
puts "CLOCK_SINKS $count sinks"
