# =============================================================================
# clock_generation.tcl -- delay of each element of the divided clocks'
# generation
# =============================================================================

# Environment: INPUT_DB, SDC (func), CORNER (SS or FF), SPEF (empty for
# placement estimates), REPORT. For clk_half and clk_quarter, lists the late
# rising arrival (with the constraints' derates) at each pin from the
# clk_core pin to the root buffer's input: generation buffer, divider flop,
# bypass mux, and the step from the pin before, with the load of each
# output net. The elements are those of section 4.2 of the specification;
# the report stops if one is missing or has no arrival.

set report_tag CLOCK_GENERATION
source [file dirname [info script]]/report_session.tcl

set block [ord::get_db_block]

proc generation_arrival {inst_name pin_name} {
  set pins [get_pins -quiet $inst_name/$pin_name]
  if {[llength $pins] != 1} {
    session_error "no pin $inst_name/$pin_name"
  }
  set arrival [get_property $pins arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    session_error "no arrival at $inst_name/$pin_name"
  }
  return $arrival
}

proc generation_load {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    session_error "$inst_name/$pin_name drives no net"
  }
  set pins 0.0
  set count 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set port [get_lib_pins -quiet */[[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]]
    set capacitance [expr {[llength $port] == 1 ? [get_property $port capacitance] : 0.0}]
    set pins [expr {$pins + $capacitance}]
    incr count
  }
  return [list $count $pins]
}

set report [open $::env(REPORT) w]
puts $report "Divided clock generation, $::env(CORNER), [expr {$::env(SPEF) eq "" ? "placement estimates" : "extracted parasitics"}], late rising arrival, ps"
puts $report [format "%-12s %-52s %-22s %9s %7s %6s %9s" clock pin cell arrival step loads "pins fF"]

foreach {clock mux_name} {clk_half u_clock_control.u_half_mux.u_mux clk_quarter u_clock_control.u_quarter_mux.u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    session_error "no mux $mux_name"
  }
  set divider_net [[$mux findITerm B1] getNet]
  set divider ""
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider [$iterm getInst]
    }
  }
  if {$divider eq ""} {
    session_error "no driver on $mux_name/B1"
  }
  set root ""
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {_root$} [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    session_error "no root buffer on $mux_name/Y"
  }
  set generation [$block findInst clock_generation]
  if {$generation eq "NULL"} {
    session_error "no generation buffer clock_generation"
  }
  set chain [list \
    [list [$generation getName] A  ""] \
    [list [$generation getName] Y  Y] \
    [list [$divider getName]    CLK ""] \
    [list [$divider getName]    QN QN] \
    [list $mux_name             B1 ""] \
    [list $mux_name             Y  Y] \
    [list [$root getName]       A  ""]]
  set previous 0.0
  foreach item $chain {
    lassign $item inst_name pin_name output
    set arrival [generation_arrival $inst_name $pin_name]
    set cell [[[$block findInst $inst_name] getMaster] getName]
    if {$output ne ""} {
      lassign [generation_load $inst_name $pin_name] count pins
      set load_text [format "%6d %9.2f" $count $pins]
    } else {
      set load_text [format "%6s %9s" - -]
    }
    puts $report [format "%-12s %-52s %-22s %9.1f %7.1f %s" $clock $inst_name/$pin_name $cell $arrival [expr {$arrival - $previous}] $load_text]
    set previous $arrival
  }
}
close $report
puts [exec cat $::env(REPORT)]
