# =============================================================================
# scan_swap.tcl -- swap every flip-flop for its scan twin
# =============================================================================

source [file dirname [info script]]/setup.tcl

# ASAP7's scan_replace crashes on this library, and dbInst swapMaster refuses
# a master with more pins (ODB-0045, termSize). Each flop is therefore
# rebuilt under its own name. SI is looped to the flop's own QN until the
# chains are stitched, which keeps every pin driven without tie cells.

set scan_enable [[$block findBTerm scan_en] getNet]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The divider flops are clock generation and stay out of the chains. The
# phase simulation and the bypass test them, and a scan flop's mux would
# sit in the divided clocks' path.
set divider_pattern {^u_clock_control\.u_divider\.(half|quarter)_divider}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp $divider_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(S?L|R)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set terms {}
  foreach pin {D CLK QN} {
    dict set terms $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    set net [dict get $terms $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  set output [dict get $terms QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${inst_name}_qn]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"
puts "scan_swap: [llength $kept] divider flops kept out of scan: $kept"
if {[llength $kept] != 3} {
  error "scan_swap: expected three divider flops, found [llength $kept]"
}
if {[llength $refused] > 0} {
  puts "scan_swap: no scan twin for [llength $refused] flip-flops:"
  foreach entry [lrange $refused 0 19] {
    puts "  $entry"
  }
  error "scan_swap: flip-flops without a scan twin"
}

write_db $::env(OUTPUT_DB)
