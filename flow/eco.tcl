# =============================================================================
# eco.tcl -- hold delay cells on the routed database
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl
source [file dirname [info script]]/eco_tables.tcl

set round        $::env(ECO_ROUND)
set hold_target  $::env(ECO_HOLD_TARGET)
set setup_margin $::env(ECO_SETUP_MARGIN)
set delay_cell   $::env(ECO_DELAY_CELL)
set max_stages   $::env(ECO_MAX_STAGES)
set report_file  $::env(ECO_REPORT)
set slew_buffer  $::env(ECO_SLEW_BUFFER)

# -----------------------------------------------------------------------------
# Endpoint tables
# -----------------------------------------------------------------------------

read_eco_tables $::env(ECO_TABLES) $hold_target

# Stage delay at each corner (ps, early, from one delay cell's input to the
# next one's). Starting values are BUFx2_ASAP7_75t_R beside its load, and
# every later round relearns them from the cells already placed.
set stage_delay [dict create SS $::env(ECO_STAGE_SS) FF $::env(ECO_STAGE_FF)]
foreach corner {SS FF} {
  if {[info exists eco_stages($corner)] && [llength $eco_stages($corner)] >= 4} {
    set values [lsort -real $eco_stages($corner)]
    dict set stage_delay $corner [lindex $values [expr {[llength $values] / 4}]]
  }
}

# Setup sees a stage late, with the other transition and the late derate,
# so it is charged 1.3 times the early delay.
set late_factor 1.3

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set pins {}
foreach key [array names eco_miss] {
  set pin [join [lrange [split $key ,] 2 end] ,]
  if {$pin ni $pins} {
    lappend pins $pin
  }
}
set pins [lsort $pins]

set plan {}
set held_back {}
set unfixed {}
foreach pin $pins {
  set stages 0
  set room $max_stages
  foreach corner {SS FF} {
    set delay [dict get $stage_delay $corner]
    set need [expr {$hold_target - $eco_hold($corner,$pin)}]
    if {$need > 0} {
      set stages [expr {max($stages, int(ceil($need / $delay)))}]
    }
    set spare [expr {$eco_setup($corner,$pin) - $setup_margin}]
    set room [expr {min($room, int(floor($spare / ($delay * $late_factor))))}]
  }
  if {$stages > $room} {
    lappend held_back [list $pin $stages $room]
    set stages [expr {max($room, 0)}]
  }
  if {[$block findBTerm $pin] ne "NULL" || $stages == 0} {
    lappend unfixed $pin
    continue
  }
  lappend plan [list $pin $stages]
}

puts [format "eco: round %d, %d endpoints below %.1f ps, %d planned, stage delay %.1f ps SS, %.1f ps FF" \
  $round [llength $pins] $hold_target [llength $plan] [dict get $stage_delay SS] [dict get $stage_delay FF]]
foreach item $held_back {
  lassign $item pin stages room
  puts "eco: $pin needs $stages stages, setup leaves room for $room"
}
foreach pin $unfixed {
  puts "eco: $pin is left as it is (port, or no setup room)"
}

# -----------------------------------------------------------------------------
# Routing setup
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# Decap and filler leave no free site, so they come out here and go back in
# before detailed routing.
remove_fillers

# Each chain goes in front of its endpoint pin and is legalized beside it.
# insert_buffer appends a number to the names it is given.
set edits [open $::env(REPORT_DIR)/7_eco_round$round.tcl w]
puts $edits "# written by flow/eco.tcl, round $round"
set touched {}
set added {}
set unfixed_slew {}
foreach item $plan {
  lassign $item pin stages
  set sta_pin [get_pins $pin]
  if {[llength $sta_pin] != 1} {
    error "eco: $pin matches [llength $sta_pin] pins"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $pin has no net"
  }
  lappend touched $net
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set command [list insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_delay_r${round}_ -net_name eco_net_r${round}_ -location $location]
    puts $edits $command
    puts "eco: $command"
    set inst [sta::sta_to_db_inst [eval $command]]
    lappend added $inst
    set new_cell([$inst getName]) 1
    lappend touched [[$inst findITerm Y] getNet]
  }
}
puts "eco: [llength $added] delay cells on [llength $plan] endpoints"

# Each net with a pin over the slew target gets a strong buffer beside its
# driver, which takes over all of the net's loads, so the driver sees only
# a short wire. Clock nets and nets with a port are left as they are.
set slew_nets {}
foreach key [array names eco_slew] {
  set pin [join [lrange [split $key ,] 2 end] ,]
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    lappend unfixed_slew $pin
    continue
  }
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    lappend unfixed_slew $pin
    continue
  }
  if {$net ni $slew_nets} {
    lappend slew_nets $net
    set sta_net_name($net) [get_full_name [get_nets -of_objects $sta_pin]]
  }
}
set slew_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slew_nets]
set slew_added 0
foreach net $slew_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: [$net getName] has no driving cell"
  }
  lassign [$driver getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set command [list insert_buffer -buffer_cell $slew_buffer -net $sta_net_name($net) \
    -buffer_name eco_slew_r${round}_ -net_name eco_slew_net_r${round}_ -location $location]
  puts $edits $command
  puts "eco: $command"
  set inst [sta::sta_to_db_inst [eval $command]]
  lappend added $inst
  set new_cell([$inst getName]) 1
  lappend touched $net [[$inst findITerm Y] getNet]
  incr slew_added
}
close $edits
puts "eco: $slew_added slew buffers on [llength $slew_nets] nets"

