# =============================================================================
# break_reports.tcl -- known-bad copies for the timing report checks
# =============================================================================

if {$::env(BREAK) ni {slvt clocks}} {
  error "break_reports: BREAK must be slvt or clocks"
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# SLVT: logic cells swapped to their SLVT twins up to a 30% share
# -----------------------------------------------------------------------------

if {$::env(BREAK) eq "slvt"} {
  set logic 0
  set slvt  0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    } elseif {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        lappend candidates [list $inst $twin]
      }
    }
  }
  set needed [expr {int(ceil(0.30 * $logic)) - $slvt}]
  if {$needed > [llength $candidates]} {
    error "break_reports: only [llength $candidates] cells can be swapped, $needed needed"
  }
  foreach candidate [lrange $candidates 0 [expr {$needed - 1}]] {
    lassign $candidate inst twin
    $inst swapMaster $twin
  }
  puts "break_reports: [expr {max($needed, 0)}] of $logic logic cells swapped to SLVT"
}

# -----------------------------------------------------------------------------
# Clocks: delay chains ahead of one capture SRAM and one clk_ring leaf
# -----------------------------------------------------------------------------

proc delay_chain {iterm stages} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name break_delay_[incr ::delay_count]
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
  puts "break_reports: $stages buffers ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set delay_count 0

if {$::env(BREAK) eq "clocks"} {
  # The first bank of the capture column launches every capture read into
  # the clk_half lanes.
  set sram [$block findInst {u_capture.g_bank\[0\].u_sram.u_ram}]
  if {$sram eq "NULL"} {
    error "break_reports: no capture SRAM u_capture.g_bank\[0\].u_sram.u_ram"
  }
  delay_chain [$sram findITerm clk] 12

  # First register found below the clk_ring pin, through buffers
  set net [[$block findBTerm clk_ring] getNet]
  set leaf NULL
  while {$leaf eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
        set leaf $iterm
        break
      }
    }
    if {$leaf eq "NULL"} {
      if {$next eq "NULL"} {
        error "break_reports: no register below the clk_ring pin"
      }
      set net $next
    }
  }
  delay_chain $leaf 12
}

write_db $::env(OUTPUT_DB)
