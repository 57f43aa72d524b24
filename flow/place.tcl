# =============================================================================
# place.tcl -- repair, legalization and placed timing
# =============================================================================

source [file dirname [info script]]/setup.tcl

source $platform_dir/liberty_suppressions.tcl
foreach library $slow_libraries {
  read_liberty $library
}
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
read_flow_sdc

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# scan_en reaches about 10,600 SE pins through its port buffer. Left to
# repair_design, which has no fanout bound here, it became chains of BUFx24
# long-wire buffers with 80 to 115 SE pins each and 378.6 ps of slew at SS
# (run r07, limit 320). The net is built here as a tree by recursive
# bisection of the loads' positions instead: leaf buffers drive at most
# 24 pins, upper buffers at most 12 buffers, each placed at the centroid of
# what it drives, and the port buffer drives the top level. repair_design
# then sees only bounded nets and adds repeaters on the long upper ones.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Groups of at most $size items {iterm x y}, split across the longer side
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $sorted $half end] $size]]
}

proc fanout_tree {net prefix} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  set size   24
  set master BUFx4f_ASAP7_75t_L
  set level  0
  set created 0
  while {[llength $items] > 12} {
    incr level
    set next {}
    set index 0
    foreach group [bisect $items $size] {
      set name ${prefix}_${level}_[incr index]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out  [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr created
    }
    puts "place: [$net getName] level $level: [llength $next] buffers ($master) over [llength $items] loads"
    set items  $next
    set size   12
    set master BUFx8_ASAP7_75t_L
  }
  return $created
}
puts "place: [fanout_tree $scan_enable scan_enable_tree] scan enable tree buffers"
global_connect

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins place

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area
report_checks -path_delay max -group_path_count 1 -format end

# Worst slew at the SE pins, which sign-off limits to 320 ps at every corner
set worst_se 0.0
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_se} {
    set worst_se $slew
  }
}
puts [format "place: worst SE pin slew %.1f ps at SS on placement estimates" $worst_se]

write_db $::env(OUTPUT_DB)
