# =============================================================================
# cts_designed.tcl -- tree stage with a designed top level (trial)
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
# join them after the trees are built.
set offset [expr {-4 * $dbu}]
foreach inst [concat [list $generation] $clock_cells $divider_inputs $split_buffers] {
  $inst setLocation [expr {$pin_x + $offset}] $top_y
  $inst setPlacementStatus PLACED
  incr offset [expr {$dbu / 2}]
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
# Top level
# -----------------------------------------------------------------------------

# Each core clock gets a root buffer, a trunk and a tree of BUFx16f down to
# its tap regions, found by median bisection of its sinks so that every tap
# has the same number of registers and every path the same number of
# buffers with the same fanout. A buffer stands every second bisection
# level (fanout 4). Each region has a tap buffer for its free registers and
# a copy of each clock gate whose registers it holds, so a gate stands at
# tap level. The tree builder builds only the local trees below them.
source $flow_dir/clock_top.tcl
set top_cells {}
set top_taps {}
set top_gate_used [dict create]
set top_region_count 0
set top_node_count 0
set top_node_master BUFx16f_ASAP7_75t_SL
set top_tap_master  BUFx16f_ASAP7_75t_SL
set top_gate_master ICGx8DC_ASAP7_75t_SL
set top_depths [dict create clk_core 4 clk_half 4 clk_quarter 1]
set top_report [open $::env(REPORT_DIR)/4_cts_top.rpt w]

set source_nets [dict create clk_core $core_net {*}$divided_nets]
set root_nets [dict create]
dict for {clock source} $source_nets {
  set sinks [top_sinks $source]
  if {$clock eq "clk_core"} {
    set location [list [expr {$pin_x + 2 * $dbu}] [expr {$top_y - 2 * $dbu}]]
    set root_name clock_root
  } else {
    set mux [[net_driver $source] getInst]
    lassign [$mux getLocation] mux_x mux_y
    set location [list $mux_x [expr {$mux_y - [[$mux getMaster] getHeight]}]]
    set root_name ${clock}_root
  }
  set root_net [top_buffer $root_name BUFx16f_ASAP7_75t_SL $source $location]
  dict set root_nets $clock $root_net
  set first_tap [llength $top_taps]
  set tree [top_bisect $sinks [dict get $top_depths $clock]]
  set regions [top_merge [top_leaves $tree] 24]
  set tree [top_replace $tree regions]
  lassign [top_build $clock $tree 2] inputs point
  if {[llength $inputs] == 1} {
    lassign [top_trunk $clock $root_net [lindex $inputs 0] 75] repeaters distance
  } else {
    foreach input $inputs {
      $input connect $root_net
    }
    set repeaters 0
    set distance 0.0
  }
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne [[net_driver $root_net] getInst]} {
      error "cts: [[$iterm getInst] getName] left on [$source getName]"
    }
  }
  puts $top_report [format "%-12s %5d sinks, %2d regions, trunk %5.1f um with %d repeaters" $clock \
    [llength $sinks] [llength [top_leaves $tree]] $distance $repeaters]
  foreach tap [lrange $top_taps $first_tap end] {
    lassign $tap tap_clock index inst net count
    lassign [$inst getLocation] x y
    puts $top_report [format "  region %2d  %-56s %4d sinks at (%6.1f, %6.1f)" $index [$inst getName] $count \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $top_report
puts [exec cat $::env(REPORT_DIR)/4_cts_top.rpt]

# Wide, double-spaced wires from the roots to the taps
set rule_widths {}
set rule_spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  lappend rule_widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend rule_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_top -width $rule_widths -spacing $rule_spacings
foreach inst $top_cells {
  if {[regexp {_(root|trunk_\d+|top_\d+)$} [$inst getName]]} {
    assign_ndr -ndr clock_top -net [[[$inst findITerm Y] getNet] getName]
  }
}
detailed_placement
set tree_net [dict get $root_nets clk_core]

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
set local_nets [lmap tap $top_taps {[lindex $tap 3] getName}]
lappend local_nets [[[$block findBTerm clk_ring] getNet] getName]
clock_tree_synthesis -clk_nets [join $local_nets " "] -sink_clustering_enable -repair_clock_nets -balance_levels \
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

# Each tap drives its leaf buffers
set flattened 0
foreach tap $top_taps {
  lassign $tap clock index inst net count
  set removed [top_flatten $net]
  if {$removed < 0} {
    error "cts: a buffer below [$inst getName] drives both registers and buffers"
  }
  incr flattened $removed
}
puts "cts: $flattened buffers between taps and leaves removed"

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

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that drives the nearest free-register tap of its clock, so the buffer
# stands at tap level. The SRAM clock pin is 25 fF, and a BUFx16f in SLVT
# drives it about as fast as a tap and a leaf reach the registers. The
# buffer joins the taps of its clock for the balance below.
set sram_count 0
dict for {iterm source} $sram_clocks {
  set clock ""
  dict for {name net} $source_nets {
    if {$net eq $source} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    error "cts: [[$iterm getInst] getName] was clocked from [$source getName], no core clock"
  }
  lassign [$iterm getAvgXY] found sram_x sram_y
  set best ""
  foreach tap $top_taps {
    lassign $tap tap_clock index inst net count
    if {$tap_clock ne $clock || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$inst findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no tap of $clock for [[$iterm getInst] getName]"
  }
  set sram_net [clock_buffer clock_sram_[incr sram_count] BUFx16f_ASAP7_75t_SL $best \
    [list [expr {int($sram_x)}] [expr {int($sram_y)}]]]
  $iterm connect $sram_net
  lappend top_taps [list $clock sram_$sram_count [[net_driver $sram_net] getInst] $sram_net 1]
  puts [format "cts: %-48s from %-32s %6.1f um" [[$iterm getInst] getName] [$best getName] \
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
# As in the flow's tree stage, each part is split again until every part
# spans 25 um or less.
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
  if {[llength $sinks] < 4} {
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
  lappend split_queue $net $new_net
}
puts "cts: $leaf_split_count loose leaves split"

# The generation buffer goes back on the port net beside the root buffer.
$generation_input connect $core_net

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
      if {[$iterm getIoType] eq "INPUT" && ([[$iterm getMTerm] getName] eq "A" && [string match BUF* $load_master]
          || [[$iterm getMTerm] getName] eq "CLK" && [string match ICG* $load_master])} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# The leaves of the three core clocks must lie within the 80 ps skew of
# shift mode, where they form one clock, and each crossing pair within 50
# ps. Every tap is padded up to a floor 70 ps below the latest leaf of the
# three clocks, plus its own spread, with delay stages at its input, so
# that no leaf lies below the floor and nothing is padded further than the
# window needs. clk_core then sits as early as the window allows. The floor
# is fixed before the first round, so that a stage that overshoots cannot
# raise it. The stage delay starts at the 29 ps seen in run r07 and is
# relearned from the first round.
proc tap_heads {clock} {
  set heads {}
  foreach tap $::top_taps {
    if {[lindex $tap 0] eq $clock} {
      set inst [lindex $tap 2]
      lappend heads [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
  }
  return $heads
}

# Mean, earliest and latest arrival at the sinks below a tree pin
proc head_arrivals {head} {
  set total 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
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
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  return [list [expr {$total / $count}] $earliest $latest $count]
}

proc clock_mean {clock} {
  set total 0.0
  set count 0
  foreach head [tap_heads $clock] {
    lassign [head_arrivals $head] mean earliest latest head_count
    set total [expr {$total + $mean * $head_count}]
    incr count $head_count
  }
  return [expr {$total / $count}]
}

set stage_delay 29.0
set window 70.0
set balance [open $::env(REPORT_DIR)/4_cts_balance.rpt w]
puts $balance [format "%-6s %-12s %-9s %-9s %-9s %-6s %s" round clock mean earliest latest stages taps]
set floor ""
for {set round 0} {$round < 3} {incr round} {
  set figures [dict create]
  set overall -1e9
  foreach clock {clk_core clk_half clk_quarter} {
    foreach head [tap_heads $clock] {
      set figure [head_arrivals $head]
      dict set figures $head [list $clock {*}$figure]
      set overall [expr {max($overall, [lindex $figure 2])}]
    }
  }
  if {$floor eq ""} {
    set floor [expr {$overall - $window}]
    puts $balance [format "       latest leaf %.1f ps, floor %.1f ps" $overall $floor]
  }
  set actions {}
  foreach clock {clk_core clk_half clk_quarter} {
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    set stages_total 0
    set padded 0
    set taps 0
    dict for {head figure} $figures {
      lassign $figure head_clock mean head_earliest head_latest head_count
      if {$head_clock ne $clock} {
        continue
      }
      incr taps
      set total [expr {$total + $mean * $head_count}]
      incr count $head_count
      set earliest [expr {min($earliest, $head_earliest)}]
      set latest [expr {max($latest, $head_latest)}]
      set stages [expr {int(ceil(($floor - $head_earliest) / $stage_delay - 0.25))}]
      if {$stages > 0} {
        lappend actions [list [$head getNet] [list $head] $stages $mean]
        incr stages_total $stages
        incr padded
      }
    }
    puts $balance [format "%-6d %-12s %-9.1f %-9.1f %-9.1f %-6d %d of %d" $round $clock [expr {$total / $count}] \
      $earliest $latest $stages_total $padded $taps]
  }
  if {[llength $actions] == 0} {
    break
  }
  foreach action $actions {
    add_delay {*}[lrange $action 0 2]
  }
  estimate_parasitics -placement
  if {$round == 0} {
    set seen 0.0
    foreach action $actions {
      lassign $action net heads stages mean
      lassign [head_arrivals [lindex $heads 0]] head_mean
      set seen [expr {$seen + ($head_mean - $mean) / $stages}]
    }
    set stage_delay [expr {max(15.0, $seen / [llength $actions])}]
    puts $balance [format "       stage delay seen in round 0: %.1f ps" $stage_delay]
  }
}
set clock_offsets [dict create clk_half 0.0 clk_quarter 0.0]
foreach clock {clk_core clk_half clk_quarter} {
  puts $balance [format "final  %-12s %-9.1f" $clock [clock_mean $clock]]
}
close $balance
puts [exec cat $::env(REPORT_DIR)/4_cts_balance.rpt]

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
# about +20 ps on the read side and -20 ps on the write side).
source [file dirname [info script]]/sram_clocks.tcl
set sram_report [open $::env(REPORT_DIR)/4_cts_sram_clocks.rpt w]
puts $sram_report "SRAM clock arrivals at SS on placement estimates (ps), before the SRAM delay stages"
puts $sram_report [sram_clock_header]
set sram_delays 0
foreach row [sram_clock_rows] {
  puts $sram_report [sram_clock_line $row]
  set stages [sram_delay_stages $row $stage_delay 20.0]
  if {$stages > 0} {
    set buffer [$block findInst [lindex $row 0]]
    set input  [$buffer findITerm A]
    add_delay [$input getNet] [list $input] $stages
    incr sram_delays $stages
    puts $sram_report "  [lindex $row 0]: +$stages delay stages ([format %.1f $stage_delay] ps a stage)"
  }
}
estimate_parasitics -placement
puts $sram_report "\nAfter $sram_delays delay stages"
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
  foreach clock $divided_clocks {
    set best 0
    set best_worst ""
    for {set stages 0} {$stages <= 3} {incr stages} {
      set worst 0.0
      foreach corner {slow fast} {
        set means [dict get $figures $corner]
        set gap [expr {[dict get $means $clock] - [dict get $means clk_core] + $stages * [dict get $means stage] - [dict get $clock_offsets $clock]}]
        set worst [expr {max($worst, abs($gap))}]
      }
      if {$best_worst eq "" || $worst < $best_worst - 1e-3} {
        set best $stages
        set best_worst $worst
      }
    }
    dict set corner_stages $clock $best
    if {$best > 0} {
      set net [dict get $root_nets $clock]
      add_delay $net [tree_loads $net] $best BUFx16f_ASAP7_75t_SL
    }
    puts $corner_report [format "         %s root +%d BUFx16f_ASAP7_75t_SL (larger gap %.1f ps)" $clock $best $best_worst]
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
