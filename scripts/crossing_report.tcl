# =============================================================================
# crossing_report.tcl -- paths and clock arrivals between core-derived clocks
# =============================================================================

set report_tag CROSSING
source [file dirname [info script]]/report_session.tcl

set clocks    {clk_core clk_half clk_quarter}
set limit_ps  50.0
set max_paths 1000000

foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    session_error "$::env(SDC) defines no clock $clock"
  }
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

# Flip-flops and SRAMs (clock pin clk) both count as registers here.
proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# all_registers -clock also returns the registers of clocks generated from
# that clock, so each clock pin is classed by the clocks that reach it.
set pin_clock [dict create]
set inst_pin  [dict create]
foreach pin [all_registers -clock_pins] {
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set derived [lmap clock $pin_clocks {expr {$clock in $clocks ? $clock : [continue]}}]
  if {[llength $derived] == 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[llength $derived] > 1} {
    session_error "$name is clocked by [join $derived { and }]"
  }
  dict set pin_clock $name [lindex $derived 0]
  dict set inst_pin [instance_of $name] $name
}

set arrivals [dict create]
proc clock_arrival {pin_name} {
  if {!$::tree_built} {
    return {0.0 0.0}
  }
  if {![dict exists $::arrivals $pin_name]} {
    set pin [get_pins $pin_name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        session_error "no clock arrival at $pin_name"
      }
    }
    dict set ::arrivals $pin_name [list $late $early]
  }
  return [dict get $::arrivals $pin_name]
}

# Late arrivals are compared for setup and early ones for hold. The split
# between late and early on branches that the two clock paths do not have
# in common is on-chip variation, which the slack carries and the timing
# budget counts apart from the arrival target.
proc arrival_difference {launch capture} {
  lassign [clock_arrival $launch]  launch_late  launch_early
  lassign [clock_arrival $capture] capture_late capture_early
  return [list [expr {$capture_late - $launch_late}] [expr {$capture_early - $launch_early}]]
}

# -----------------------------------------------------------------------------
# Timed crossing endpoints
# -----------------------------------------------------------------------------

# One worst path for every endpoint and check. Paths that start at a port
# (reset pins with an input delay on clk_core) are counted but are not
# register pairs. Each path end is read before any arrival is asked for,
# because a later query can free it (a crash, seen on this tool version).
set endpoints  [dict create]
set gate_paths [dict create]
set port_paths 0
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    foreach check {setup hold} delay {max min} {
      set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -group_path_count $max_paths -endpoint_path_count 1]
      if {[llength $path_ends] >= $max_paths} {
        session_error "$from to $to $check: path count reached $max_paths"
      }
      foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set start_inst [instance_of [get_full_name $start]]
        if {![dict exists $inst_pin $start_inst]} {
          incr port_paths
          continue
        }
        set end     [get_full_name [get_property $path_end endpoint]]
        set key     [list $from $to $end]
        set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
        set slack   [get_property $path_end slack]
        if {![dict exists $pin_clock $capture]} {
          dict set gate_paths $key $check $slack
          dict set gate_paths $key capture $capture
          continue
        }
        dict set endpoints $key $check $slack
        dict set endpoints $key ${check}_launch [dict get $inst_pin $start_inst]
        dict set endpoints $key capture $capture
      }
    }
  }
}
if {[dict size $endpoints] == 0} {
  session_error "no register path between core-derived clocks"
}

# -----------------------------------------------------------------------------
# Register pairs
# -----------------------------------------------------------------------------

# The launch registers of each endpoint are found in its fan-in, through
# arcs that the mode leaves enabled, so every pair is listed and not only
# the one on the worst path.
set pairs [dict create]
dict for {key entry} $endpoints {
  lassign $key from to end
  set capture [dict get $entry capture]
  set launches {}
  foreach start [get_fanin -to [get_pins $end] -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $start]
    if {[dict exists $pin_clock $name] && [dict get $pin_clock $name] eq $from} {
      lappend launches $name
      dict set pairs [list $name $capture] [arrival_difference $name $capture]
    }
  }
  foreach check {setup hold} {
    if {[dict exists $entry ${check}_launch] && [dict get $entry ${check}_launch] ni $launches} {
      session_error "$end: launch register of its worst $check path not in its fan-in"
    }
  }
  dict set endpoints $key launches $launches
}

