# =============================================================================
# sram_clocks.tcl -- clock arrival of each SRAM against the registers that
# its read data reaches in other clocks
# =============================================================================
#
# Sourced by cts.tcl after the tree balance, and by scratch timing sessions
# that read a database whose SRAM clock buffers (clock_sram_*) exist. Needs
# propagated clocks and parasitics (estimates or SPEF) in the session.

# Names of the clocks that reach a pin
proc sram_pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# Late arrival of the rising clock edge at a pin (ps); the falling edge's
# arrival counts the half period.
proc sram_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# One row for each SRAM clock buffer: buffer, SRAM instance, SRAM clock,
# SRAM clock pin arrival, the mean and the latest clock arrival of the
# registers of other clocks that its read data reaches, their count, and the
# mean clock arrival of the registers of other clocks that reach its inputs
# with their count ("-" where there are none).
proc sram_clock_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_sram_* [$inst getName]]} {
      continue
    }
    set sram ""
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match fakeram* [[[$load getInst] getMaster] getName]]} {
        set sram [[$load getInst] getName]
      }
    }
    if {$sram eq ""} {
      error "sram_clocks: [$inst getName] drives no SRAM"
    }
    set clock_pin [get_pins $sram/clk]
    set own_clocks [sram_pin_clocks $clock_pin]
    if {[llength $own_clocks] != 1} {
      error "sram_clocks: $sram is clocked by '$own_clocks'"
    }
    set arrival [sram_arrival $clock_pin]

    # Read data to the registers of other clocks
    set outputs [get_pins $sram/rd_out*]
    set captures {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set reg [get_cells -of_objects $endpoint]
      set reg_clock [get_pins -quiet [get_full_name $reg]/CLK]
      if {$reg_clock eq ""} {
        continue
      }
      set clocks [sram_pin_clocks $reg_clock]
      if {[llength $clocks] == 1 && $clocks ne $own_clocks} {
        dict set captures [get_full_name $reg_clock] [sram_arrival $reg_clock]
      }
    }
    # Registers of other clocks that reach the SRAM's inputs
    set launches {}
    set inputs {}
    foreach pin [get_pins $sram/*] {
      if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
        lappend inputs $pin
      }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      if {[get_property $start is_port]} {
        continue
      }
      set reg [get_cells -of_objects $start]
      set reg_clock [get_pins -quiet [get_full_name $reg]/CLK]
      if {$reg_clock eq ""} {
        continue
      }
      set clocks [sram_pin_clocks $reg_clock]
      if {[llength $clocks] == 1 && $clocks ne $own_clocks} {
        dict set launches [get_full_name $reg_clock] [sram_arrival $reg_clock]
      }
    }
    set row [list [$inst getName] $sram $own_clocks $arrival]
    if {[dict size $captures] > 0} {
      set values [dict values $captures]
      lappend row [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]
    } else {
      lappend row - - 0
    }
    if {[dict size $launches] > 0} {
      set values [dict values $launches]
      lappend row [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
    } else {
      lappend row - 0
    }
    lappend rows $row
  }
  return $rows
}

proc sram_clock_line {row} {
  lassign $row buffer sram clock arrival capture_mean capture_latest captures launch_mean launches
  set fmt {%-16s %-44s %-11s %7.1f}
  set line [format $fmt $buffer $sram $clock $arrival]
  if {$captures > 0} {
    append line [format " %7.1f %7.1f %+7.1f %4d" $capture_mean $capture_latest \
      [expr {$capture_mean - $arrival}] $captures]
  } else {
    append line [format " %7s %7s %7s %4d" - - - 0]
  }
  if {$launches > 0} {
    append line [format " %7.1f %+7.1f %4d" $launch_mean [expr {$arrival - $launch_mean}] $launches]
  } else {
    append line [format " %7s %7s %4d" - - 0]
  }
  return $line
}

proc sram_clock_header {} {
  return [format "%-16s %-44s %-11s %7s %7s %7s %7s %4s %7s %7s %4s" buffer sram clock arrival \
    cap_mean cap_late cap_diff caps lau_mean lau_diff laus]
}

# Delay stages ahead of an SRAM clock buffer that bring its SRAM's arrival
# nearest both the registers of other clocks that its read data reaches
# (their mean) and those of other clocks that reach its inputs. The count
# minimises the larger of the two differences; a row whose larger
# difference is within the tolerance, or has neither kind of register, is
# left alone.
proc sram_delay_stages {row stage_delay tolerance {latest ""}} {
  lassign $row buffer sram clock arrival capture_mean capture_latest captures launch_mean launches
  set best_stages 0
  set best_worst ""
  for {set stages 0} {$stages <= 3} {incr stages} {
    set shifted [expr {$arrival + $stages * $stage_delay}]
    if {$stages > 0 && $latest ne "" && $shifted > $latest} {
      break
    }
    set worst 0.0
    if {$captures > 0} {
      set worst [expr {max($worst, abs($capture_mean - $shifted))}]
    }
    if {$launches > 0} {
      set worst [expr {max($worst, abs($shifted - $launch_mean))}]
    }
    if {$stages == 0} {
      set start_worst $worst
    }
    if {$best_worst eq "" || $worst < $best_worst - 1e-3} {
      set best_worst $worst
      set best_stages $stages
    }
  }
  if {($captures == 0 && $launches == 0) || $start_worst <= $tolerance} {
    return 0
  }
  return $best_stages
}
