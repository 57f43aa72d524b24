# =============================================================================
# clock_means.tcl -- mean leaf arrival of each core-derived clock at one
# corner, on placement estimates
# =============================================================================
#
# Run by the tree stage (cts.tcl) in a session of its own for each corner,
# since with two corners loaded a divided clock takes the slow corner's
# latency up to its divider at the fast corner too. Prints, for each of
# clk_core, clk_half and clk_quarter, the mean late arrival of the rising
# edge at the clock pins of its registers and SRAMs, and the mean delay
# (input to output, rising) of the tree builder's delay buffers
# (delaybuf_*) and trunk repeaters (*_trunk_*), which are BUFx16f_ASAP7_75t_SL
# like the stages that the tree stage adds from these figures.
#
# Output lines:  MEAN <clock> <ps> <pins>   and   STAGE <ps> <buffers>

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scripts/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set sums [dict create]
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1 || $names ni {clk_core clk_half clk_quarter}} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_means: no arrival at [get_full_name $pin]"
  }
  dict update sums $names entry {
    lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
    set entry [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
}
foreach clock {clk_core clk_half clk_quarter} {
  if {![dict exists $sums $clock]} {
    error "clock_means: no clock pin of $clock"
  }
  lassign [dict get $sums $clock] total count
  puts [format "MEAN %s %.2f %d" $clock [expr {$total / $count}] $count]
}

set total 0.0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match delaybuf_* $name] || [string match *_trunk_* $name]) && [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set total [expr {$total + $delay}]
    incr count
  }
}
# Without delay buffers, the builder's own BUFx16f stages stand in.
if {$count == 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set total [expr {$total + $delay}]
      incr count
    }
  }
}
if {$count == 0} {
  error "clock_means: no BUFx16f delay or trunk buffer to measure a stage"
}
puts [format "STAGE %.2f %d" [expr {$total / $count}] $count]