# Only the new cells move. Every other cell is locked for the legalizer and
# set back to its own status afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {![info exists new_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fill_masters
check_placement -verbose
global_connect
check_supply_pins eco

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Nets of the cells beside a new cell are rerouted with the ECO nets. The
# router keeps every old wire, and the old pin access next to a new cell
# left 94 M1 and M2 spacing markers in the first ECO round on r07.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {$dbu / 2}]
set neighbours 0
foreach inst $added {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach item [dict get $rows $y] {
      lassign $item left right other
      if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
          incr neighbours
        }
      }
    }
  }
}

# The router can stop with DRT-1231 (a pin without access point) on a pin
# whose net the round did not touch: in run r09 it stopped after 39 minutes
# on u_correlator.high_beat[380]/SI, a flop far from every new delay cell.
# A failed detailed_route leaves the database without usable wires (a
# second call in the same session routed the whole die again and stopped
# at 512 markers after its six iterations), so mk/eco.mk runs the round
# again in a new session with such pins listed in ECO_CLEAR_PINS, and the
# wires of every net on their cells are rerouted with the ECO nets.
if {[info exists ::env(ECO_CLEAR_PINS)] && [file exists $::env(ECO_CLEAR_PINS)]} {
  set clear_file [open $::env(ECO_CLEAR_PINS)]
  foreach pin_name [split [string trim [read $clear_file]] \n] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: $pin_name in $::env(ECO_CLEAR_PINS) names no cell of the design"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
    puts "eco: nets of [$inst getName] rerouted for $pin_name"
  }
  close $clear_file
}

# Nets whose wire is split on a line of the global routing grid are
# rerouted whole as well (flow/eco_seams.tcl gives the cause): a repair tile
# that begins on such a line took in a pin without access point in runs
# r16, r18 and r19 and stopped the router.
source [file dirname [info script]]/eco_seams.tcl
set seam_nets [eco_grid_seams $block]
set seam_file [open $::env(REPORT_DIR)/7_eco_round${round}_seams.txt w]
puts $seam_file "# written by flow/eco.tcl: nets split on a global routing grid line, rerouted in round $round"
foreach net $seam_nets {
  puts $seam_file [$net getName]
  lappend touched $net
}
close $seam_file
puts "eco: [llength $seam_nets] nets split on a grid line rerouted whole"

# The old wires of a touched net still end at the moved-away pin.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route, $neighbours pins beside the new cells"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_eco_round${round}_congestion.rpt

foreach net $touched {
  if {[llength [$net getGuides]] == 0} {
    error "eco: [$net getName] has no route guide after global routing"
  }
}

# Detailed routing sweeps the whole die even for a few nets, and took over
# 30 GB on this block at 4 and at 10 threads, so it waits for free memory.
proc available_gb {} {
  set meminfo [open /proc/meminfo]
  set text [read $meminfo]
  close $meminfo
  if {![regexp {MemAvailable:\s+(\d+) kB} $text -> kilobytes]} {
    error "eco: cannot read MemAvailable from /proc/meminfo"
  }
  return [expr {$kilobytes / 1048576.0}]
}
while {[available_gb] < $::env(ECO_ROUTE_FREE_GB)} {
  puts [format "eco: %.1f GB available, waiting for %s GB before detailed routing" \
    [available_gb] $::env(ECO_ROUTE_FREE_GB)]
  after 60000
}

set drc_report $::env(REPORT_DIR)/7_eco_round${round}_drc.rpt
detailed_route -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report

set markers [drt::detailed_route_num_drvs]
set drc_file [open $drc_report]
set listed [regexp -all -line {^violation type: } [read $drc_file]]
close $drc_file
if {$listed != $markers} {
  error "eco: the router counts $markers markers and lists $listed in $drc_report"
}
puts "eco: $markers router markers after round $round"

write_db $::env(OUTPUT_DB)

# -----------------------------------------------------------------------------
# Round report
# -----------------------------------------------------------------------------

set report [open $report_file a]
puts $report ""
puts $report "Round $round fix ($::env(INPUT_DB) to $::env(OUTPUT_DB))"
puts $report [format "  %-6s %-6s %10s %10s" mode corner "below" "fixed"]
foreach session [dict keys $eco_sessions] {
  lassign $session mode corner
  set below 0
  set fixed 0
  foreach key [array names eco_miss $mode,$corner,*] {
    incr below
    set pin [join [lrange [split $key ,] 2 end] ,]
    if {[lsearch -exact -index 0 $plan $pin] >= 0} {
      incr fixed
    }
  }
  puts $report [format "  %-6s %-6s %10d %10d" $mode $corner $below $fixed]
}
puts $report [format "  %d endpoints below %.1f ps, %d given %d cells of %s" \
  [llength $pins] $hold_target [llength $plan] [expr {[llength $added] - $slew_added}] $delay_cell]
puts $report [format "  stage delay %.1f ps at SS, %.1f ps at FF" \
  [dict get $stage_delay SS] [dict get $stage_delay FF]]
foreach item $held_back {
  lassign $item pin stages room
  puts $report "  held back by setup: $pin, $stages stages needed, $room placed"
}
foreach pin $unfixed {
  puts $report "  not fixed: $pin"
}
set slew_pins {}
foreach key [array names eco_slew] {
  lappend slew_pins [join [lrange [split $key ,] 2 end] ,]
}
puts $report [format "  %d pins over the slew target on %d nets, %d given a %s" \
  [llength [lsort -unique $slew_pins]] [llength $slew_nets] $slew_added $slew_buffer]
foreach pin [lsort -unique $unfixed_slew] {
  puts $report "  slew not fixed (clock, port or unknown pin): $pin"
}
puts $report "  $markers router markers, listed in $drc_report"
close $report