# -----------------------------------------------------------------------------
# Completeness
# -----------------------------------------------------------------------------

# Every register input captured by a core-derived clock is traced back on
# its own. A launch register of another core-derived clock in its fan-in
# must come with a timed path, or the crossing is untimed.
set timed [dict create]
foreach key [dict keys $endpoints] {
  dict set timed $key 1
}
set scanned 0
set untimed {}
foreach pin [all_registers -data_pins] {
  set end  [get_full_name $pin]
  set inst [instance_of $end]
  if {![dict exists $inst_pin $inst]} {
    continue
  }
  set to [dict get $pin_clock [dict get $inst_pin $inst]]
  incr scanned
  set seen {}
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $start]
    if {![dict exists $pin_clock $name]} {
      continue
    }
    set from [dict get $pin_clock $name]
    if {$from ne $to && $from ni $seen} {
      lappend seen $from
      if {![dict exists $timed [list $from $to $end]]} {
        lappend untimed "$end from $from ($name)"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

proc worst_magnitude {values} {
  set worst 0.0
  foreach value $values {
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  return $worst
}

proc slack_text {entry check} {
  if {![dict exists $entry $check]} {
    return "-"
  }
  return [format %.1f [dict get $entry $check]]
}

say "Crossing paths among clk_core, clk_half and clk_quarter"
say ""
say "Arrival difference: capture clock pin minus launch clock pin, late"
say "arrivals (setup) and early arrivals (hold), with the SDC's derates, for"
say "every launch and capture register pair. Target [format %.0f $limit_ps] ps."
say ""
say "Worst slack and worst arrival difference by direction (ps):"
say ""
say [format "%-26s %9s %6s %9s %9s %9s %9s %6s" direction endpoints pairs setup hold late early over]

set total_ends   0
set total_pairs  0
set total_over   0
set worst_all    0.0
set negative     0
set one_sided    0
set pair_direction [dict create]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    set ends 0
    set slacks [dict create setup {} hold {}]
    set direction_pairs [dict create]
    dict for {key entry} $endpoints {
      if {[lrange $key 0 1] ne [list $from $to]} {
        continue
      }
      incr ends
      foreach check {setup hold} {
        if {![dict exists $entry $check]} {
          incr one_sided
          continue
        }
        dict lappend slacks $check [dict get $entry $check]
        if {[dict get $entry $check] < 0} {
          incr negative
        }
      }
      foreach launch [dict get $entry launches] {
        dict set direction_pairs [list $launch [dict get $entry capture]] 1
      }
    }
    set lates {}
    set earlies {}
    set over 0
    foreach pair [dict keys $direction_pairs] {
      lassign [dict get $pairs $pair] late early
      lappend lates $late
      lappend earlies $early
      if {max(abs($late), abs($early)) > $limit_ps} {
        incr over
      }
      dict set pair_direction $pair "$from -> $to"
    }
    set worst_late  [worst_magnitude $lates]
    set worst_early [worst_magnitude $earlies]
    set worst_all   [expr {max($worst_all, abs($worst_late), abs($worst_early))}]
    set worst [dict create]
    foreach check {setup hold} {
      if {[llength [dict get $slacks $check]] > 0} {
        dict set worst $check [tcl::mathfunc::min {*}[dict get $slacks $check]]
      }
    }
    say [format "%-26s %9d %6d %9s %9s %+9.1f %+9.1f %6d" "$from -> $to" $ends \
      [dict size $direction_pairs] [slack_text $worst setup] [slack_text $worst hold] \
      $worst_late $worst_early $over]
    incr total_ends  $ends
    incr total_pairs [dict size $direction_pairs]
    incr total_over  $over
  }
}
say ""
foreach {label value} [list \
    "Timed crossing endpoints"        $total_ends \
    "Register pairs"                  $total_pairs \
    "Worst arrival difference"        "[format %.1f $worst_all] ps" \
    "Pairs over the target"           $total_over \
    "Register inputs traced"          $scanned \
    "Crossings without a timed path"  [llength $untimed] \
    "Endpoints missing setup or hold" $one_sided \
    "Checks with negative slack"      "$negative (judged by sign-off's slack check, not here)" \
    "Paths from ports"                "$port_paths (reset pins, not register pairs)"] {
  say [format "%-34s %s" $label $value]
}

# The gate's clock pin lies inside the tree, ahead of the leaves it feeds,
# so its arrival is not compared with the launch registers.
if {[dict size $gate_paths] > 0} {
  say ""
  say "Clock-gate enables (slack only, no arrival target):"
  dict for {key entry} $gate_paths {
    lassign $key from to end
    say [format "  %-26s %-56s setup %9s hold %9s" "$from -> $to" $end \
      [slack_text $entry setup] [slack_text $entry hold]]
  }
}

set failed 0
if {[llength $untimed] > 0} {
  say ""
  say "Crossings without a timed path:"
  foreach entry $untimed {
    say "  $entry"
  }
  set failed 1
}
if {$total_over > 0} {
  set failed 1
}
if {$one_sided > 0} {
  set failed 1
}
if {!$tree_built} {
  say ""
  say "Clocks are ideal, so every arrival difference is zero and none is judged."
  set failed 1
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

say ""
say "Endpoints: worst setup and hold slack, launch register of the worst"
say "setup path, and the largest arrival differences over all launch registers."
say ""
say [format "%-26s %-64s %9s %9s %5s %9s %9s  %s" direction endpoint setup hold regs late early launch]
foreach key [lsort -index 2 [dict keys $endpoints]] {
  set entry [dict get $endpoints $key]
  lassign $key from to end
  set lates {}
  set earlies {}
  foreach launch [dict get $entry launches] {
    lassign [dict get $pairs [list $launch [dict get $entry capture]]] late early
    lappend lates $late
    lappend earlies $early
  }
  set launch [expr {[dict exists $entry setup_launch] ? [dict get $entry setup_launch] : [dict get $entry hold_launch]}]
  say [format "%-26s %-64s %9s %9s %5d %+9.1f %+9.1f  %s" "$from -> $to" $end [slack_text $entry setup] [slack_text $entry hold] \
    [llength [dict get $entry launches]] [worst_magnitude $lates] [worst_magnitude $earlies] $launch]
}

# -----------------------------------------------------------------------------
# Pairs
# -----------------------------------------------------------------------------

say ""
say "Register pairs: launch and capture clock pins, arrivals and differences (ps)."
say ""
say [format "%-26s %-64s %-64s %13s %13s %13s %13s %10s %10s" direction launch capture \
  "launch late" "launch early" "capture late" "capture early" "late diff" "early diff"]
foreach pair [lsort -index 0 [dict keys $pairs]] {
  lassign $pair launch capture
  lassign [clock_arrival $launch]  launch_late  launch_early
  lassign [clock_arrival $capture] capture_late capture_early
  lassign [dict get $pairs $pair] late early
  set flag [expr {max(abs($late), abs($early)) > $limit_ps ? "  over" : ""}]
  say [format "%-26s %-64s %-64s %13.1f %13.1f %13.1f %13.1f %+10.1f %+10.1f%s" \
    [dict get $pair_direction $pair] $launch $capture \
    $launch_late $launch_early $capture_late $capture_early $late $early $flag]
}

say ""
if {$failed} {
  say "CROSSING FAIL"
} else {
  say "CROSSING PASS"
}
close $report
exit $failed
