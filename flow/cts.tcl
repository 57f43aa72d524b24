# =============================================================================
# cts.tcl -- clock trees, tree balance and post-tree repair
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../scripts/corners.tcl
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

# Tree designs under trial, off unless set to a true value in the
# environment (make exports an unset switch as an empty string)
proc trial_switch {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return 0
  }
  if {![string is boolean -strict $::env($name)]} {
    error "cts: $name is '$::env($name)', not a boolean"
  }
  return [string is true -strict $::env($name)]
}

# -----------------------------------------------------------------------------
# Clock generation
# -----------------------------------------------------------------------------

# The clock generation is found from the generated clocks' sources: each
# bypass mux, the divider flop behind its B1 pin and the two-buffer bypass
# leg behind its A1 pin. The divider flops are all flops of the divider
# registers, not only those that drive a mux.
set divider_pattern {^u_clock_control\.u_divider\.(half|quarter)_divider}
set core_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]
set divided_clocks {clk_half clk_quarter}
set divided_nets [dict create]
set muxes {}
set clock_cells {}
foreach clock $divided_clocks {
  set mux [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  dict set divided_nets $clock [[$mux findITerm Y] getNet]
  lappend muxes $mux
  lappend clock_cells $mux
}

set dividers {}
foreach inst [$block getInsts] {
  if {[regexp $divider_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 3} {
  error "cts: expected three divider flops, found [llength $dividers]"
}

# Synthesis may leave buffers or inverter pairs between a divider's QN and
# its mux. They are bypassed, so QN drives B1 straight, and an odd count,
# which would invert the clock, stops the stage.
foreach mux $muxes {
  set input  [$mux findITerm B1]
  set net    [$input getNet]
  set stages {}
  set driver [net_driver $net]
  while {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "cts: [$inst getName] lies between a divider and [$mux getName]"
    }
    lappend stages $inst
    set net    [[$inst findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "NULL" || [$driver getInst] ni $dividers} {
    error "cts: no divider flop behind [$mux getName]/B1"
  }
  set inverters [llength [lsearch -all -glob [lmap inst $stages {[$inst getMaster] getName}] INV*]]
  if {$inverters % 2 != 0} {
    error "cts: $inverters inverters between [[$driver getInst] getName] and [$mux getName]"
  }
  if {[llength $stages] > 0} {
    $input disconnect
    $input connect $net
    puts "cts: [llength $stages] cells bypassed between [[$driver getInst] getName] and [$mux getName]"
  }
}

# SLVT DFFHQNx1 gives the shortest clock-to-QN into the light load that is
# left on QN (45 ps at SS, against 58 ps for DFFHQNx3). The bypass legs are
# sized against it.
set divider_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
foreach divider $dividers {
  $divider swapMaster $divider_master
  lappend clock_cells $divider
}

# The mux is common to both legs, so its SLVT twin shortens func and shift
# alike.
foreach mux $muxes {
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# The bypass leg and the select buffer and inverter of each mux, all inside
# the mux's wrapper
foreach mux $muxes {
  set wrapper [string range [$mux getName] 0 [string last . [$mux getName]]]
  foreach pin {A1 A2 B2} {
    set driver [net_driver [[$mux findITerm $pin] getNet]]
    while {$driver ne "NULL" && [string first $wrapper [[$driver getInst] getName]] == 0 &&
           [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend clock_cells [$driver getInst]
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
}

# Pins clocked at the clk_core root: the divider flops and the first stage
# of each bypass leg
set root_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] in $clock_cells} {
    lappend root_pins $iterm
  }
}
if {[llength $root_pins] != 5} {
  error "cts: expected five clock generation pins on clk_core, found [llength $root_pins]"
}

# Each divider's QN drives its mux alone or nothing clocked. Its feedback
# and other loads hang on a buffer beside it, so the clock path sees one
# light load.
set split_count 0
set split_buffers {}
foreach divider $dividers {
  set net [[$divider findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set side_loads {}
  set drives_mux 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$iterm getInst] in $muxes} {
      set drives_mux 1
    } else {
      lappend side_loads $iterm
    }
  }
  if {!$drives_mux || [llength $side_loads] == 0} {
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
  lappend split_buffers $inst
  puts "cts: [llength $side_loads] loads of [$net getName] moved behind $name"
}

# The single-load gate ahead of each divider's D pin goes with it.
set divider_inputs {}
foreach divider $dividers {
  set net [[$divider findITerm D] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
    lappend divider_inputs [$driver getInst]
  }
}

# -----------------------------------------------------------------------------
# Generation buffer
# -----------------------------------------------------------------------------

# A clock buffer of its own at the pin drives the divider flops and the
# bypass legs, and the clk_core tree gets another (clock_root, below), so
# the port net carries two buffer inputs and nothing else.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_y [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]
set generation [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_generation]
set generation_net [odb::dbNet_create $block clock_generation_net]
$generation_net setSigType CLOCK
foreach iterm $root_pins {
  $iterm disconnect
  $iterm connect $generation_net
}
[$generation findITerm Y] connect $generation_net
[$generation findITerm A] connect $core_net
set generation_input [$generation findITerm A]

# Everything in a short row under the pin: generation buffer, dividers,
# their input gates and load buffers, bypass legs, muxes. The root buffers
# join them after the trees are built. Each mux, its divider and that
# divider's load buffer stand side by side: in run r19 the divider's QN net
# spanned 9 um (1.7 fF of wire against 1.0 fF of pins), and the divider
# took 57.2 ps at SS where its Liberty figure at 0.72 fF is 43.5 ps.
set row [list $generation]
foreach mux [expr {[trial_switch CLOCK_GENERATION_ROW] ? $muxes : {}}] {
  set divider [[net_driver [[$mux findITerm B1] getNet]] getInst]
  set wrapper [string range [$mux getName] 0 [string last . [$mux getName]]]
  foreach inst $clock_cells {
    if {$inst ne $mux && $inst ni $row && [string first $wrapper [$inst getName]] == 0} {
      lappend row $inst
    }
  }
  lappend row $mux $divider
  foreach inst $split_buffers {
    if {[[[$inst findITerm A] getNet] getName] eq [[[$divider findITerm QN] getNet] getName]} {
      lappend row $inst
    }
  }
}
# Without the switch the row is the lists as they come: a select buffer
# named in two of them is placed twice and stands at its second place.
foreach inst [concat $clock_cells $divider_inputs $split_buffers] {
  if {$inst ni $row || ![trial_switch CLOCK_GENERATION_ROW]} {
    lappend row $inst
  }
}
set offset [expr {-4 * $dbu}]
foreach inst $row {
  $inst setLocation [expr {$pin_x + $offset}] $top_y
  $inst setPlacementStatus PLACED
  incr offset [expr {[trial_switch CLOCK_GENERATION_ROW] ? [[$inst getMaster] getWidth] : $dbu / 2}]
  puts "cts: [$inst getName] ([[$inst getMaster] getName]) placed beside the clk_core pin"
}
detailed_placement
foreach inst [concat [list $generation] $clock_cells] {
  $inst setPlacementStatus FIRM
}

# test_mode crosses the die from its pin on the south edge to the select
# buffers here. The net is constant in both modes, so repair leaves it
# alone, and one buffer on 250 um of wire gave 336 ps of slew. Repeaters
# every 60 um along the way keep its slew low.
set select_net ""
foreach mux $muxes {
  set driver [net_driver [[$mux findITerm A2] getNet]]
  set select_net [[[$driver getInst] findITerm A] getNet]
}
set source_pin [net_driver $select_net]
lassign [[$source_pin getInst] getLocation] from_x from_y
set to_x [expr {$pin_x - 4 * $dbu}]
set to_y $top_y
set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set repeaters [expr {int($distance / (60.0 * $dbu))}]
set loads {}
foreach iterm [$select_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend loads $iterm
  }
}
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set name test_mode_repeater_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $select_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] [expr {int($from_y + $fraction * ($to_y - $from_y))}]
  $inst setPlacementStatus PLACED
  set loads [list [$inst findITerm A]]
}
puts "cts: $repeaters repeaters on test_mode over [expr {$distance / $dbu}] um"
detailed_placement

# The generation buffer is held off the port net while the trees are built,
# so the builder sees only the clk_core sinks there.
$generation_input disconnect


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
# Clock gates lowered to the leaves
# -----------------------------------------------------------------------------

# Each clock gate stood high in its tree, and the builder grew its gated
# subtree below it and delay buffers on the free branches to match. The
# gates are taken out while the trees are built, so each clock is one tree
# over all its registers, and a copy of the gate then drives each leaf of
# gated registers in place of the leaf buffer.
set gate_of [dict create]
set lowered_gates [dict create]
foreach inst [expr {[trial_switch CLOCK_GATE_COPIES] ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      error "cts: [$inst getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no register clock pin"
    }
    $iterm disconnect
    $iterm connect $clock
    dict set gate_of [[$iterm getInst] getName] [$inst getName]
  }
  [$inst findITerm CLK] disconnect
  dict set lowered_gates [$inst getName] [list [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
  puts "cts: [$inst getName] lowered, [llength $sinks] registers onto [$clock getName]"
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Level balancing keeps the gated branches (detector, correlator lanes) at
# the depth of the free register trees. About 10,600 sinks over 40,000 um2
# give clusters of 45 flops within about 13 um. Clusters of 30 (run r07)
# made the detector's gated tree four H-tree levels deep; 45 takes one
# level off the larger trees and brought the balanced means from 410 to
# 386 ps at SS on placement estimates (trial on the r08 placement: 30/60
# gave 410.5, 45/30 385.5, 60/35 425.6 with more balance stages, 45/30
# with 100 um between buffers 401.1 and 87.5 ps of clk_core skew). The
# diameter of 30 um splits sparse clusters: in run r07 a 60 um bound let
# one leaf of 30 sinks spread over 28 by 87 um, whose pins saw 75.0 ps of
# slew at TT (limit 60). M4 to M7 carried under 10% of their capacity in
# the last global route, so the upper half of each tree takes the
# builder's double-spacing rule there, which cuts the trunks' coupling.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 45 -sink_clustering_max_diameter 30 -apply_ndr half \
  -dont_use_dummy_load -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL

# The builder can leave a register on a branch net: in the first try of the
# release run's tree stage, u_correlator.corr_h[19] hung on a clk_half
# branch that spans about 90 um and drives 11 leaf buffers and five SRAM
# clock buffers, and saw 83.0 ps of slew at SS on estimates. Each register
# on a net that also drives leaf buffers moves to the nearest leaf fed from
# the same net, so it keeps its leaf depth and a short wire.
set moved_sinks 0
foreach net [$block getNets] {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [string match clknet_leaf_* [$output getName]]} {
        lappend leaves $inst
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0 || [llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved_sinks
    puts [format "cts: %s moved from %s to the leaf of %s, %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "cts: $moved_sinks registers moved from branch nets to leaves"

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
# and the long wire sits on a trunk net rather than on a leaf. The SRAM
# clock pin is 25 fF, and the BUFx4 of run r07 took 72 to 108 ps at SS on
# sign-off's parasitics to drive it, which made the SRAMs the latest leaf of
# every clock (444.0 ps on clk_half against 373.5 ps at the mean). A
# BUFx16f in SLVT drives it as fast as a leaf buffer drives its flops.
set leaf_nets [dict create]
set sram_count 0
dict for {iterm root} $sram_clocks {
  if {![dict exists $leaf_nets $root]} {
    dict set leaf_nets $root [tree_leaves $root]
  }
  # The SRAM pin's position has names of its own: pin_x is the clk_core
  # pin's, where the root buffer goes below.
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best ""
  foreach net [dict get $leaf_nets $root] {
    set box [[[net_driver $net] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sram_x) + abs(([$box yMin] + [$box yMax]) / 2 - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]
  $iterm connect [clock_buffer clock_sram_[incr sram_count] BUFx16f_ASAP7_75t_SL $parent \
    [list [expr {int($sram_x)}] [expr {int($sram_y)}]]]
  puts [format "cts: %-48s beside %-32s %6.1f um" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# The builder's cluster diameter is a goal, not a bound: in run r08 one leaf
# of the lane 3 multiplier took 45 sinks over 8 by 74 um, and its pins saw
# 68.2 ps of slew at SS on placement estimates (61.53 ps at TT on sign-off's
# parasitics, limit 60), against 52.8 ps on the next worst leaf. A leaf
# whose sinks span more than 25 um is split across its longer side: the
# half away from its buffer moves to a buffer of the same size at that
# half's centre, fed from the same parent net, so both halves keep the
# leaf's depth for the balance below. The bound was 40 um until run r10,
# whose one clock slew miss was a leaf of 45 sinks over 18 by 39 um: its
# BUFx24 gave 22.4 ps at its output, and the far sinks, 23 um away, read
# 66.4 ps at TT after 21.0 ps of wire delay (16.6 fF of leaf wire).
set split_span [expr {25 * $dbu}]
# A leaf of more than 30 sinks is split in two as well. In run r16 every
# leaf that broke the clock slew limit had 45 sinks (65.5 and 61.6 ps at TT
# on sign-off's parasitics, limit 60): its buffer's output read about
# 18 ps, and the routed path to its far pins had 1,657 to 1,825 ohm
# against about 1,100 on leaves that read near 41 ps, with 45 pins of
# load behind it. Of run r16's 173 routed leaves of 40 to 45 sinks, 4 read
# over 50 ps (worst 65.5); of its 83 leaves of 15 to 23 sinks, none did
# (worst 43.3). The builder's buffer is a BUFx12 here, and the parts keep
# it, so two parts load their parent with about what the one BUFx24 of a
# full leaf did (see the upsizing below).
set split_sinks 30
set leaf_split_count 0
# Each part is split again until every part spans 25 um or less: in run
# r15 one split left 22 sinks of a 70.7 um leaf over 9.1 by 44.6 um, whose
# far pins read 65.15 ps of slew at TT (limit 60).
set split_queue {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend split_queue $net
  }
}
while {[llength $split_queue] > 0} {
  set net [lindex $split_queue 0]
  set split_queue [lrange $split_queue 1 end]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  # A leaf of two or three sinks is split too when it spans more than the
  # bound: on run r22's placement one clk_core leaf of three ingress beat
  # registers spread over 65 um, and its far register was clk_core's latest
  # at FF and its second latest at SS on estimates (285.7 and 394.8 ps).
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set full [expr {[llength $sinks] > $split_sinks}]
  if {max($width, $height) <= $split_span && !$full} {
    continue
  }
  set axis [expr {$height > $width ? 2 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low  [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_position [expr {$axis == 2 ? $driver_y : $driver_x}]
  set low_end [lindex $low end $axis]
  set high_start [lindex $high 0 $axis]
  # The half farther from the buffer moves.
  if {abs($driver_position - $low_end) < abs($driver_position - $high_start)} {
    set moved $high
  } else {
    set moved $low
  }
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set centre [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
  set parent [[[$driver getInst] findITerm A] getNet]
  set master [[[$driver getInst] getMaster] getName]
  set new_net [clock_buffer clock_split_[incr leaf_split_count] $master $parent $centre]
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  # The buffer that keeps the other part moves to that part's centre.
  set kept [expr {$moved eq $high ? $low : $high}]
  set sum_x 0
  set sum_y 0
  foreach sink $kept {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  [$driver getInst] setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
  puts [format "cts: %s spans %.1f by %.1f um; %d of its %d sinks moved to clock_split_%d" \
    [$net getName] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [llength $moved] [llength $sinks] $leaf_split_count]
  # Both parts go back on the list.
  lappend split_queue $net $new_net
}
puts "cts: $leaf_split_count loose leaves split"

# Gate copies. The gated registers of each leaf are halved across their
# longer side until a part holds at most 20, and each part gets a copy of
# its gate at its centre, clocked from the leaf buffer's input. A leaf with
# no free register left loses its buffer.
set copy_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set copy_limit 20
set copy_count 0
proc halve_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                  [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [halve_sinks [lrange $sorted $half end] $limit]]
}
set leaf_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_nets $net
  }
}
set removed_leaves 0
foreach net $leaf_nets {
  set driver [net_driver $net]
  set groups [dict create]
  set free 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $gate_of $name]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [dict get $gate_of $name] [list $iterm $x $y]
    } else {
      incr free
    }
  }
  if {[dict size $groups] == 0} {
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  dict for {gate sinks} $groups {
    lassign [dict get $lowered_gates $gate] enable test_enable
    foreach part [halve_sinks $sinks $copy_limit] {
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set name clock_gate_copy_[incr copy_count]
      set copy [odb::dbInst_create $block $copy_master $name]
      set gated [odb::dbNet_create $block ${name}_net]
      $gated setSigType CLOCK
      [$copy findITerm CLK] connect $parent
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm GCLK] connect $gated
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $gated
      }
      $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $copy setPlacementStatus PLACED
    }
  }
  if {$free == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_leaves
  }
}
foreach gate [dict keys $lowered_gates] {
  set inst [$block findInst $gate]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  if {$gated ne "NULL"} {
    odb::dbNet_destroy $gated
  }
}
puts "cts: $copy_count gate copies on the leaves, $removed_leaves leaf buffers removed, [dict size $lowered_gates] gates removed"

# The enable and test enable of each gate now reach its copies across the
# gate's whole area, so their nets are buffered like any data net.
if {[dict size $lowered_gates] > 0} {
  estimate_parasitics -placement
  repair_design
}

# Branch level under crowded parents. In run r19 one BUFx24 drove 28 leaf
# buffers spread up to 120 um from it, and its far leaves took 80 ps from
# its input to theirs against 34 ps for its near ones: they were the latest
# clk_half registers (407.1 ps at SS) and the partners that bound the
# crossing window. The leaf drivers of each clock net with 8 loads or more
# over more than 60 um are halved across their longer side until a part
# spans 40 um and holds 8 at most, and each part of two or more gets a
# BUFx24 at its centre.
if {[trial_switch CLOCK_BRANCH_LEVEL]} {
  set branch_count 0
  set crowded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} {
        incr registers
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {$registers > 0 || [llength $loads] < 8} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= 60 * $dbu} {
      continue
    }
    lappend crowded [list $net $loads]
  }
  proc halve_span {loads span count} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span && [llength $loads] <= $count} {
      return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$height > $width ? 2 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_span [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
                   [halve_span [lrange $sorted $half end] $span $count]]
  }
  foreach entry $crowded {
    lassign $entry net loads
    set parts [halve_span $loads [expr {40 * $dbu}] 8]
    foreach part $parts {
      if {[llength $part] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $part {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set branch [clock_buffer clock_branch_[incr branch_count] BUFx24_ASAP7_75t_SL $net \
        [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]]
      foreach load $part {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts "cts: [$net getName] ([llength $loads] leaf drivers) split over [llength $parts] parts"
  }
  puts "cts: $branch_count branch buffers under crowded parents"
}

# A strong buffer at the pin drives the clk_core tree, and the generation
# buffer goes back on the port net beside it.
set tree_heads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend tree_heads $iterm
  }
}
set tree_net [clock_buffer clock_root BUFx16f_ASAP7_75t_SL $core_net \
  [list [expr {$pin_x + 2 * $dbu}] [expr {$top_y - 2 * $dbu}]]]
foreach iterm $tree_heads {
  $iterm disconnect
  $iterm connect $tree_net
}
$generation_input connect $core_net

# Each mux drives one strong buffer beside it, which drives its tree.
set root_nets [dict create clk_core $tree_net]
foreach clock $divided_clocks {
  set mux_net [dict get $divided_nets $clock]
  set heads {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend heads $iterm
    }
  }
  set mux [[net_driver $mux_net] getInst]
  lassign [$mux getLocation] mux_x mux_y
  set root_net [clock_buffer ${clock}_root BUFx16f_ASAP7_75t_SL $mux_net \
    [list $mux_x [expr {$mux_y - [[$mux getMaster] getHeight]}]]]
  foreach iterm $heads {
    $iterm disconnect
    $iterm connect $root_net
  }
  dict set root_nets $clock $root_net
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# A leaf driver whose sinks see more than 40 ps of slew at SS on placement
# estimates, or that drives 40 registers or more, becomes a BUFx24, ahead
# of the balance so that the balance sees its delay. The limit is 60 ps at
# TT on sign-off's parasitics. A guard of 55 ps on estimates (run r09)
# passed four full leaves of 45 sinks whose routed pins read 61.30 to
# 66.30 ps at TT: the routed leaves carried 1.27 to over 1.45 times the
# estimate, and one of them (13 by 21 um, 9.86 fF of routed wire) was
# estimated under 40 ps. The estimate alone cannot bound the routed slew
# of a full leaf, so every full leaf takes a stronger driver (200 of the
# 249 leaves of run r09 had 45 sinks). At SS in SLVT and 46 fF, the
# Liberty output slew of BUFx12 is 49.2 ps, of BUFx16f 39.7 and of BUFx24
# 35.5, and BUFx16f and BUFx24 both load their parent with 2.35 fF; on the
# r09 placement BUFx16f took the worst full leaf only from 50.8 to 44.6 ps
# on estimates.
set slew_report [open $::env(REPORT_DIR)/4_cts_leaf_slew.rpt w]
set upsized 0
set worst_leaf 0.0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      incr registers
    }
  }
  set worst_leaf [expr {max($worst_leaf, $worst)}]
  if {$worst <= 40.0 && $registers < 40} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master in {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}} {
    $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    incr upsized
    puts $slew_report [format "%-60s %6.1f ps %3d sinks  %s -> BUFx24_ASAP7_75t_SL" [$net getName] $worst $registers $master]
  } else {
    puts $slew_report [format "%-60s %6.1f ps %3d sinks  %s kept" [$net getName] $worst $registers $master]
  }
}
puts $slew_report [format "worst leaf slew at SS before upsizing: %.1f ps; %d drivers upsized" $worst_leaf $upsized]

# A branch driver whose buffer loads see more than 40 ps of input slew at
# SS on placement estimates becomes a BUFx24, in up to three passes from
# the leaves' parents upwards. In run r10 the leaf upsizing left the branch
# drivers as they were: one BUFx12 fed 17 buffers, 9 of them BUFx24 (about
# 39.5 fF of pins, 28.3 before), its leaves' inputs read 129.6 ps of slew at
# TT on sign-off's parasitics, and their leaf stage took 67.9 ps at SS,
# which put 10 clk_core to clk_half register pairs over the 50 ps arrival
# target. The buffers considered are those named clk* (the builder's
# clkbuf and the divided clocks' root buffers clk_half_root and
# clk_quarter_root), delaybuf* and wire* (long-wire buffers of repair); the
# clk_core root (clock_root) and the SRAM clock buffers (clock_sram_*) keep
# their sizes.
estimate_parasitics -placement
set branch_upsized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}} {
      continue
    }
    set name [$inst getName]
    if {![string match clk* $name] && ![string match delaybuf* $name] && ![string match wire* $name]} {
      continue
    }
    set worst 0.0
    set buffers 0
    foreach iterm [$net getITerms] {
      set load_master [[[$iterm getInst] getMaster] getName]
      set load_pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT" && (($load_pin eq "A" && [string match BUF* $load_master])
          || ($load_pin eq "CLK" && [string match clock_gate_copy_* [[$iterm getInst] getName]]))} {
        set pin [get_pins [[$iterm getInst] getName]/$load_pin]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr buffers
      }
    }
    if {$buffers == 0 || $worst <= 40.0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    incr branch_upsized
    incr changed
    puts $slew_report [format "branch %-53s %6.1f ps %3d buffers  %s -> BUFx24_ASAP7_75t_SL" \
      [$net getName] $worst $buffers $master]
  }
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
puts $slew_report [format "branch drivers upsized: %d" $branch_upsized]
estimate_parasitics -placement
set worst_after 0.0
foreach iterm [$block getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set worst_after [expr {max($worst_after, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
puts $slew_report [format "worst register clock slew at SS after upsizing: %.1f ps" $worst_after]
close $slew_report
puts [exec cat $::env(REPORT_DIR)/4_cts_leaf_slew.rpt]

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
proc add_delay {net loads stages {master BUFx4_ASAP7_75t_L}} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set box [[[lindex $loads 0] getInst] getBBox]
    set name clock_delay_[incr ::delay_count]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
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
# The divided leaves are then aimed at the clk_core leaves (within 15 ps
# either way, wider than one delay stage of about 29 ps so that the rounds
# settle) with delay at the root of the early side. The bypass legs
# match the dividers, so shift keeps this balance, and the means sit
# together so that local skew has most of the 50 ps crossing target. The
# stage delay starts at the 29 ps seen in run r07 (a start of 25 ps rounded
# a 41 ps gap up to two stages and overshot) and is relearned from every
# round.
set roots $root_nets
set stage_delay 29.0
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
      if {$gap < -15 || $gap > 15} {
        set settled 0
      }
    }
    if {$settled} {
      break
    }
    set latest_gap [lindex [lsort -real [dict values $gaps]] end]
    set core_stages [expr {int(round(max(0.0, $latest_gap) / $stage_delay))}]
    if {$core_stages > 0} {
      lappend actions [list $tree_net [tree_loads $tree_net] $core_stages]
      dict set last_stages clk_core $core_stages
      puts $balance "       clk_core root +$core_stages ($stage_delay ps a stage)"
    }
    foreach clock $divided_clocks {
      set gap [expr {[dict get $gaps $clock] - $core_stages * $stage_delay}]
      set stages [expr {int(round(max(0.0, -$gap) / $stage_delay))}]
      if {$stages > 0} {
        set net [dict get $root_nets $clock]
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

# Leaf balance of clk_core. The branch balance above matches branch means
# only. The ungated clk_core branch (ingress beat registers, synchronizers,
# capture SRAMs) is two buffers shallower below its BUFx24 stage than the
# detector's gated tree, and in run r21 the ingress leaves nearest those
# buffers sat 321 to 329 ps at SS on placement estimates against a register
# mean of 371.0 ps. They set the early end of clk_core's 93.4 ps of skew at
# sign-off (303.2 ps, limit 80 ps of skew).
# Each clk_core leaf driver whose registers arrive more than 9 ps before
# the clock's register mean on average gets the delay stages at its input
# that bring them nearest it: full stages (BUFx4 LVT, about 29 ps at SS)
# and at most one half stage (BUFx4f SLVT, about 18 ps at SS with its wire;
# 15.2 ps of cell delay at SS and 9.1 ps at FF against 25.9 and 15.0 ps for
# the full stage, on run r22's placement). With full stages alone and a
# 15 ps threshold, the leaves 10 to 15 ps early stayed where they were: on
# run r22's placement the detector's stage_valid registers sat 13 ps under
# the mean (358.5 ps at SS), and they capture from u_reset_sync.half_reset,
# a clk_half register at 398.5 ps (the pair read -50.6 ps at SS on run
# r22's sign-off extraction, crossing target 50 ps). A trial that also made
# each late leaf driver (latest register more than 15 ps after the mean) a
# BUFx24, on run r22's placement, moved the mean from 371.8 to 374.1 ps: 29
# leaves took the larger input pin, and their parents slowed more than they
# gained.
proc core_leaf_arrivals {} {
  set leaf_arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $inst in $::dividers || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaf_arrivals [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $leaf_arrivals
}
proc arrival_mean {leaf_arrivals} {
  set total 0.0
  set count 0
  dict for {name arrivals} $leaf_arrivals {
    set total [expr {$total + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
  }
  return [expr {$total / $count}]
}
set leaf_report [open $::env(REPORT_DIR)/4_cts_leaf_balance.rpt w]
set leaf_arrivals [core_leaf_arrivals]
set core_mean [arrival_mean $leaf_arrivals]
puts $leaf_report [format "clk_core register mean %.1f ps at SS on placement estimates, %.1f ps a stage" \
  $core_mean $stage_delay]
set half_stage_delay 18.0
set leaf_delays 0
set leaf_half_delays 0
dict for {name arrivals} $leaf_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [expr {$core_mean - $mean}]
  if {$early <= 9} {
    continue
  }
  set best_full 0
  set best_half 0
  set best_error $early
  for {set full 0} {$full <= 3} {incr full} {
    foreach half {0 1} {
      set error [expr {abs($early - $full * $stage_delay - $half * $half_stage_delay)}]
      if {$error < $best_error - 1e-3} {
        set best_full $full
        set best_half $half
        set best_error $error
      }
    }
  }
  if {$best_full + $best_half == 0} {
    continue
  }
  set input [[$block findInst $name] findITerm A]
  if {$best_full > 0} {
    add_delay [$input getNet] [list $input] $best_full
  }
  if {$best_half > 0} {
    add_delay [$input getNet] [list $input] 1 BUFx4f_ASAP7_75t_SL
  }
  incr leaf_delays $best_full
  incr leaf_half_delays $best_half
  puts $leaf_report [format "%-40s %4d sinks  mean %6.1f  +%d full +%d half" $name [llength $arrivals] $mean $best_full $best_half]
}
estimate_parasitics -placement
set leaf_arrivals [core_leaf_arrivals]
set all_arrivals [concat {*}[dict values $leaf_arrivals]]
puts $leaf_report "$leaf_delays full and $leaf_half_delays half delay stages on [dict size $leaf_arrivals] clk_core leaves"
puts $leaf_report [format "clk_core registers after the leaf balance: %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] [arrival_mean $leaf_arrivals]]
close $leaf_report
puts [exec cat $::env(REPORT_DIR)/4_cts_leaf_balance.rpt]

# Latest register of each clock, which bounds its SRAMs' delay stages below
set register_latest [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || $inst in $dividers || [regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $register_latest $clocks] || $arrival > [dict get $register_latest $clocks]} {
    dict set register_latest $clocks $arrival
  }
}

# SRAM clocks against their crossing partners. Each SRAM's clock buffer
# hangs on the net above its nearest register leaf, so the SRAM arrives
# with the registers of its own clock around it, not with the registers of
# other clocks that read it. In run r10 and in the routed trial of the
# branch upsizing, capture SRAM banks 0 to 2 were read by correlator beat
# registers whose clk_half leaves arrived 44.5 to 48.8 ps after the banks
# at SS on average (worst pair +57.7 ps, against 50); banks 3 to 5 read
# +14.9 to +19.4. Placement estimates at this point of that trial gave
# +42.8 to +49.1 and +2.4 to +9.4 for the same banks. Each SRAM whose
# larger difference, to the mean of the registers of other clocks that its
# read data reaches or to the mean of those that reach its inputs, exceeds
# 20 ps gets delay stages ahead of its clock buffer, as many as bring that
# larger difference lowest (one stage, about 29 ps, takes banks 0 to 2 to
# about +20 ps on the read side and -20 ps on the write side). No stage may
# take an SRAM past the latest register of its own clock: in run r21 three
# stages put capture banks 0 to 2 at 411 to 416 ps on placement estimates,
# 25 ps after the latest clk_core register, and bank 0 was clk_core's latest
# leaf at sign-off (396.6 ps at SS).
source [file dirname [info script]]/sram_clocks.tcl
set sram_report [open $::env(REPORT_DIR)/4_cts_sram_clocks.rpt w]
puts $sram_report "SRAM clock arrivals at SS on placement estimates (ps), before the SRAM delay stages"
puts $sram_report [sram_clock_header]
set sram_delays 0
foreach row [sram_clock_rows] {
  puts $sram_report [sram_clock_line $row]
  set bound [dict get $register_latest [lindex $row 2]]
  set stages [sram_delay_stages $row $stage_delay 20.0 $bound]
  if {$stages > 0} {
    set buffer [$block findInst [lindex $row 0]]
    set input  [$buffer findITerm A]
    add_delay [$input getNet] [list $input] $stages
    incr sram_delays $stages
    puts $sram_report "  [lindex $row 0]: +$stages delay stages ([format %.1f $stage_delay] ps a stage)"
  }
}
estimate_parasitics -placement

# An SRAM whose clock arrives more than the tolerance after the registers of
# other clocks that reach its inputs, and whose read data reaches none,
# cannot be helped by delay stages ahead of it. In run r18 the lane 3 work
# banks sat +44.0 and +45.5 ps after their two clk_core launch registers on
# placement estimates, and the pairs from the clk_core reset synchronizer
# read +54.1 and +51.0 ps at SS on sign-off's extraction (crossing target
# 50 ps). Feeding such an SRAM from one level up its tree was tried on run
# r18's placement and loaded the upper net with the SRAM's long wire, which
# made every register below it later. Each launch register of such an SRAM
# gets delay stages on its own clock pin instead, as many (up to two) as
# bring lowest the largest arrival difference to all its partners in other
# clocks: the registers and SRAMs that it reaches (capture minus launch) and
# the registers that reach it.
proc clock_pin_of {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

proc crossing_partners {cell own_clocks} {
  set clock_pin [clock_pin_of $cell]
  set own [sram_arrival $clock_pin]
  set differences {}
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set pin [clock_pin_of [get_cells -of_objects $endpoint]]
    if {$pin eq ""} {
      continue
    }
    set clocks [sram_pin_clocks $pin]
    if {[llength $clocks] == 1 && $clocks ne $own_clocks} {
      dict set differences capture:[get_full_name $pin] [expr {[sram_arrival $pin] - $own}]
    }
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
      lappend inputs $pin
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $start is_port]} {
      continue
    }
    set pin [clock_pin_of [get_cells -of_objects $start]]
    if {$pin eq ""} {
      continue
    }
    set clocks [sram_pin_clocks $pin]
    if {[llength $clocks] == 1 && $clocks ne $own_clocks} {
      dict set differences launch:[get_full_name $pin] [expr {$own - [sram_arrival $pin]}]
    }
  }
  return $differences
}

set launch_delays 0
set launch_cells [dict create]
foreach row [sram_clock_rows] {
  lassign $row buffer sram clock arrival capture_mean capture_latest captures launch_mean launches
  if {$captures > 0 || $launches == 0 || $arrival - $launch_mean <= 20.0} {
    continue
  }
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
    set cell [get_cells -of_objects $start]
    set pin [clock_pin_of $cell]
    if {$pin ne "" && [sram_pin_clocks $pin] ne $clock && [llength [sram_pin_clocks $pin]] == 1} {
      dict lappend launch_cells [get_full_name $cell] $buffer
    }
  }
}
# The reset synchronizers' registers reach the registers of every
# core-derived clock. In run r22 u_reset_sync.half_reset sat on a late
# clk_half leaf (398.5 ps at SS on estimates, 17 ps after clk_half's mean)
# and launched 22 of the 29 sync pairs whose arrival difference exceeded
# 42 ps at SS on sign-off's extraction, among them the one pair over the
# 50 ps crossing target (to u_detector.stage_valid[8], -50.6 ps). Each of
# them is weighed like the SRAM launch registers below.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_reset_sync.* $name] && ![dict exists $launch_cells $name]} {
    dict set launch_cells $name {}
  }
}

# Largest arrival difference of a register to its partners in other clocks,
# after moving its own arrival by shift
proc partner_worst {partners shift} {
  set worst 0.0
  dict for {kind difference} $partners {
    set moved [expr {[string match capture:* $kind] ? $difference - $shift : $difference + $shift}]
    set worst [expr {max($worst, abs($moved))}]
  }
  return $worst
}

# Each register is given the number of delay stages on its clock pin (none,
# one or two) that brings the largest arrival difference to its partners
# lowest, if that gains 5 ps or more on a start above 20 ps. No delay stage
# may take a register past the latest register of its own clock: on run
# r22's placement one stage put u_detector.burst_req at 400.4 ps, clk_core's
# latest leaf, for a gain of 1.1 ps. A register that is early gains nothing
# from delay stages. Moving its clock pin to the net above its leaf driver
# was tried for u_reset_sync.half_reset on run r22's placement: the extra
# pin made that net's 488 registers up to 18.4 ps later, and clk_core to
# clk_half pairs of the result port reached 60 ps on estimates. Its leaf
# driver is made a BUFx24 instead, if it is a BUFx12 or BUFx16f, and kept so
# if that lowers the largest difference by 2 ps or more on estimates.
set launch_upsized 0
set launch_private 0
set private_count 0
dict for {name buffers} $launch_cells {
  set buffers [lsort -unique $buffers]
  set cell [get_cells $name]
  set clock_pin [clock_pin_of $cell]
  set own_clocks [sram_pin_clocks $clock_pin]
  set what [expr {[llength $buffers] > 0 ? "launches into the SRAMs of [join $buffers {, }]" : "reset synchronizer"}]
  if {[llength $own_clocks] != 1} {
    continue
  }
  set partners [crossing_partners $cell $own_clocks]
  if {[dict size $partners] == 0} {
    puts $sram_report [format "  %s (%s): no partner in another clock" $name $what]
    continue
  }
  set own    [sram_arrival $clock_pin]
  set inst   [sta::sta_to_db_inst $cell]
  set iterm  [$inst findITerm [get_name $clock_pin]]
  set latest [dict get $register_latest $own_clocks]
  set start_worst [partner_worst $partners 0.0]
  set best_stages 0
  set best_worst $start_worst
  foreach stages {1 2} {
    set shift [expr {$stages * $stage_delay}]
    if {$own + $shift > $latest} {
      continue
    }
    set worst [partner_worst $partners $shift]
    if {$worst < $best_worst - 1e-3} {
      set best_worst $worst
      set best_stages $stages
    }
  }
  if {$start_worst <= 20.0} {
    puts $sram_report [format "  %s (%s): largest difference %.1f ps over %d partners, left alone" \
      $name $what $start_worst [dict size $partners]]
    continue
  }
  if {$best_stages > 0 && $best_worst <= $start_worst - 5.0} {
    add_delay [$iterm getNet] [list $iterm] $best_stages
    incr launch_delays $best_stages
    puts $sram_report [format "  %s (%s): +%d delay stages on its clock pin, largest difference %.1f to %.1f ps over %d partners" \
      $name $what $best_stages $start_worst $best_worst [dict size $partners]]
    continue
  }
  set driver [net_driver [$iterm getNet]]
  set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {$master ni {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}} {
    puts $sram_report [format "  %s (%s): largest difference %.1f ps over %d partners, left alone (leaf driver %s)" \
      $name $what $start_worst [dict size $partners] $master]
    continue
  }
  [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  estimate_parasitics -placement
  set upsized_worst [partner_worst [crossing_partners $cell $own_clocks] 0.0]
  if {$upsized_worst <= $start_worst - 2.0} {
    incr launch_upsized
    puts $sram_report [format "  %s (%s): leaf driver %s made a BUFx24, largest difference %.1f to %.1f ps over %d partners" \
      $name $what [[$driver getInst] getName] $start_worst $upsized_worst [dict size $partners]]
    continue
  }
  [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts $sram_report [format "  %s (%s): largest difference %.1f ps over %d partners (%.1f ps with a BUFx24 leaf driver)" \
    $name $what $start_worst [dict size $partners] $upsized_worst]
  # A leaf of its own. In run r23 the half_reset register stayed on its
  # late clk_half leaf of 23 registers (about 40 ps of leaf stage at SS),
  # and its pairs to the detector's stage_valid registers read -52.5 ps at
  # SS on the routed database's extraction. A BUFx4f beside the register,
  # fed from the net above its leaf driver, drives its clock pin alone. It
  # is kept if it lowers the largest difference by 2 ps or more and makes
  # the leaf driver's input no more than 3 ps later (the clock pin moved
  # onto that net in a trial made the net's 488 registers up to 18.4 ps
  # later).
  set parent_pin [get_pins [[$driver getInst] getName]/A]
  set parent_before [sram_arrival $parent_pin]
  set upper [[[$driver getInst] findITerm A] getNet]
  set leaf_net [$iterm getNet]
  lassign [$inst getLocation] inst_x inst_y
  set private_name clock_private_[incr ::private_count]
  set private_net [clock_buffer $private_name BUFx4f_ASAP7_75t_SL $upper [list $inst_x $inst_y]]
  $iterm disconnect
  $iterm connect $private_net
  estimate_parasitics -placement
  set private_worst [partner_worst [crossing_partners $cell $own_clocks] 0.0]
  set parent_after [sram_arrival $parent_pin]
  if {$private_worst <= $start_worst - 2.0 && $parent_after - $parent_before <= 3.0} {
    incr launch_private
    puts $sram_report [format "  %s (%s): own leaf %s above %s, largest difference %.1f to %.1f ps; leaf driver input %+.1f ps" \
      $name $what $private_name [[$driver getInst] getName] $start_worst $private_worst [expr {$parent_after - $parent_before}]]
  } else {
    $iterm disconnect
    $iterm connect $leaf_net
    set private_inst [$block findInst $private_name]
    odb::dbInst_destroy $private_inst
    odb::dbNet_destroy $private_net
    estimate_parasitics -placement
    puts $sram_report [format "  %s (%s): own leaf gave %.1f ps and moved the leaf driver input by %+.1f ps, left alone" \
      $name $what $private_worst [expr {$parent_after - $parent_before}]]
  }
}
estimate_parasitics -placement

puts $sram_report "\nAfter $sram_delays delay stages, $launch_delays on launch registers, $launch_upsized leaf drivers upsized and $launch_private own leaves"
puts $sram_report [sram_clock_header]
foreach row [sram_clock_rows] {
  puts $sram_report [sram_clock_line $row]
}
close $sram_report
puts [exec cat $::env(REPORT_DIR)/4_cts_sram_clocks.rpt]

# Divided roots against clk_core at SS and FF. The balance above aligns the
# means at SS alone. In run r11 clk_quarter sat +9.1 ps after clk_core at SS
# and -19.0 ps before it at FF (routed means), and three clk_core to
# clk_quarter pairs read -51.0 ps at FF against the 50 ps crossing target:
# the clk_quarter path (divider flop, mux, root buffer, five LVT stages, a
# small tree) speeds up more from SS to FF than the clk_core tree. On
# placement estimates at this point of the same tree the gap was -8.2 ps at
# SS and -32.5 ps at FF. Each divided root therefore gets as many stages of
# the tree's own buffer (BUFx16f_ASAP7_75t_SL, about 19 ps at SS and 14 ps
# at FF in run r11) as bring the larger of its two gaps lowest, at most
# three. The means come from sessions of one corner each (clock_means.tcl).
# On the r11 tables, one such stage on clk_quarter (+19.4 / +13.6 ps) puts
# the worst pair at about 42.6 ps at SS and 37.4 ps at FF, where a balance
# stage of 29 to 34 ps would have put a pair over at SS.
proc corner_means {database corner} {
  set output [exec env INPUT_DB=$database FLOW_CORNERS=$corner \
    openroad -no_init -exit -threads $::env(THREADS) $::flow_dir/clock_means.tcl 2>@1]
  set means [dict create]
  foreach line [split $output \n] {
    if {[regexp {^MEAN (\S+) (\S+) (\d+)$} $line -> clock value count]} {
      dict set means $clock $value
    } elseif {[regexp {^STAGE (\S+) (\d+)$} $line -> value count]} {
      dict set means stage $value
    }
  }
  foreach key {clk_core clk_half clk_quarter stage} {
    if {![dict exists $means $key]} {
      error "cts: the $corner session of clock_means.tcl gave no $key figure:\n$output"
    }
  }
  return $means
}
set corner_db [file rootname $::env(OUTPUT_DB)]_corners.odb
set corner_report [open $::env(REPORT_DIR)/4_cts_corners.rpt w]
puts $corner_report "Mean leaf arrivals on placement estimates, one session a corner (ps)"
puts $corner_report [format "%-8s %-6s %9s %9s %9s %7s %12s %12s" step corner clk_core clk_half clk_quarter stage half-core quarter-core]
set corner_stages [dict create]
foreach step {before after} {
  write_db $corner_db
  set figures [dict create]
  foreach corner {slow fast} {
    set means [corner_means $corner_db $corner]
    dict set figures $corner $means
    set core [dict get $means clk_core]
    puts $corner_report [format "%-8s %-6s %9.1f %9.1f %9.1f %7.1f %+12.1f %+12.1f" $step $corner \
      $core [dict get $means clk_half] [dict get $means clk_quarter] [dict get $means stage] \
      [expr {[dict get $means clk_half] - $core}] [expr {[dict get $means clk_quarter] - $core}]]
  }
  file delete $corner_db
  if {$step eq "after"} {
    break
  }
  # Each choice may add one BUFx4f SLVT stage as well (15.2 ps of cell
  # delay at SS and 9.1 ps at FF on run r22's placement). In run r23
  # clk_quarter sat 0.1 ps under clk_core at SS and 18.2 ps under it at FF
  # on estimates, a full stage would have put it 19.7 ps over at SS, and on
  # the routed database's extraction 22 clk_half and clk_quarter pairs read
  # 50.7 to 51.9 ps at FF.
  set half_stage [dict create slow 15.2 fast 9.1]
  foreach clock $divided_clocks {
    set best 0
    set best_half 0
    set best_worst ""
    for {set stages 0} {$stages <= 3} {incr stages} {
      foreach half {0 1} {
        set worst 0.0
        foreach corner {slow fast} {
          set means [dict get $figures $corner]
          set gap [expr {[dict get $means $clock] - [dict get $means clk_core] + $stages * [dict get $means stage] \
                         + $half * [dict get $half_stage $corner]}]
          set worst [expr {max($worst, abs($gap))}]
        }
        if {$best_worst eq "" || $worst < $best_worst - 1e-3} {
          set best $stages
          set best_half $half
          set best_worst $worst
        }
      }
    }
    dict set corner_stages $clock $best
    set net [dict get $root_nets $clock]
    if {$best > 0} {
      add_delay $net [tree_loads $net] $best BUFx16f_ASAP7_75t_SL
    }
    if {$best_half > 0} {
      add_delay $net [tree_loads $net] 1 BUFx4f_ASAP7_75t_SL
    }
    puts $corner_report [format "         %s root +%d BUFx16f_ASAP7_75t_SL +%d BUFx4f_ASAP7_75t_SL (larger gap %.1f ps)" \
      $clock $best $best_half $best_worst]
  }
  estimate_parasitics -placement
}
close $corner_report
puts [exec cat $::env(REPORT_DIR)/4_cts_corners.rpt]


# The reference pins of the port budgets follow the balanced trees.
read_flow_sdc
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
