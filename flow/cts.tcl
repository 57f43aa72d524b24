# =============================================================================
# cts.tcl -- clock trees, tree balance and post-tree repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl
read_flow_sdc

# The platform's clock wire estimate (51 ohm/um) is an M3 figure, while the
# trunks run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Clock generation at the clk_core root
# -----------------------------------------------------------------------------

# The divider flops and the bypass inputs of the muxes are taken off clk_core
# while the trees are built, so the builder neither clusters them with the
# leaves nor adds the divided trees under the clk_core tree. They go back on
# the port net afterwards, ahead of the clk_core tree.
proc flop_behind {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set core_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]
set divided_clocks {clk_half clk_quarter}
set root_pins {}
set dividers {}
set divided_nets [dict create]
foreach clock $divided_clocks {
  set mux [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  dict set divided_nets $clock [[$mux findITerm Y] getNet]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $core_net} {
      lappend root_pins $iterm
      continue
    }
    set divider [flop_behind [$iterm getNet]]
    if {$divider ne "NULL"} {
      lappend dividers $divider
    }
  }
}
if {[llength $root_pins] != 2 || [llength $dividers] != 2} {
  error "cts: expected two bypass inputs and two divider outputs on the muxes"
}

# Every bit of a divider counts, not only the one that drives its mux.
foreach divider $dividers {
  regsub {(\\\[[0-9]+\\\])?\$.*$} [$divider getName] {} stem
  foreach inst [$block getInsts] {
    if {[string match ${stem}* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      puts "cts: [$inst getName] clocked at the clk_core root"
      lappend root_pins [$inst findITerm CLK]
    }
  }
}

# An INVx1 between divider and mux gave 250 ps of slew into the mux, so the
# inverters on that path are upsized.
foreach clock $divided_clocks {
  set mux [net_driver [dict get $divided_nets $clock]]
  foreach iterm [[$mux getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $core_net} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
}

# -----------------------------------------------------------------------------
# Clock generation beside the clk_core pin
# -----------------------------------------------------------------------------

# The divider flops, the inverters behind them and the bypass muxes are
# moved beside the clk_core pin and swapped to SLVT. Placed where the
# placer left them, 68 um from the pin, they put 293 ps between the pin and
# the divided roots at SS.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name {_ASAP7_75t_SL} name
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

set clock_cells {}
foreach iterm $root_pins {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "CLK" && $inst ni $clock_cells} {
    lappend clock_cells $inst
  }
}
set clock_dividers $clock_cells
foreach clock $divided_clocks {
  set mux [[net_driver [dict get $divided_nets $clock]] getInst]
  lappend clock_cells $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $core_net} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      lappend clock_cells [$driver getInst]
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
}

# The single-load gate ahead of each divider's D pin goes with it.
set divider_inputs {}
foreach divider $clock_dividers {
  set net [[$divider findITerm D] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
    lappend divider_inputs [$driver getInst]
  }
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set generation_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 4 * $dbu}]
set generation_y [expr {[[$block getCoreArea] yMax] - 6 * $dbu}]
set offset 0
foreach inst [concat $clock_cells $divider_inputs] {
  if {$inst in $clock_cells} {
    slvt_master $inst
  }
  $inst setLocation [expr {$generation_x + $offset}] $generation_y
  $inst setPlacementStatus PLACED
  incr offset [expr {$dbu / 2}]
  puts "cts: [$inst getName] ([[$inst getMaster] getName]) moved beside the clk_core pin"
}

# Scan and feedback loads of a divider hang on a buffer beside it, so the
# clock path from the divider sees only its inverter.
set split_count 0
foreach divider $clock_dividers {
  foreach output [$divider getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set side_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni $clock_cells} {
        lappend side_loads $iterm
      }
    }
    if {[llength $side_loads] == 0} {
      continue
    }
    set name clock_divider_load_[incr split_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set side_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $side_loads {
      $iterm disconnect
      $iterm connect $side_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $side_net
    $inst setLocation [expr {$generation_x + $offset}] $generation_y
    $inst setPlacementStatus PLACED
    incr offset [expr {$dbu / 2}]
    puts "cts: [llength $side_loads] loads of [$net getName] moved behind $name"
  }
}
detailed_placement

foreach iterm $root_pins {
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. They are hung on the register trees instead.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    dict set sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_clocks] SRAM clock pins held off the trees"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Level balancing keeps the gated branches (detector, correlator lanes) at
# the depth of the free register trees.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL

# A new clock buffer on an input net, placed at a point and legalized later
proc clock_buffer {name master input location} {
  set inst   [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

# Leaf nets of the ungated tree under a root net
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf  0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$leaf && [net_driver $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the nearest register leaf. It then arrives with that leaf's flops,
# and the long wire sits on a trunk net rather than on a leaf.
set leaf_nets [dict create]
set sram_count 0
dict for {iterm root} $sram_clocks {
  if {![dict exists $leaf_nets $root]} {
    dict set leaf_nets $root [tree_leaves $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [dict get $leaf_nets $root] {
    set box [[[net_driver $net] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]
  $iterm connect [clock_buffer clock_sram_[incr sram_count] BUFx4_ASAP7_75t_L $parent \
    [list [expr {int($pin_x)}] [expr {int($pin_y)}]]]
  puts [format "cts: %-48s beside %-32s %6.1f um" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# A strong buffer at the pin drives the clk_core tree, which leaves the
# port net to the dividers and the bypass inputs alone.
set tree_heads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend tree_heads $iterm
  }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set tree_net [clock_buffer clock_root BUFx16f_ASAP7_75t_SL $core_net \
  [list [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2000}]]]
foreach iterm $tree_heads {
  $iterm disconnect
  $iterm connect $tree_net
}

foreach iterm $root_pins {
  $iterm connect $core_net
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Loads of a root net other than the root-level pins
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && $iterm ni $::root_pins} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "cts: no tree under [$net getName]"
  }
  return $loads
}

# Mean slow-corner arrival at the registers and SRAMs below a tree pin,
# through buffers, inverters and clock gates
proc branch_arrival {head} {
  set total 0.0
  set count 0
  set queue [list $head]
  while {[llength $queue] > 0} {
    set iterm  [lindex $queue 0]
    set queue  [lrange $queue 1 end]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
              lappend queue $load
            }
          }
        }
      }
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list $total $count]
}

# Delay stages between a net and some of its loads
proc add_delay {net loads stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set box [[[lindex $loads 0] getInst] getBBox]
    set name clock_delay_[incr ::delay_count]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set delayed [odb::dbNet_create $::block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $delayed
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set loads [list [$inst findITerm A]]
  }
}
set delay_count 0

# Branches of one clock are first brought within 15 ps of its latest one.
# The divided leaves are then aimed 20 ps after the clk_core leaves (the
# target is 0 to 40) with delay at the root of the early side, after the
# divider taps on clk_core. The stage delay is relearned from every round.
set roots [dict create clk_core $tree_net {*}$divided_nets]
set stage_delay 25.0
set balance [open $::env(REPORT_DIR)/4_cts_balance.rpt w]
puts $balance [format "%-6s %-12s %-9s %-9s %-9s %s" round clock mean earliest latest action]
set last_means ""
for {set round 0} {$round < 8} {incr round} {
  set means [dict create]
  set actions {}
  dict for {clock net} $roots {
    set branches [dict create]
    set total 0.0
    set count 0
    foreach head [tree_loads $net] {
      lassign [branch_arrival $head] branch_total branch_count
      if {$branch_count > 0} {
        dict set branches $head [expr {$branch_total / $branch_count}]
        set total [expr {$total + $branch_total}]
        incr count $branch_count
      }
    }
    set values [lsort -real [dict values $branches]]
    dict set means $clock [expr {$total / $count}]
    set line [format "%-6d %-12s %-9.1f %-9.1f %-9.1f" $round $clock [dict get $means $clock] \
      [lindex $values 0] [lindex $values end]]
    dict for {head mean} $branches {
      set early [expr {[lindex $values end] - $mean}]
      if {$early > 15} {
        set stages [expr {max(1, int(round($early / $stage_delay)))}]
        lappend actions [list $net [list $head] $stages]
        append line " [[$head getInst] getName] +$stages"
      }
    }
    puts $balance $line
  }

  # Stage delay seen at whole roots in the last round
  if {$last_means ne ""} {
    dict for {clock stages} $last_stages {
      set seen [expr {([dict get $means $clock] - [dict get $last_means $clock]) / $stages}]
      if {$seen > 5} {
        set stage_delay $seen
      }
    }
  }
  set last_means ""
  set last_stages [dict create]

  if {[llength $actions] == 0} {
    set core_mean [dict get $means clk_core]
    set gaps [dict create]
    foreach clock $divided_clocks {
      dict set gaps $clock [expr {[dict get $means $clock] - $core_mean}]
    }
    set settled 1
    foreach gap [dict values $gaps] {
      if {$gap < 5 || $gap > 35} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    set latest_gap [lindex [lsort -real [dict values $gaps]] end]
    set core_stages [expr {int(round(max(0.0, $latest_gap - 20) / $stage_delay))}]
    if {$core_stages > 0} {
      lappend actions [list $tree_net [tree_loads $tree_net] $core_stages]
      dict set last_stages clk_core $core_stages
      puts $balance "       clk_core root +$core_stages ($stage_delay ps a stage)"
    }
    foreach clock $divided_clocks {
      set gap [expr {[dict get $gaps $clock] - $core_stages * $stage_delay}]
      set stages [expr {int(round(max(0.0, 20 - $gap) / $stage_delay))}]
      if {$stages > 0} {
        set net [dict get $divided_nets $clock]
        lappend actions [list $net [tree_loads $net] $stages]
        dict set last_stages $clock $stages
        puts $balance "       $clock root +$stages ($stage_delay ps a stage)"
      }
    }
    if {[dict size $last_stages] == 1} {
      set last_means $means
    } else {
      set last_stages [dict create]
    }
  }
  if {[llength $actions] == 0} {
    break
  }
  foreach action $actions {
    add_delay {*}$action
  }
  estimate_parasitics -placement
}
close $balance
puts [exec cat $::env(REPORT_DIR)/4_cts_balance.rpt]

# The reference pins of the port budgets follow the balanced trees.
read_flow_sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/4_cts_timing.rpt
report_clock_latency > $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_design_area
puts [exec cat $report]

write_db $::env(OUTPUT_DB)
