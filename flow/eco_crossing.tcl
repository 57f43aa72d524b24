# =============================================================================
# eco_crossing.tcl -- clock delay cells for crossing pairs near the target
# =============================================================================
#
# The crossing target asks that the clock arrivals of a register pair
# between two core-derived clocks differ by at most 50 ps at SS and at FF.
# This round reads the crossing report's tables of the routed database (func
# at SS and FF, sign-off's extraction) and takes every sync pair whose late
# or early difference exceeds ECO_CROSSING_TARGET at either corner. The
# register whose clock is the early one of such a pair (the capture
# register when the difference is negative, the launch register when it is
# positive) may get delay cells between its clock pin and its leaf net,
# placed beside it. A register is chosen with the fewest cells (at most
# ECO_CROSSING_MAX_CELLS) that bring every sync pair it belongs to, as
# launch and as capture, within ECO_CROSSING_TARGET at both corners, with
# the cell's delay taken as ECO_CROSSING_DELAY_SS and ECO_CROSSING_DELAY_FF
# (ps). Those are predictions: mk/eco.mk times the result again on a new
# extraction, for hold and setup and for the crossing report, and fails on
# a miss. A pair with no such register is listed as not fixed.
#
# Without a pair over the target the round writes its input unchanged.

source [file dirname [info script]]/setup.tcl

foreach name {ECO_CROSSING_TABLES ECO_CROSSING_TARGET ECO_CROSSING_CELL ECO_CROSSING_DELAY_SS
              ECO_CROSSING_DELAY_FF ECO_CROSSING_MAX_CELLS ECO_CROSSING_PLAN ECO_ROUTE_ITERATIONS
              ECO_ROUTE_FREE_GB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_crossing: $name is not set"
  }
}

set target    $::env(ECO_CROSSING_TARGET)
set cell      $::env(ECO_CROSSING_CELL)
set delays    [dict create SS $::env(ECO_CROSSING_DELAY_SS) FF $::env(ECO_CROSSING_DELAY_FF)]
set max_cells $::env(ECO_CROSSING_MAX_CELLS)

# -----------------------------------------------------------------------------
# Tables: kind launch_clock capture_clock launch capture endpoints setup
# hold late early, one file per corner, each ending in '# end VERDICT'
# -----------------------------------------------------------------------------

set pairs [dict create]
set corners {}
foreach path $::env(ECO_CROSSING_TABLES) {
  if {![file readable $path]} {
    error "eco_crossing: no crossing table $path"
  }
  set file [open $path]
  set corner ""
  set mode ""
  set ended 0
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^# corner (\S+)$} $line -> corner]} {
      continue
    }
    if {[regexp {^# mode (\S+)$} $line -> mode]} {
      continue
    }
    if {[regexp {^# end } $line]} {
      set ended 1
      continue
    }
    if {[string match #* $line] || [string match kind\t* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      error "eco_crossing: $path:$number: cannot read '$line'"
    }
    lassign $fields kind - - launch capture - - - late early
    if {$kind ne "sync"} {
      continue
    }
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "eco_crossing: $path:$number: cannot read '$line'"
    }
    if {$corner ni {SS FF} || $mode ne "func"} {
      error "eco_crossing: $path:$number: data before a func mode and SS or FF corner line"
    }
    dict set pairs [list $launch $capture] $corner [list $late $early]
  }
  close $file
  if {!$ended} {
    error "eco_crossing: $path has no end line (session cut short)"
  }
  lappend corners $corner
}
if {[lsort $corners] ne {FF SS}} {
  error "eco_crossing: tables of corners '$corners', not SS and FF"
}
dict for {key values} $pairs {
  if {[dict size $values] != 2} {
    error "eco_crossing: pair $key is in one corner's table only"
  }
}

# Largest difference of a pair after moving its launch clock by -shift and
# its capture clock by +shift (shift per corner)
proc worst_after {values launch_shift capture_shift} {
  set worst 0.0
  foreach corner {SS FF} {
    set move [expr {[dict get $capture_shift $corner] - [dict get $launch_shift $corner]}]
    foreach value [dict get $values $corner] {
      set worst [expr {max($worst, abs($value + $move))}]
    }
  }
  return $worst
}

set zero [dict create SS 0.0 FF 0.0]
set over {}
set candidates {}
dict for {key values} $pairs {
  if {[worst_after $values $zero $zero] <= $target} {
    continue
  }
  lappend over $key
  lassign $key launch capture
  # The sign of the larger difference tells which clock is early
  set largest 0.0
  foreach corner {SS FF} {
    foreach value [dict get $values $corner] {
      if {abs($value) > abs($largest)} {
        set largest $value
      }
    }
  }
  lappend candidates [expr {$largest < 0 ? $capture : $launch}]
}
set candidates [lsort -unique $candidates]

# Cells for each candidate: the fewest that hold every pair of the register
set plan [dict create]
foreach register $candidates {
  for {set cells 1} {$cells <= $max_cells} {incr cells} {
    set shift [dict create SS [expr {$cells * [dict get $delays SS]}] FF [expr {$cells * [dict get $delays FF]}]]
    set worst 0.0
    set count 0
    dict for {key values} $pairs {
      lassign $key launch capture
      if {$launch eq $register} {
        set worst [expr {max($worst, [worst_after $values $shift $zero])}]
        incr count
      } elseif {$capture eq $register} {
        set worst [expr {max($worst, [worst_after $values $zero $shift])}]
        incr count
      }
    }
    if {$worst <= $target} {
      dict set plan $register [list $cells $worst $count]
      break
    }
  }
}

set unfixed {}
foreach key $over {
  lassign $key launch capture
  if {![dict exists $plan $launch] && ![dict exists $plan $capture]} {
    lappend unfixed $key
  }
}

set plan_file [open $::env(ECO_CROSSING_PLAN) w]
puts $plan_file "# written by flow/eco_crossing.tcl from $::env(ECO_CROSSING_TABLES)"
puts $plan_file [format "# %d sync pairs, %d over %.1f ps; cell %s taken as %.1f ps at SS and %.1f ps at FF" \
  [dict size $pairs] [llength $over] $target $cell [dict get $delays SS] [dict get $delays FF]]
foreach key $over {
  lassign $key launch capture
  set values [dict get $pairs $key]
  puts $plan_file [format "over\t%s\t%s\tSS %s\tFF %s" $launch $capture \
    [join [dict get $values SS] /] [join [dict get $values FF] /]]
}
dict for {register item} $plan {
  lassign $item cells worst count
  puts $plan_file [format "delay\t%s\t%d cells\t%d pairs\tlargest difference after %.1f ps (predicted)" \
    $register $cells $count $worst]
}
foreach key $unfixed {
  puts $plan_file "not fixed\t[join $key \t]"
}
close $plan_file
puts [exec cat $::env(ECO_CROSSING_PLAN)]

if {[dict size $plan] == 0} {
  puts "eco_crossing: nothing to place, the database is written unchanged"
  write_db $::env(OUTPUT_DB)
  exit 0
}

# -----------------------------------------------------------------------------
# Delay cells on the clock pins
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
remove_fillers

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "eco_crossing: no cell $cell"
}
set added {}
set touched {}
set index 0
dict for {register item} $plan {
  lassign $item cells
  # The report gives timing names; the database keeps bus brackets escaped
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  }
  if {$inst eq "NULL"} {
    error "eco_crossing: no register $register in the database"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "eco_crossing: $register has no connected CLK pin"
  }
  set net [$clock_pin getNet]
  lappend touched $net
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $cells} {incr stage} {
    set name eco_clock_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set new_cell($name) 1
    lappend touched $output
    set net $output
    puts "eco_crossing: $name ($cell) ahead of $register/CLK"
  }
}

# Only the new cells move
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
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fill_masters
check_placement -verbose
global_connect
check_supply_pins eco_crossing

# -----------------------------------------------------------------------------
# Routing (the steps of flow/eco.tcl: neighbours' nets and nets split on a
# global routing grid line are rerouted with the touched nets)
# -----------------------------------------------------------------------------

set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {$dbu / 2}]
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
        }
      }
    }
  }
}
source [file dirname [info script]]/eco_seams.tcl
foreach net [eco_grid_seams $block] {
  lappend touched $net
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_crossing: [llength $added] cells, [llength $touched] nets to route"
global_route -end_incremental
foreach net $touched {
  if {[llength [$net getGuides]] == 0} {
    error "eco_crossing: [$net getName] has no route guide after global routing"
  }
}

proc available_gb {} {
  set meminfo [open /proc/meminfo]
  set text [read $meminfo]
  close $meminfo
  if {![regexp {MemAvailable:\s+(\d+) kB} $text -> kilobytes]} {
    error "eco_crossing: cannot read MemAvailable from /proc/meminfo"
  }
  return [expr {$kilobytes / 1048576.0}]
}
while {[available_gb] < $::env(ECO_ROUTE_FREE_GB)} {
  puts [format "eco_crossing: %.1f GB available, waiting for %s GB before detailed routing" \
    [available_gb] $::env(ECO_ROUTE_FREE_GB)]
  after 60000
}

set drc_report $::env(REPORT_DIR)/7_crossing_drc.rpt
detailed_route -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report
set markers [drt::detailed_route_num_drvs]
set drc_file [open $drc_report]
set listed [regexp -all -line {^violation type: } [read $drc_file]]
close $drc_file
if {$listed != $markers} {
  error "eco_crossing: the router counts $markers markers and lists $listed in $drc_report"
}
puts "eco_crossing: $markers router markers"
write_db $::env(OUTPUT_DB)
